# every flop becomes its scan twin under the same name, with SE on scan_en
# DFFHQNx1 to x3 and SDFHx1 to x3 share CLK, D and QN. SI stays open until the
# chains are stitched after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]
set enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set scan [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  $inst rename ${name}_swapped
  set twin [odb::dbInst_create $block $scan $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $enable
  incr swapped
}

# anything sequential but the clock gates must now be a scan flop
set left 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  if {![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    puts "scan: [$inst getName] ([$master getName]) has no scan twin"
    incr left
  }
}
puts "scan: $swapped flops swapped, $left without a scan twin"
if {$left} {
  error "scan: $left flops cannot join a chain"
}
