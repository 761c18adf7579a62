# Static IR drop of the routed top, with the layout tool's own solver (see checks/ir_top.py, which writes the
# inputs and judges the result). Inputs: IR_LEFS, IR_DEF, IR_DIR (powers.tcl, vsrc_NET.csv; NET.voltage.csv
# is written there).

foreach lef $::env(IR_LEFS) {
  read_lef $lef
}
read_def $::env(IR_DEF)

# Ohms a square for wires and a cut for vias: the platform's per-micron wire resistances (setRC.tcl) times
# each layer's minimum width, and its via resistances; the platform gives M8, M9, V8 and V9 none, so M8 and M9
# take M7's value and V8 and V9 that of the platform's V8 entry, as sign-off's own analysis does.
set ohms {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3
}
set tech [ord::get_db_tech]
dict for {layer value} $ohms {
  set found [$tech findLayer $layer]
  if {$found eq "NULL"} {
    error "ir_top: no layer $layer"
  }
  $found setResistance $value
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
source $::env(IR_DIR)/powers.tcl

foreach net {VDD VSS} {
  file delete $::env(IR_DIR)/$net.voltage.csv
  analyze_power_grid -net $net -vsrc $::env(IR_DIR)/vsrc_$net.csv -voltage_file $::env(IR_DIR)/$net.voltage.csv
}
