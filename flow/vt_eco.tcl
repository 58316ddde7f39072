# Threshold ECO on the routed design
#
# After placement, repairs keep each cell's threshold and choose no new SLVT
# cell (flow/vt_limit.tcl), and the buffers that later repairs add are LVT
# or RVT, so the routed slice stood at 21.8% SLVT against a limit of 24
# (route-5) while setup still failed on its deepest paths. An SLVT cell has
# the same footprint as its LVT and RVT twins, so a swap moves no wire.
#
# Each round takes the failing setup paths (below VT_ECO_SETUP_MARGIN),
# worst first, and swaps their cells to SLVT while the share stays under
# SLVT_SHARE_LIMIT percent of the standard cells; clock tree cells keep
# their threshold. Swapped cells on a
# path that then fails hold go back. The timer's parasitics must be those of
# the routed wires when this is sourced.

proc vt_eco_std_cell { master } {
  return [expr { [string match *_ASAP7_75t_* $master] && ![string match TAPCELL* $master]
                 && ![string match FILLER* $master] && ![string match DECAP* $master] }]
}

proc vt_eco_clock_cell { inst } {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return 1
    }
  }
  return 0
}

proc vt_eco_count { } {
  set total 0
  set slvt 0
  foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if { ![vt_eco_std_cell $master] } {
      continue
    }
    incr total
    if { [string match *_ASAP7_75t_SL $master] } {
      incr slvt
    }
  }
  return [list $total $slvt]
}

# Cells of the failing paths, worst path first, each once
proc vt_eco_path_cells { path_delay count { slack_max 0 } } {
  set cells {}
  set seen [dict create]
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $count \
                      -endpoint_path_count 1 -slack_max $slack_max] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_property $pin instance]
      set name [get_full_name $cell]
      if { ![dict exists $seen $name] } {
        dict set seen $name 1
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc vt_eco { limit rounds paths_per_round setup_margin hold_margin } {
  lassign [vt_eco_count] total slvt
  set budget [expr { int($total * $limit / 100.0) - $slvt }]
  utl::info FLW 970 [format "Threshold ECO: %d SLVT of %d standard cells (%.1f%%), room for %d; setup %.1f ps." \
    $slvt $total [expr { 100.0 * $slvt / $total }] [expr { max($budget, 0) }] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  set swapped [dict create]
  for { set round 0 } { $round < $rounds && $budget > 0 } { incr round } {
    set count 0
    foreach cell [vt_eco_path_cells max $paths_per_round $setup_margin] {
      if { $budget <= 0 } {
        break
      }
      set master [get_property $cell ref_name]
      if { ![vt_eco_std_cell $master] || [string match *_ASAP7_75t_SL $master] || [vt_eco_clock_cell $cell] } {
        continue
      }
      set twin [get_lib_cells -quiet */[regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL}]]
      if { [llength $twin] == 0 } {
        continue
      }
      dict set swapped [get_full_name $cell] $master
      replace_cell $cell [lindex $twin 0]
      incr budget -1
      incr count
    }
    utl::info FLW 971 [format "Threshold ECO, round %d: %d cells to SLVT; setup %.1f ps." \
      $round $count [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if { $count == 0 } {
      break
    }
  }
  # hold: swapped cells on paths under the hold margin go back
  set restored 0
  for { set round 0 } { $round < 3 } { incr round } {
    set back 0
    foreach cell [vt_eco_path_cells min 1000 $hold_margin] {
      set name [get_full_name $cell]
      if { [dict exists $swapped $name] } {
        replace_cell $cell [lindex [get_lib_cells */[dict get $swapped $name]] 0]
        dict unset swapped $name
        incr back
      }
    }
    incr restored $back
    if { $back == 0 } {
      break
    }
  }
  lassign [vt_eco_count] total slvt
  utl::info FLW 972 [format "Threshold ECO: %d cells swapped to SLVT, %d of them back for hold; %.1f%% SLVT; setup %.1f ps, hold %.1f ps." \
    [expr { [dict size $swapped] + $restored }] $restored [expr { 100.0 * $slvt / $total }] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# VT_ECO_SETUP_MARGIN (ps, default 0): paths with less setup slack than
# this count as failing, where the flow's extraction reads long nets faster
# than sign-off's.
# VT_ECO_HOLD_MARGIN (ps, default 0): swapped cells on paths with less hold
# slack than this go back. The routed repair's later hold rounds mend hold
# up to their own margin, and in shift mode they cannot see functional
# setup: after an ECO that left hold at 1.9 ps, the shift-mode round put 170
# hold buffers on the top and took functional setup from +5.2 to -66.5 ps
# (run t8f).
vt_eco $::env(SLVT_SHARE_LIMIT) $::env(VT_ECO_ROUNDS) $::env(VT_ECO_PATHS) \
  [expr { [info exists ::env(VT_ECO_SETUP_MARGIN)] ? $::env(VT_ECO_SETUP_MARGIN) : 0 }] \
  [expr { [info exists ::env(VT_ECO_HOLD_MARGIN)] ? $::env(VT_ECO_HOLD_MARGIN) : 0 }]
