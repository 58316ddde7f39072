# Slew ECO on the routed design: edits only, placed and routed by the hook
# that sources this file (after the routed repair and its threshold ECO).
# The timer's parasitics must be those of the routed wires when it is
# sourced.
#
# 1. Clock leaves. Sign-off bounds the slew on register clock pins at the
#    typical corner, and the tree is built and repaired at the slow one. A
#    leaf whose slew is set by its drive gets about 0.72 of its slow-corner
#    slew at the typical corner; one whose slew is set by its wire keeps
#    0.83 (route-6: clknet_leaf_267, a BUFx8 at one end of 44 flops spread
#    over 42 um, 74.0 ps slow and 61.1 ps typical against the limit of 60).
#    The typical slew is taken as 0.31 of the slow corner's late rising
#    slew plus 0.75 of the fast corner's early one (a least-squares fit on
#    the ten leaves of route-6 that read over 51 ps at the typical corner,
#    on the flow's own extraction: within 1.9 ps of sign-off). A leaf whose
#    estimate is over ROUTED_ECO_CLOCK_SLEW is split: the half of its sinks
#    farther from its buffer, along the longer side of their box, moves to
#    a new buffer of the same cell on the same parent net, at the centre of
#    those sinks.
# 2. Long signal nets. Sign-off reads the load slew of a net whose loads
#    sit together at the far end of a long wire up to 1.44 times the
#    router's timer (route-6: net2683, a BUFx3 driving 14 pins 83 um away,
#    159 um of wire, 256 ps in the flow and 363 ps at sign-off against 320),
#    while nets with few loads read alike or lower there. A net with at
#    least ROUTED_ECO_NET_LOADS loads, over ROUTED_ECO_NET_LENGTH um of
#    wire and a load slew over ROUTED_ECO_NET_SLEW ps at the slow corner
#    gets a buffer at the centre of its loads, which it all drives.

# Typical-corner slew estimate of a clock net's worst load pin (the
# properties are in the constraints' time unit, ps)
proc eco_leaf_estimate { net } {
  set worst {0.0 0.0 0.0}
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set late [get_property $pin slew_max_rise]
    set early [get_property $pin slew_min_rise]
    set estimate [expr { 0.31 * $late + 0.75 * $early }]
    if { $estimate > [lindex $worst 0] } {
      set worst [list $estimate $late $early]
    }
  }
  return $worst
}

proc eco_box_centre { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Clock nets that a buffer drives and whose loads are all register or
# memory clock pins
proc eco_leaf_nets { min_sinks } {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net getITermCount] < $min_sinks + 1 } {
      continue
    }
    set driver ""
    set leaf 1
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      } elseif { ![[[$iterm getInst] getMaster] isSequential] && ![[$iterm getInst] isBlock] } {
        set leaf 0
        break
      }
    }
    if { $leaf && $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc eco_split_leaf { net index } {
  set block [ord::get_db_block]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend sinks [concat [eco_box_centre $iterm] [list $iterm]]
    }
  }
  set parent ""
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set parent [$iterm getNet]
    }
  }
  if { $parent eq "" } {
    utl::warn FLW 981 "Clock buffer [$driver getName] has no input net; [$net getName] stays whole."
    return 0
  }
  set xs [lmap s $sinks { lindex $s 0 }]
  set ys [lmap s $sinks { lindex $s 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  set driver_at [lindex [eco_box_centre [lindex [$driver getITerms] 0]] $axis]
  set median [lindex [lindex $sorted $half] $axis]
  set moved [expr { $driver_at <= $median ? [lrange $sorted $half end] : [lrange $sorted 0 [expr { $half - 1 }]] }]
  set master [$driver getMaster]
  set name "eco_clkbuf_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "eco_clknet_$index"]
  $new_net setSigType CLOCK
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $parent
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      [$buffer findITerm [$mterm getName]] connect $new_net
    }
  }
  set x 0
  set y 0
  foreach sink $moved {
    lassign $sink sx sy iterm
    $iterm disconnect
    $iterm connect $new_net
    incr x $sx
    incr y $sy
  }
  set count [llength $moved]
  $buffer setLocation [expr { $x / $count }] [expr { $y / $count }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 982 "[$net getName] split: $count of [llength $sinks] sinks to $name on [$new_net getName]."
  return 1
}

# Worst load slew of a net at the slow corner, in ps
proc eco_load_slew { net } {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc eco_buffer_net { net index } {
  set block [ord::get_db_block]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  set master [$driver getMaster]
  if { ![string match BUF* [$master getName]] } {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  }
  set name "eco_slewbuf_$index"
  set buffer [odb::dbInst_create $block $master $name]
  set new_net [odb::dbNet_create $block "eco_slewnet_$index"]
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [eco_box_centre $iterm] lx ly
    $iterm disconnect
    $iterm connect $new_net
    incr x $lx
    incr y $ly
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      [$buffer findITerm [$mterm getName]] connect $net
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      [$buffer findITerm [$mterm getName]] connect $new_net
    }
  }
  set count [llength $loads]
  $buffer setLocation [expr { $x / $count }] [expr { $y / $count }]
  $buffer setPlacementStatus PLACED
  utl::info FLW 985 "[$net getName]: its $count loads on $name ([$master getName]) at their centre."
}

proc routed_eco { clock_slew net_loads net_length net_slew } {
  set split 0
  foreach net [eco_leaf_nets 8] {
    lassign [eco_leaf_estimate $net] estimate late early
    if { $estimate > $clock_slew } {
      utl::info FLW 983 [format "%s: typical clock slew estimated at %.1f ps (%.1f ps slow, %.1f ps fast)." \
        [$net getName] $estimate $late $early]
      incr split [eco_split_leaf $net $split]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set buffered 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "SIGNAL" || [$net getITermCount] < $net_loads + 1 || [$net getBTermCount] > 0
         || [$net getWire] eq "NULL" || [[$net getWire] getLength] < $dbu * $net_length } {
      continue
    }
    set slew [eco_load_slew $net]
    if { $slew > $net_slew } {
      utl::info FLW 986 [format "%s: %.1f um of wire, %d pins, load slew %.1f ps." [$net getName] \
        [expr { [[$net getWire] getLength] / double($dbu) }] [$net getITermCount] $slew]
      eco_buffer_net $net $buffered
      incr buffered
    }
  }
  utl::info FLW 984 "Slew ECO: $split clock leaves split, $buffered nets buffered at their loads."
}

routed_eco $::env(ROUTED_ECO_CLOCK_SLEW) $::env(ROUTED_ECO_NET_LOADS) $::env(ROUTED_ECO_NET_LENGTH) \
  $::env(ROUTED_ECO_NET_SLEW)
