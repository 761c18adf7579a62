# The pins are fixed in the floorplan, so the flow skips its placement without
# pins; this quick placement gives the chains their places instead.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]
