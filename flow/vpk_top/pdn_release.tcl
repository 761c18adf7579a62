# the grid is built, so the obstructions that kept its zones free go
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
