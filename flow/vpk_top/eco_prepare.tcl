# The port buffers are kept from removal until routing (flow/vpk_top/port_buffers.tcl); the ECO stage's
# threshold swap may change any cell's flavour, so their flag is cleared before it, and the slew stage after it
# buffers again any input port that the repair has left bare.
read_db $::env(LAYOUT_DB)
set cleared 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    incr cleared
  }
}
utl::info FLW 945 "cells no longer kept from the repair: $cleared"
write_db $::env(LAYOUT_DB)
