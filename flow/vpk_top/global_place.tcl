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
# the hard blockages over the gaps and the column (regions.tcl) go with the fences; the soft ones beside
# the array stay
set opened 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getInstance] eq "NULL"} {
    odb::dbBlockage_destroy $blockage
    incr opened
  }
}
utl::info FLW 934 "gaps and column opened again: $opened blockages"
