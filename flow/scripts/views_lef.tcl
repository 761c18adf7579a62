# abstract of the top for the chip, with its supply straps as the supply pins
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set written $::env(VIEWS_LEF).abstract
write_abstract_lef -bloat_occupied_layers $written

# The abstract's supply pins hold every special wire from M1 up, with their vias. The chip joins the
# block on its M8 and M9 straps alone, so the pins are written again from those straps, and the
# layers below stay under the obstructions.
set layers $::env(VIEWS_SUPPLY_LAYERS)
set pins {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      dict lappend shapes $layer [format "        RECT  %.3f %.3f %.3f %.3f ;" \
        [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
  }
  foreach layer $layers {
    if {![dict exists $shapes $layer]} {
      error "$name has no strap on $layer"
    }
  }
  set use [expr {[$net getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  set lines [list "  PIN $name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"]
  foreach layer $layers {
    lappend lines "      LAYER $layer ;" {*}[dict get $shapes $layer]
  }
  lappend lines "    END" "  END $name"
  dict set pins $name [join $lines \n]
  puts [format "views: %s pin from %s straps on %s" $name \
    [join [lmap layer $layers {llength [dict get $shapes $layer]}] " and "] [join $layers " and "]]
}
if {![dict size $pins]} {
  error "the database has no supply net"
}

# the abstract with those pins in place of its own, and without the vias that only they used
set file [open $written]
set lines [split [read $file] \n]
close $file
set kept {}
set skip ""
foreach line $lines {
  if {$skip ne ""} {
    if {[string trim $line] eq "END $skip"} {
      set skip ""
    }
    continue
  }
  if {[regexp {^VIA (\S+)} $line -> via]} {
    set skip $via
    continue
  }
  if {[regexp {^  PIN (\S+)$} $line -> pin] && [dict exists $pins $pin]} {
    lappend kept [dict get $pins $pin]
    dict set pins $pin ""
    set skip $pin
    continue
  }
  lappend kept $line
}
dict for {name text} $pins {
  if {$text ne ""} {
    error "the abstract has no pin $name"
  }
}
set text [regsub -all {\n{3,}} [join $kept \n] "\n\n"]
if {[regexp -line {^\s+VIA \S+ \S+ \S+ ;} $text]} {
  error "a shape of the abstract still places a via"
}
set file [open $::env(VIEWS_LEF) w]
puts -nonewline $file $text
close $file
file delete $written
