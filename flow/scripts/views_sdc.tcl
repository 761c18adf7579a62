# one mode's constraints as the timer reads them on the final layout
define_corners SS FF
foreach corner {SS FF} {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
write_sdc $::env(VIEWS_OUT)

# The driving cells are written with the library of the first corner; without it the file serves
# every corner.
set file [open $::env(VIEWS_OUT)]
set text [read $file]
close $file
set count [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text]
set file [open $::env(VIEWS_OUT) w]
puts -nonewline $file $text
close $file
puts "views: [file tail $::env(VIEWS_OUT)], $count driving cells made independent of the corner"
