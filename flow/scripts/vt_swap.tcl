# Threshold swap on a routed database: the cells on paths that miss setup take the kit's SLVT flavour of the
# same cell, which has the same outline and pins, so no wire changes. A cell that a hold miss then runs through
# steps back: from SLVT to LVT where it started as RVT, else to its own flavour, and is left alone from then on.
#
# Needs timing on extracted parasitics in the session. Returns the number of cells that keep the new flavour.
# On the first routed top (runs/top-route-5.rst), the swap alone took sign-off's SS setup from -102.6 to
# -21.2 ps on sign-off's own parasitics, but cost 8 ps of hold at FF through the delay cells of the request
# inputs; with the delay cells left out, those inputs still missed by up to 69.5 ps, hence the steps back.

proc vt_swap_flavour {cell vt} {
  set name [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base old]} {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${base}_ASAP7_75t_$vt] 0]
}

proc vt_swap_setup {setup_margin_ps hold_margin_ps {rounds 8}} {
  # the timer's commands take times in the library's unit
  set setup_margin [sta::time_sta_ui [expr {$setup_margin_ps * 1e-12}]]
  set hold_margin [sta::time_sta_ui [expr {$hold_margin_ps * 1e-12}]]
  # instance name -> {original flavour, present flavour}, for the cells swapped
  set swapped {}
  # instances left alone from now on
  set frozen {}
  for {set round 0} {$round < $rounds} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {[dict exists $frozen $name] || [dict exists $swapped $name]} {
          continue
        }
        if {![regexp {_ASAP7_75t_(R|L)$} [get_property $cell ref_name] -> vt]} {
          continue
        }
        set fast [vt_swap_flavour $cell SL]
        if {$fast eq ""} {
          continue
        }
        dict set swapped $name [list $vt SL]
        replace_cell $cell $fast
        incr changed
      }
    }
    # cells on paths that now miss hold step back
    set stepped 0
    foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 5000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
          continue
        }
        set name [get_full_name $cell]
        if {![dict exists $swapped $name]} {
          continue
        }
        lassign [dict get $swapped $name] original present
        if {$original eq "R" && $present eq "SL"} {
          set back L
        } else {
          set back $original
        }
        replace_cell $cell [vt_swap_flavour $cell $back]
        if {$back eq $original} {
          dict unset swapped $name
        } else {
          dict set swapped $name [list $original $back]
        }
        dict set frozen $name 1
        incr stepped
      }
    }
    with_output_to_variable setup {report_worst_slack -max -digits 1}
    with_output_to_variable hold {report_worst_slack -min -digits 1}
    utl::info FLW 961 "threshold swap round $round: $changed cells to SLVT, $stepped stepped back for hold;\
      [string trim $setup], [string trim $hold]"
    if {$changed == 0 && $stepped == 0} {
      break
    }
  }
  set slvt [llength [lsearch -all -index 1 [dict values $swapped] SL]]
  utl::info FLW 962 "threshold swap: $slvt cells to SLVT, [expr {[dict size $swapped] - $slvt}] to LVT,\
    [dict size $frozen] stepped back for hold"
  return [dict size $swapped]
}
