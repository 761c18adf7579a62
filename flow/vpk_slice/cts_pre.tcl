# The tree builder would put the SRAMs on a macro tree of their own, clocked far
# from the registers, so their clock pins leave the root net until the tree stands.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}
puts "clock: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# clock wires run on M5
set_wire_rc -clock -layer M5
