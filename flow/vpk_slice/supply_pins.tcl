# supply pins of the abstract, cut where the top's M7 straps land
#
# The abstract writer states each supply rail as the whole M6 straps. The top joins them only where its M7
# straps cross, a strap of each rail every 10.8 um. In either orientation of the slice those crossings lie at
# 2.106 + 5.4k um from its west edge, the two rails alternating (the derivation is in the floorplan plan), so
# each strap is cut halfway between two crossings of its own rail, at 4.806 + 10.8k um. Every piece then
# holds one crossing of its rail whatever the orientation, and the pieces together are the whole strap.
# A piece shorter than one pitch at either end joins its neighbour.
set pin_pitch 10.8
set pin_cut 4.806
set pin_layer M6

proc supply_pin_pieces {x_min x_max pitch cut} {
  set cuts {}
  for {set x [expr {$cut + ceil(($x_min - $cut) / $pitch) * $pitch}]} {$x < $x_max} {set x [expr {$x + $pitch}]} {
    if {$x - $x_min >= $pitch && $x_max - $x >= $pitch} {
      lappend cuts [format %.3f $x]
    }
  }
  set pieces {}
  set start $x_min
  foreach x $cuts {
    lappend pieces [list $start $x]
    set start $x
  }
  lappend pieces [list $start $x_max]
  return $pieces
}

set lef_file $::env(LAYOUT_OUT).lef
set file [open $lef_file]
set lines [split [read $file] \n]
close $file

set written {}
set pin ""
set layer ""
set counts [dict create]
foreach line $lines {
  if {[regexp {^  PIN (VDD|VSS)$} $line -> name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^  END } $line]} {
    set pin ""
  }
  if {$pin ne "" && [regexp {^\s+LAYER (\S+) ;} $line -> layer_name]} {
    set layer $layer_name
  }
  if {$pin ne "" && $layer eq $pin_layer &&
      [regexp {^(\s+)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x_min y_min x_max y_max]} {
    foreach piece [supply_pin_pieces $x_min $x_max $pin_pitch $pin_cut] {
      lassign $piece left right
      lappend written "${indent}RECT  $left $y_min $right $y_max ;"
      dict incr counts $pin
    }
    continue
  }
  lappend written $line
}

foreach name {VDD VSS} {
  if {![dict exists $counts $name]} {
    error "the abstract has no $pin_layer shape of $name"
  }
  utl::info FLW 952 [format "%s pin: %d pieces on %s" $name [dict get $counts $name] $pin_layer]
}
set file [open $lef_file w]
puts -nonewline $file [join $written \n]
close $file
