# the slice's port budgets in each of its places in the top

set step $::env(BUDGET_STEP)

proc load_level {top netlists spef libs corner} {
  define_corners $corner
  foreach lib $libs {
    read_liberty -corner $corner $lib
  }
  foreach name [concat $netlists $spef] {
    if {![file readable $name]} {
      error "$name cannot be read"
    }
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design $top
  read_spef $spef
}

proc slices {} {
  set found [get_cells -filter "ref_name == vpk_slice" *]
  if {![llength $found]} {
    error "the top netlist holds no vpk_slice"
  }
  return $found
}

proc midway {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc read_constraints {file} {
  set ::clock_tree_built 1
  read_sdc $file
  set_propagated_clock [all_clocks]
}

# the verdict over all modes and corners
if {$step eq "verdict"} {
  set rows [open $::env(BUDGET_PINS)]
  set runs {}
  set worst {}
  set untimed {}
  while {[gets $rows line] >= 0} {
    lassign $line mode corner instance pin check outside budget margin
    dict set runs "$mode $corner" 1
    if {$check eq "untimed"} {
      dict lappend untimed $instance $pin
      continue
    }
    if {![dict exists $worst $instance] || $margin < [lindex [dict get $worst $instance] end]} {
      dict set worst $instance $line
    }
  }
  close $rows

  set expected [llength $::env(BUDGET_MODES)]
  set failed [expr {[dict size $runs] != $expected * 2}]
  if {$failed} {
    puts "only [dict size $runs] of [expr {$expected * 2}] mode and corner runs gave pin figures"
  }
  if {![dict size $worst]} {
    puts "no slice pin was timed"
    set failed 1
  }
  puts [format "%-22s %-6s %-5s %-16s %-11s %10s %8s %9s" instance mode corner pin check outside_ps budget_ps margin_ps]
  foreach instance [lsort -dictionary [dict keys $worst]] {
    lassign [dict get $worst $instance] mode corner - pin check outside budget margin
    puts [format "%-22s %-6s %-5s %-16s %-11s %10.1f %8.1f %9.1f" $instance $mode $corner $pin $check $outside $budget $margin]
    if {$margin < 0} {
      set failed 1
    }
  }
  dict for {instance pins} $untimed {
    puts "$instance: [llength [lsort -unique $pins]] pins untimed in some mode, such as [lindex $pins 0]"
  }
  puts [expr {$failed ? "SLICE BUDGETS FAIL" : "SLICE BUDGETS PASS"}]
  exit [expr {$failed ? 1 : 0}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set frame $::env(BUDGET_FRAME)_${mode}_$corner.tcl
set latency $::env(BUDGET_FRAME)_latency_${mode}_$corner.tcl

# the slice alone: its port delays as its own constraints give them
if {$step eq "slice"} {
  load_level vpk_slice $::env(FLAT_SLICE_NETLIST) $::env(FLAT_SLICE_SPEF) $::env(FLAT_LIBS_$corner) $corner
  read_constraints $::env(FLAT_SDC)/vpk_slice_$mode.sdc
  set written $::env(BUDGET_FRAME)_${mode}_$corner.sdc
  write_sdc $written
  set budgets {}
  set file [open $written]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) .*-(max|min) .*\[get_ports \{(.+)\}\]$} $line -> direction delay side port]} {
      dict set budgets $port $direction$side $delay
    }
  }
  close $file
  if {![dict size $budgets]} {
    error "no port delay in $written"
  }

  # A multicycle moves an output's capture edge, and the outside counts from that edge. The cycles come from
  # the slice's own required time at the port, its budget, the setup uncertainty and the clock arrival at the
  # budget's reference register.
  set period [get_property [get_clocks clk] period]
  set file [open $written]
  set text [read $file]
  close $file
  if {![regexp -line {^set_clock_uncertainty -setup ([0-9.]+) clk$} $text -> uncertainty]} {
    error "no setup uncertainty on clk in $written"
  }
  set cycles {}
  foreach line [split $text \n] {
    if {![regexp {^set_output_delay (-?[0-9.]+) .*-max .*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{(.+)\}\]$} \
      $line -> delay reference port]} {
      continue
    }
    set latency [get_property [get_pins $reference] arrival_max_rise]
    set object [get_ports $port]
    set required [expr {min([get_property $object required_max_rise], [get_property $object required_max_fall])}]
    set count [expr {($required + $delay + $uncertainty - $latency) / $period}]
    if {$count < 0.75 || abs($count - round($count)) > 0.25} {
      error "the setup cycles of $port cannot be told: [format %.2f $count] periods"
    }
    dict set cycles $port [expr {round($count)}]
  }
  foreach port [dict keys $budgets] {
    if {[dict exists $budgets $port outputmax] && ![dict exists $cycles $port]} {
      error "the output $port has no budget against a reference register in $written"
    }
  }
  set out [open $frame w]
  puts $out [list set budgets $budgets]
  puts $out [list set cycles $cycles]
  close $out
  exit
}

