# setup slack of the slice's SRAM paths at SS, routed and extracted, with the MBIST collars in

# macro masters, roles and counts
set masters {fakeregfile_128x64 {data 4} fakeram7_64x28 {tag 1}}

# the verdict over every mode
if {$::env(SRAM_STEP) eq "verdict"} {
  set limit $::env(SRAM_LIMIT)
  set rows {}
  if {[file readable $::env(SRAM_ROWS)]} {
    set file [open $::env(SRAM_ROWS)]
    set rows [split [string trim [read $file]] \n]
    close $file
  }
  set expected [tcl::mathop::+ {*}[lmap {master role} $masters {lindex $role 1}]]
  set failures {}
  puts [format "%-26s %-5s %-6s %10s %13s %8s %8s" macro role mode inputs_ps read_data_ps tied unloaded]
  foreach mode $::env(SRAM_MODES) {
    set count 0
    foreach row $rows {
      lassign $row row_mode macro role inputs read_data tied unloaded untimed
      if {$row_mode ne $mode} {
        continue
      }
      incr count
      puts [format "%-26s %-5s %-6s %10s %13s %8d %8d" $macro $role $mode $inputs $read_data $tied $unloaded]
      foreach kind {inputs read_data} slack [list $inputs $read_data] {
        if {![string is double -strict $slack]} {
          lappend failures "$mode $macro: no $kind path is timed"
        } elseif {$slack < $limit} {
          lappend failures "$mode $macro: $kind slack $slack ps, under $limit ps"
        }
      }
      if {[llength $untimed]} {
        lappend failures "$mode $macro: [llength $untimed] pins without a timed path, such as [lindex $untimed 0]"
      }
    }
    if {$count != $expected} {
      lappend failures "$mode: $count macros measured, $expected expected"
    }
  }
  foreach line $failures {
    puts "FAIL $line"
  }
  puts [expr {[llength $failures] ? "SRAM SLACK FAIL" : "SRAM SLACK PASS"}]
  exit [expr {[llength $failures] ? 1 : 0}]
}

# routed slice and its parasitics
set mode $::env(SRAM_MODE)
foreach name {SRAM_DB SRAM_SPEF} {
  if {![file readable $::env($name)]} {
    error "$name $::env($name) cannot be read"
  }
}
foreach lib $::env(SRAM_LIBS) {
  read_liberty $lib
}
read_db $::env(SRAM_DB)
read_spef $::env(SRAM_SPEF)

# Drivers without loads (unused adder carries) get no parasitics; any other unannotated driver
# means that the database and the SPEF do not match.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set missing {}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

# constraints behind the built tree
set ::clock_tree_built 1
read_sdc $::env(SRAM_SDC)/vpk_slice_$mode.sdc
set_propagated_clock [all_clocks]

# The data macros' write masks are tied high and have no path, nor has a read-data bit without a load.
# Such pins are counted, and any other pin without a timed path fails the check.
proc timed {pin} {
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

proc tied {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
    return 0
  }
  set cell [get_property $drivers instance]
  expr {![llength [get_pins -quiet -of_objects $cell -filter "direction == input"]]}
}

proc unloaded {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} {
    return 1
  }
  expr {![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    && ![llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

proc worst {pins} {
  set slacks [lmap pin $pins {get_property $pin slack_max}]
  if {![llength $slacks]} {
    return -
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

# each macro's worst input and read-data paths
set rows [open $::env(SRAM_ROWS) a]
set report [open $::env(SRAM_REPORT) w]
dict for {master role} $masters {
  lassign $role role count
  set macros [get_cells -quiet -hierarchical -filter "ref_name == $master" *]
  if {[llength $macros] != $count} {
    error "[llength $macros] $master macros in the slice, $count expected"
  }
  foreach macro $macros {
    set name [get_full_name $macro]
    set inputs {}
    set outputs {}
    set tied 0
    set unloaded 0
    set untimed {}
    foreach pin [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"] {
      if {[timed $pin]} {
        lappend inputs $pin
      } elseif {[tied $pin]} {
        incr tied
      } else {
        lappend untimed [get_property $pin name]
      }
    }
    foreach pin [get_pins -of_objects $macro -filter "direction == output"] {
      if {[timed $pin]} {
        lappend outputs $pin
      } elseif {[unloaded $pin]} {
        incr unloaded
      } else {
        lappend untimed [get_property $pin name]
      }
    }
    puts $rows [list $mode $name $role [worst $inputs] [worst $outputs] $tied $unloaded $untimed]

    puts $report "$name ($master, $role), $mode mode, worst path to an input pin"
    if {[llength $inputs]} {
      with_output_to_variable text {report_checks -path_delay max -to $inputs -fields {slew cap fanout} -digits 1}
      puts $report $text
    }
    puts $report "$name ($master, $role), $mode mode, worst path from a read-data pin"
    if {[llength $outputs]} {
      with_output_to_variable text {report_checks -path_delay max -through $outputs -fields {slew cap fanout} -digits 1}
      puts $report $text
    }
  }
}
close $report
close $rows
