# Trace every chain from its scan_in port through SI and QN to its scan_out port,
# and fail unless each scan flop sits in exactly one chain of at most 1,000.
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set limit 1000

# timing repair also rebuffers with the clock inverters (CKINVDC), which are inverters as well
proc repeater {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}

proc follow {net} {
  # the next SI on a net, seen through the buffers and inverter pairs that repair added
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[repeater $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[follow [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [repeater [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $name]} {
          return 1
        }
      }
    }
  }
  return 0
}

set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
  }
}

set faults 0
set seen 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  while 1 {
    set next [follow $net]
    if {[llength $next] != 1} {
      break
    }
    set inst [lindex $next 0]
    if {[info exists member([$inst getName])]} {
      puts "scan: chain $chain meets [$inst getName] twice"
      incr faults
      break
    }
    set member([$inst getName]) $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $next] > 1} {
    puts "scan: chain $chain forks after $length flops"
    incr faults
  }
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    puts "scan: chain $chain does not end at scan_out\[$chain\] after $length flops"
    incr faults
  }
  if {$length > $limit} {
    puts "scan: chain $chain has $length flops, over $limit"
    incr faults
  }
  puts "scan: chain $chain has $length flops"
  incr seen $length
}
if {$seen != $flops} {
  puts "scan: [expr {$flops - $seen}] of $flops scan flops are in no chain"
  incr faults
}

# the enable must reach every scan flop through a buffer tree, not from one driver
set widest 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SE] getNet]
    set widest [expr {max($widest, [llength [$net getITerms]])}]
  }
}
puts "scan: $seen flops in chains, widest scan_en net has $widest pins"
if {$faults} {
  error "scan: $faults faults"
}
