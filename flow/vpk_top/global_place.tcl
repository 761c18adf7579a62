source [file join [file dirname [info script]] scan_stitch.tcl]

# the fences have placed their members by now; kept, they leave the repairs no room in the spine
# column (a full fence makes repair_design insert nothing anywhere), so they are dropped here
set block [ord::get_db_block]
set released 0
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
    incr released
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
utl::info FLW 933 "fences released, $released cells"
