# SLVT share of a level's final layout, counted as the floorplan check counts it: every instance but the
# macros, the fillers (the kit's decap cells are fillers too) and the taps
# environment: VT_LEVEL, VT_DEF, VT_LEFS, VT_LIMIT (percent)

set level $::env(VT_LEVEL)
set def $::env(VT_DEF)
set limit $::env(VT_LIMIT)

proc fail {text} {
  puts "FAIL slvt_share: $::level, $text"
  exit 1
}

if {![file isfile $def] || [file size $def] == 0} {
  fail "$def is missing or empty"
}
foreach lef $::env(VT_LEFS) {
  if {[catch {read_lef $lef} message]} {
    fail "cannot read $lef: $message"
  }
}
if {[catch {read_def $def} message]} {
  fail "cannot read $def: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$def holds no design"
}

# cells by threshold flavour
set flavours [dict create R 0 L 0 SL 0 other 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ {*}[dict values $flavours]]
set slvt [dict get $flavours SL]
puts [format "cells %d: RVT %d, LVT %d, SLVT %d, other %d (%s)" $cells [dict get $flavours R] [dict get $flavours L] \
  $slvt [dict get $flavours other] $def]

if {$cells == 0} {
  fail "0 cells counted in $def"
}
set share [expr {100.0 * $slvt / $cells}]
set text [format "%.1f%% of %d cells are SLVT (%d), at most %s%%" $share $cells $slvt $limit]
if {$share > $limit} {
  fail $text
}
puts "PASS slvt_share: $level, $text"
exit 0
