# Early port registers on the routed top: edits only, placed and routed by
# the hook that sources this file (before the final report). The timer's
# parasitics must be those of the routed wires when it is sourced.
#
# The port balance after global routing evens out late port registers on
# the global routes' estimate, which reads the clock about 140 ps later
# than the routed wires and can rank the leaves differently. On route-8's
# top the dispatch's count_q[1] came out 44.8 ps before the mean of the 791
# port registers at SS on the routed wires (sign-off: 37.3 ps against the
# specification's 37.0), on a leaf of the distribution stages, while the
# counter's other nine bits share a leaf 14 ps before the mean, the nearest
# 0.6 um away.
# A port register more than PORT_ECO_EARLY ps before the mean at the slow
# corner moves its clock pin to the leaf of the nearest port register within
# PORT_ECO_EARLY ps of the mean, if that register lies within
# PORT_ECO_REACH um. No cell is added, so the leaves' other registers keep
# their arrival.

source $::env(FLOW_SCRIPTS)/port_registers.tcl

proc pe_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc pe_leaf_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { [string match BUF* [[$driver getMaster] getName]] } {
        return $driver
      }
    }
  }
  return ""
}

# Returns the list of moves made: {register from_net to_net distance_um}
proc port_early { early_ps reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set registers [port_registers]
  set arrivals [dict create]
  dict for {name pin} $registers {
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  set values [dict values $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  set early {}
  set near {}
  dict for {name time} $arrivals {
    set dev [expr { $time - $mean }]
    if { $dev < -$early_ps } {
      lappend early $name
    } elseif { $dev <= $early_ps } {
      lappend near $name
    }
  }
  utl::info FLW 997 [format "Port ECO: %d port registers, mean %.1f ps at the slow corner, %d more than %.0f ps before it." \
    [dict size $arrivals] $mean [llength $early] $early_ps]
  set moves {}
  foreach name $early {
    set inst [$block findInst $name]
    lassign [pe_centre $inst] x y
    set best ""
    set best_dist 0
    foreach other $near {
      set other_inst [$block findInst $other]
      set net [[$other_inst findITerm CLK] getNet]
      if { $net eq "NULL" || [pe_leaf_driver $net] eq "" } {
        continue
      }
      lassign [pe_centre $other_inst] ox oy
      set dist [expr { (abs($x - $ox) + abs($y - $oy)) / double($dbu) }]
      if { $dist <= $reach_um && ($best eq "" || $dist < $best_dist) } {
        set best $other
        set best_dist $dist
      }
    }
    set dev [expr { [dict get $arrivals $name] - $mean }]
    if { $best eq "" } {
      utl::warn FLW 998 [format "Port ECO: %s is %.1f ps before the mean, and no port register near the mean lies within %.1f um." \
        $name [expr { -$dev }] $reach_um]
      continue
    }
    set clock_pin [$inst findITerm CLK]
    set from [[$clock_pin getNet] getName]
    set to [[[$block findInst $best] findITerm CLK] getNet]
    $clock_pin disconnect
    $clock_pin connect $to
    utl::info FLW 999 [format "Port ECO: %s (%+.1f ps) from %s to %s, the leaf of %s (%+.1f ps, %.1f um away)." \
      $name $dev $from [$to getName] $best [expr { [dict get $arrivals $best] - $mean }] $best_dist]
    lappend moves [list $name $from [$to getName] $best_dist]
  }
  return $moves
}
