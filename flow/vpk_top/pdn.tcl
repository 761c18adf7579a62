add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# keep-free zones, held by obstructions until the grid is built: no M7 strap over the spine column and the
# inner 30 um of the slices, which are left to the spine's buses, and no M6 strap in the column beside the
# slices, where it would block their pins
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpk_slice"} {
    lappend slices [$inst getBBox]
  }
}
set west [tcl::mathfunc::max {*}[lmap box $slices {expr {[$box xMax] < [[$block getCoreArea] xCenter] ? [$box xMax] : -1}}]]
set east [tcl::mathfunc::min {*}[lmap box $slices {expr {[$box xMin] > [[$block getCoreArea] xCenter] ? [$box xMin] : 1 << 30}}]]
set bottom [tcl::mathfunc::min {*}[lmap box $slices {$box yMin}]]
set top [tcl::mathfunc::max {*}[lmap box $slices {$box yMax}]]
set bus_margin [expr {30 * $dbu}]
odb::dbObstruction_create $block [$tech findLayer M7] [expr {$west - $bus_margin}] $bottom [expr {$east + $bus_margin}] $top
foreach box $slices {
  if {[$box xMax] == $west} {
    odb::dbObstruction_create $block [$tech findLayer M6] $west [$box yMin] $east [$box yMax]
  }
}

# standard-cell rails and straps, and the M8 and M9 mesh over the whole block
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.65 -pitch 12.5 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 straps join the M7 straps that cross them
define_pdn_grid -name slices -macro -cells vpk_slice -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