# The slice's own mean latency is measured flat, from its clock pin to its registers. Alone, its clock
# port has the weak driver of its constraints, and the mean came out about 30 ps later than in the top.
if {$step eq "latency"} {
  load_level vpk_top [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)] $::env(FLAT_TOP_SPEF) \
    $::env(FLAT_LIBS_$corner) $corner
  foreach slice [slices] {
    read_spef -path [get_full_name $slice] $::env(FLAT_SLICE_SPEF)
  }
  read_constraints $::env(FLAT_SDC)/vpk_top_$mode.sdc

  # registers as the constraints' mean takes them: no macros, clock gates or dividers
  foreach slice [slices] {
    set sum([get_full_name $slice]) 0.0
    set count([get_full_name $slice]) 0
  }
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    set cell [get_property $pin instance]
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {![info exists sum($owner)] || [get_property $cell is_macro]} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $cell -filter "direction == output && is_clock == 1"]]} {
      continue
    }
    set sum($owner) [expr {$sum($owner) + [midway $pin]}]
    incr count($owner)
  }
  set internal {}
  foreach slice [slices] {
    set instance [get_full_name $slice]
    if {!$count($instance)} {
      error "no register of $instance has a clock"
    }
    set clock [get_pins -of_objects $slice -filter "name == clk"]
    dict set internal $instance [expr {$sum($instance) / $count($instance) - [midway $clock]}]
  }
  set out [open $latency w]
  puts $out [list set internal $internal]
  close $out
  exit
}

# the top with the slice's timing view of this corner
load_level vpk_top $::env(FLAT_TOP_NETLIST) $::env(FLAT_TOP_SPEF) \
  [concat $::env(FLAT_LIBS_$corner) $::env(BUDGET_VIEW_$corner)] $corner
read_constraints $::env(FLAT_SDC)/vpk_top_$mode.sdc
source $frame
source $latency

set period [get_property [get_clocks clk] period]
set written $::env(BUDGET_FRAME)_top_${mode}_$corner.sdc
write_sdc $written
set file [open $written]
set text [read $file]
close $file
foreach kind {setup hold} {
  if {![regexp -line "^set_clock_uncertainty -$kind (\[0-9.\]+) clk\$" $text -> uncertainty($kind)]} {
    error "no $kind uncertainty on clk in $written"
  }
}

# The reference is the mean clock arrival at each instance's registers, midway between early and late.
# A required time holds the top's uncertainty, which the slice's budget leaves inside, so it is added
# back. Required times carry no reconvergence credit, which makes the output figures a little pessimistic.
set rows [open $::env(BUDGET_PINS) a]
foreach slice [slices] {
  set instance [get_full_name $slice]
  set clock [get_pins -of_objects $slice -filter "name == clk"]
  set reference [expr {[midway $clock] + [dict get $internal $instance]}]
  foreach pin [get_pins -of_objects $slice] {
    set name [get_property $pin name]
    if {![dict exists $budgets $name] || ![string match $::env(BUDGET_MATCH) $name]} {
      continue
    }
    set direction [get_property $pin direction]
    if {$corner eq "slow"} {
      set budget [dict get $budgets $name ${direction}max]
      if {$direction eq "input"} {
        set time [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        set outside [expr {$time - $reference}]
      } else {
        set time [expr {min([get_property $pin required_max_rise], [get_property $pin required_max_fall])}]
        set outside [expr {[dict get $cycles $name] * $period + $reference - $uncertainty(setup) - $time}]
      }
      set margin [expr {$budget - $outside}]
    } else {
      set budget [dict get $budgets $name ${direction}min]
      if {$direction eq "input"} {
        set time [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
        set outside [expr {$time - $reference}]
      } else {
        set time [expr {max([get_property $pin required_min_rise], [get_property $pin required_min_fall])}]
        set outside [expr {$reference + $uncertainty(hold) - $time}]
      }
      set margin [expr {$outside - $budget}]
    }
    if {[string is double -strict $time] && abs($time) < 1e20} {
      set check ${direction}_[expr {$corner eq "slow" ? "max" : "min"}]
      puts $rows [list $mode $corner $instance $name $check [format %.1f $outside] $budget [format %.1f $margin]]
    } else {
      puts $rows [list $mode $corner $instance $name untimed - $budget -]
    }
  }
}
close $rows
