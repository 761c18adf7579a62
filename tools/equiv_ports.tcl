lassign $argv source target
set ports [lrange $argv 2 end]

set in [open $source]
set text [read $in]
close $in

# port list of the first module, up to its semicolon
set start [string first "module " $text]
set stop [string first ";" $text $start]
set header [string range $text $start $stop]
set open [string first "(" $header]
set names {}
foreach name [split [string range $header [expr {$open + 1}] end-2] ","] {
  set name [string trim $name]
  if {$name ni $ports} {
    lappend names $name
  }
}
set text [string replace $text $start $stop "[string range $header 0 $open][join $names {, }]);"]

# each output taken off stays as a wire, so the cells that drive it still have a load
foreach port $ports {
  set pattern "^(\\s*)output(\\s+\\\[\[^\\\]\]+\\\])?\\s+$port\\s*;"
  if {[regsub -line $pattern $text "\\1wire\\2 $port;" text] != 1} {
    puts stderr "equiv_ports: no output $port in $source"
    exit 1
  }
}

set out [open $target w]
puts -nonewline $out $text
close $out
