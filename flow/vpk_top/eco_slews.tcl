# Slews on the routed top, after the ECO stage: a pin whose slew comes within the margin of its limit on
# extracted wires gets a buffer of its own a third of the way along the wire from its driver, a driving buffer
# is made a strong one, and both are placed, routed and filled in place. The ECO stage can only resize on routed wires, and its last threshold swap, which steps cells
# back for hold, does not look at slews again: on the slots' first layout sign-off read twelve pins up to 45 ps
# over the 320 ps limit at SS (runs/top-dispatch-1.rst).

proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -digits 1}
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict keys $pins]
}

proc iterm_of {block name} {
  set slash [string last / $name]
  set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco_slews: no instance for $name"
  }
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "eco_slews: no pin $name"
  }
  return $iterm
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# input ports that the ECO stage's repair left without a buffer get one again, placed and routed in place
proc bare_inputs {block} {
  set ports {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name eq "clk" || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
        lappend ports $name
        break
      }
    }
  }
  return $ports
}

source [file join $::env(VPK_ROOT) flow vpk_top port_buffers.tcl]
set bare [bare_inputs $block]
puts "eco slews ports: [llength $bare] input ports drive logic directly"
if {[llength $bare]} {
  set fillers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      dict set fillers $master 1
    }
  }
  remove_fillers
  set_routing_layers -signal M2-M7
  global_route -start_incremental
  buffer_bare_inputs
  detailed_placement
  check_placement
  foreach port $bare {
    set wire [[[$block findBTerm $port] getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
  filler_placement [dict keys $fillers]
  check_placement
  global_connect
}

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
set limit [expr {320.0 * (100 - $::env(ECO_SLEW_MARGIN)) / 100}]
set pins [slew_violators $limit]
puts "eco slews before: [llength $pins] pins over [format %.0f $limit] ps"
foreach pin $pins {
  puts "  $pin"
}

proc mend_round {block dbu pins} {
  set_routing_layers -signal M2-M7
  global_route -start_incremental

  # one buffer a net, for all of its pins that are over
  set loads {}
  foreach pin $pins {
    set iterm [iterm_of $block $pin]
    if {![$iterm isInputSignal]} {
      continue
    }
    dict lappend loads [[$iterm getNet] getName] $pin
  }
  set touched {}
  dict for {net names} $loads {
    set driver NULL
    foreach iterm [[$block findNet $net] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      puts "eco slews: $net has no cell driver, left"
      continue
    }
    lassign [centre $driver] x0 y0
    set xs 0
    set ys 0
    foreach name $names {
      lassign [centre [iterm_of $block $name]] x y
      set xs [expr {$xs + $x}]
      set ys [expr {$ys + $y}]
    }
    set x [expr {(2.0 * $x0 + $xs / [llength $names]) / 3.0 / $dbu}]
    set y [expr {(2.0 * $y0 + $ys / [llength $names]) / 3.0 / $dbu}]
    # a buffer that drives the first third becomes a strong one
    set driver_inst [$driver getInst]
    if {[string match BUFx* [[$driver_inst getMaster] getName]] && ![$driver_inst isDoNotTouch]} {
      replace_cell [get_cells [$driver_inst getName]] [get_lib_cells BUFx6f_ASAP7_75t_R]
    }
    puts [format "eco slews: %s from %s, %.1f um to the pins' centre" $net [$driver_inst getName] \
      [expr {hypot($xs / [llength $names] - $x0, $ys / [llength $names] - $y0) / $dbu}]]
    insert_buffer -buffer_cell [get_lib_cells BUFx4f_ASAP7_75t_R] -load_pins [get_pins $names] \
      -location [list $x $y] -buffer_name slew_mend -net_name slew_mend
    lappend touched $net
  }

  detailed_placement
  check_placement
  foreach net $touched {
    set wire [[$block findNet $net] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 0
  extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
}

# up to five rounds, since a new buffer's own input can still be slow where the wire goes round crowded gcells
if {[llength $pins]} {
  set fillers {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
      dict set fillers $master 1
    }
  }
  remove_fillers
  for {set round 1} {$round <= 5 && [llength $pins]} {incr round} {
    mend_round $block $dbu $pins
    set pins [slew_violators $limit]
    puts "eco slews round $round: [llength $pins] pins over [format %.0f $limit] ps"
  }
  filler_placement [dict keys $fillers]
  check_placement
  global_connect
  extract_parasitics -for_timing -ext_model_file $::env(ECO_RULES)
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  set left [slew_violators 320]
  puts "eco slews after: [llength $left] pins over 320 ps"
  foreach pin $left {
    puts "  $pin"
  }
}
with_output_to_variable setup {report_worst_slack -max -digits 1}
with_output_to_variable hold {report_worst_slack -min -digits 1}
puts "eco slews timing: [string trim $setup], [string trim $hold]"
write_db $::env(ECO_OUT)
