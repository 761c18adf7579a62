# usage: tclsh outline.tcl die|core SLICE_LEF HEAD_BAND FOOT_BAND ROW_GAP SPINE_COLUMN ASPECT_RATIO

lassign $argv which lef head foot gap column aspect

set site 0.054
set row 0.27
set margin_x [expr {20 * $site}]
set margin_y [expr {2 * $row}]

set file [open $lef]
set text [read $file]
close $file
if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> slice_width slice_height]} {
  error "no SIZE in $lef"
}

# the height follows from four slice rows and the bands; the width from the aspect ratio, so it leaves
# strips beside the slice columns where the slices are narrow
set slice_rows [expr {int(ceil($slice_height / $row - 1e-6))}]
set head_rows [expr {int(round($head / $row))}]
set foot_rows [expr {int(round($foot / $row))}]
set gap_rows [expr {int(floor($gap / $row + 1e-6))}]
set core_height [expr {($foot_rows + 4 * $slice_rows + 3 * $gap_rows + $head_rows) * $row}]
set core_sites [expr {int(round(($core_height + 2 * $margin_y) / $aspect / $site)) - 40}]
set core_width [expr {$core_sites * $site}]
if {$core_width < 2 * $slice_width + $column} {
  error "a core of $core_width um is narrower than two slices and the spine column"
}

switch $which {
  die {
    puts [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
  }
  core {
    puts [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
  }
  default {
    error "die or core"
  }
}
