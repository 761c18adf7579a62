add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# M7 straps over the whole block, the spine column included: a pair stands in the middle of the column, so
# that its M5 and M6 straps reach M7 beside every slice. A first grid kept M7 off the column and the slices'
# inner 30 um, and M6 off the column beside the slices; its static drop was 16.6% on VDD and 17.3% on VSS in
# the column and up to 45 mV in the gaps beside it (runs/top-signoff-1.rst).
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vpk_slice"} {
    lappend slices [$inst getBBox]
  }
}
set west [tcl::mathfunc::max {*}[lmap box $slices {expr {[$box xMax] < [[$block getCoreArea] xCenter] ? [$box xMax] : -1}}]]
set east [tcl::mathfunc::min {*}[lmap box $slices {expr {[$box xMin] > [[$block getCoreArea] xCenter] ? [$box xMin] : 1 << 30}}]]
set m7_pitch 10.8
set m7_width 0.544
set m7_spacing 4.856
set column_centre [expr {($west + $east) / 2.0 / $dbu}]
set pair_start [expr {$column_centre - ($m7_width + $m7_spacing + $m7_width) / 2.0}]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set m7_offset [expr {fmod($pair_start - $core_x, $m7_pitch)}]
utl::info FLW 951 [format "spine column centre %.3f um, M7 offset %.3f um" $column_centre $m7_offset]

# standard-cell rails and straps, and the M8 and M9 mesh over the whole block
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
# M8 and M9 carry nothing else, so they take a pair every 5.4 um: at 12.5 um the static drop at the spine
# column's south edge was 2.95% on VSS against the top's 2.2% share (runs/top-grid-1.rst)
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# slices: their M6 straps join the M7 straps that cross them
define_pdn_grid -name slices -macro -cells vpk_slice -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
