# ECO stage on a routed database: setup and hold repaired on extracted parasitics, the changed nets
# routed again, fillers laid again. Uses the layout tool's own repair of routed designs.
# Inputs: ECO_IN (routed database with fillers), ECO_OUT, ECO_SDC, ECO_RULES (extraction rules),
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_SLEW_MARGIN (percent, optional), ECO_VT_SWAP (the project's
# threshold swap), LAYOUT_LIBS_SS,
# LAYOUT_LIBS_FF, DONT_USE_CELLS.

proc worst {label} {
  with_output_to_variable setup {report_worst_slack -max -digits 1}
  with_output_to_variable hold {report_worst_slack -min -digits 1}
  with_output_to_variable tns {report_tns -digits 1}
  # the first timing update may print notes of its own: only the figures are kept
  set figures {}
  foreach text [list $setup $hold $tns] {
    lappend figures [string trim [join [lsearch -all -inline -not [split $text "\n"] {\[*}] " "]]
  }
  puts "eco $label: [join $figures {, }]"
}

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick when
# they are read. Read before the extraction, they picked it on bare wires: on the second trial layout the
# stage then ended with hold at +5.2 ps, where sign-off, with its own choice, read -5.7 ps on 151 request
# inputs. So they are read again on the extracted wires, and after each change of the registers' flavours.
proc reread_constraints {} {
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

define_corners slow fast
foreach lib $::env(LAYOUT_LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LAYOUT_LIBS_FF) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*]

# the fillers leave room for the repair, and come back after it with the same masters
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] || [string match DECAP* $master]} {
    dict set fillers $master 1
  }
}
if {![dict size $fillers]} {
  error "eco: the routed database holds no fillers"
}
remove_fillers

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
reread_constraints
worst before

# first the cells on late paths take the fast threshold flavour, which moves no wire
source $::env(ECO_VT_SWAP)
vt_swap_setup $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
reread_constraints
worst swapped

# an optional slew margin (percent of the limit) for the repair of slew and capacitance limits
set slew_args {}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
  set slew_args [list -design_args [list -slew_margin $::env(ECO_SLEW_MARGIN)]]
}
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(ECO_RULES)] {*}$slew_args

filler_placement [dict keys $fillers]
check_placement
global_connect
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
reread_constraints
worst repaired

# The repair's own buffers come in their first flavour: the swap runs once more on the final wires, with
# 15 ps more margin: on the trial layout sign-off read its two setup misses at SS at -3.8 and -1.7 ps, where
# this stage's extraction read +6.3 and +7.8 ps on the same database.
vt_swap_setup [expr {$::env(ECO_SETUP_MARGIN) + 15}] $::env(ECO_HOLD_MARGIN)
reread_constraints
worst after
write_db $::env(ECO_OUT)
