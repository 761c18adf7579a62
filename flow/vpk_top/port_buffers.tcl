# Every input port must meet a buffer before any logic. The repair after the tree takes out buffers that cost
# setup, port buffers among them (req_valid and req_config then drove an AND gate directly), so each input
# port that drives logic gets a buffer again here, which later repairs may not remove.
proc buffer_bare_inputs {} {
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getIoType] ne "INPUT" || $name eq "clk"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![regexp {^(BUF|HB)} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    insert_buffer -buffer_cell [get_lib_cells BUFx2_ASAP7_75t_R] -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer -net_name port_buffer
    foreach iterm [[$bterm getNet] getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    incr added
  }
  utl::info FLW 944 "input ports buffered again: $added"
}
