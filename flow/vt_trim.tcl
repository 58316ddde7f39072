# SLVT cells back to LVT, those with the most setup slack first, until the
# SLVT share is under SLVT_SHARE_LIMIT percent of the standard cells. The
# placement's setup repair lowers thresholds freely and took the slice from
# 19% to 42% SLVT; most of those cells sit on paths with slack to spare.
# Once the clock tree stands, its cells keep their threshold.
proc clock_cell { cell } {
  foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc vt_trim { limit } {
  set total 0
  set held 0
  set candidates {}
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if { ![string match *_ASAP7_75t_* $master] || [string match TAPCELL* $master]
         || [string match FILLER* $master] || [string match DECAP* $master] } {
      continue
    }
    incr total
    if { ![string match *_ASAP7_75t_SL $master] } {
      continue
    }
    if { [info exists ::clock_tree_built] && [clock_cell $cell] } {
      incr held
      continue
    }
    set slack 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_slack [get_property $pin slack_max]
      if { $pin_slack ne "INF" && $pin_slack < $slack } {
        set slack $pin_slack
      }
    }
    lappend candidates [list $slack $cell [regsub {_SL$} $master {_L}]]
  }
  set slvt [expr { [llength $candidates] + $held }]
  set excess [expr { $slvt - int($total * $limit / 100.0) }]
  utl::info FLW 960 [format "SLVT cells: %d of %d (%.1f%%), %d to give back" \
    $slvt $total [expr { 100.0 * $slvt / $total }] [expr { max($excess, 0) }]]
  set swapped 0
  foreach candidate [lsort -real -decreasing -index 0 $candidates] {
    if { $swapped >= $excess } {
      break
    }
    lassign $candidate slack cell lvt_master
    set lvt [get_lib_cells -quiet */$lvt_master]
    if { [llength $lvt] == 0 } {
      continue
    }
    replace_cell $cell [lindex $lvt 0]
    incr swapped
  }
  utl::info FLW 961 "$swapped SLVT cells swapped to LVT"
}

vt_trim $::env(SLVT_SHARE_LIMIT)
