# Ports by side, on free tracks between the supply straps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc side_of { name } {
  foreach {side patterns} $::env(PIN_SIDES) {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        return $side
      }
    }
  }
  return ""
}

# Sort key of a port: the name less its side prefix, where the whole side
# shares one, then the bit index. Two sides whose ports differ only in that
# prefix (up_* and dn_*) so land on the same tracks, and neighbours line up.
proc pin_order { name strip } {
  if { $strip } {
    regsub {^[a-z]+_} $name {} name
  }
  set index -1
  regexp {^(.*)\[([0-9]+)\]$} $name -> name index
  return [list $name $index]
}

proc compare_pins { a b } {
  lassign [pin_order $a $::pin_strip] stem_a index_a
  lassign [pin_order $b $::pin_strip] stem_b index_b
  set order [string compare $stem_a $stem_b]
  if { $order != 0 } {
    return $order
  }
  return [expr { $index_a - $index_b }]
}

# ports by side
set sides [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set side [side_of $name]
  if { $side == "" } {
    utl::error FLW 920 "Port $name has no side in PIN_SIDES"
  }
  dict lappend sides $side $name
}

# Free tracks of one side
# Tracks under a supply strap of the pin layer, or within one pitch of it,
# are skipped. Spans are along the edge, in microns.
proc free_tracks { block layer horizontal spans } {
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid $layer]
  if { $horizontal } {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set pitch [$layer getPitch]

  set blocked {}
  foreach net [$block getNets] {
    if { ![$net isSpecial] } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if { [$wire isVia] || [$wire getTechLayer] != $layer } {
          continue
        }
        if { $horizontal } {
          lappend blocked [expr { [$wire yMin] - $pitch }] [expr { [$wire yMax] + $pitch }]
        } else {
          lappend blocked [expr { [$wire xMin] - $pitch }] [expr { [$wire xMax] + $pitch }]
        }
      }
    }
  }

  set free {}
  foreach track $tracks {
    set inside 0
    foreach {low high} $spans {
      if { $track >= $low * $dbu && $track <= $high * $dbu } {
        set inside 1
        break
      }
    }
    if { !$inside } {
      continue
    }
    foreach {low high} $blocked {
      if { $track > $low && $track < $high } {
        set inside 0
        break
      }
    }
    if { $inside } {
      lappend free $track
    }
  }
  return $free
}

# Edge spans left free by the macros
proc open_spans { block horizontal } {
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set halo [expr { round($::env(MACRO_ROWS_HALO_X) * $dbu) }]
  set shadows {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      if { $horizontal } {
        lappend shadows [list [expr { [$box yMin] - $halo }] [expr { [$box yMax] + $halo }]]
      } else {
        lappend shadows [list [expr { [$box xMin] - $halo }] [expr { [$box xMax] + $halo }]]
      }
    }
  }
  if { $horizontal } {
    set start [$die yMin]
    set end [$die yMax]
  } else {
    set start [$die xMin]
    set end [$die xMax]
  }
  set spans {}
  foreach shadow [lsort -integer -index 0 $shadows] {
    lassign $shadow low high
    if { $low > $start } {
      lappend spans [expr { double($start) / $dbu }] [expr { double($low) / $dbu }]
    }
    set start [expr { max($start, $high) }]
  }
  if { $start < $end } {
    lappend spans [expr { double($start) / $dbu }] [expr { double($end) / $dbu }]
  }
  return $spans
}

# A side's pins are spread evenly over PIN_SPANS where given, else over the
# whole edge less the macros' shadow on sides in PIN_AVOID_MACROS.
set avoid_macros {}
if { [info exists ::env(PIN_AVOID_MACROS)] } {
  set avoid_macros $::env(PIN_AVOID_MACROS)
}
set explicit_spans {}
if { [info exists ::env(PIN_SPANS)] } {
  set explicit_spans $::env(PIN_SPANS)
}

foreach {side names} $sides {
  set layer [$tech findLayer [dict get $::env(PIN_LAYERS) $side]]
  set horizontal [expr { $side in {west east} }]
  if { [dict exists $explicit_spans $side] } {
    set spans [dict get $explicit_spans $side]
  } elseif { $side in $avoid_macros } {
    set spans [open_spans $block $horizontal]
  } elseif { $horizontal } {
    set spans [list [expr { double([$die yMin]) / $dbu }] [expr { double([$die yMax]) / $dbu }]]
  } else {
    set spans [list [expr { double([$die xMin]) / $dbu }] [expr { double([$die xMax]) / $dbu }]]
  }
  set tracks [free_tracks $block $layer $horizontal $spans]

  set prefixes [lsort -unique [lmap name $names { lindex [split $name _] 0 }]]
  set ::pin_strip [expr { [llength $prefixes] == 1 }]
  set names [lsort -command compare_pins $names]
  set count [llength $names]
  if { $count > [llength $tracks] } {
    utl::error FLW 921 "$count pins on the $side side but only [llength $tracks] free [$layer getName] tracks"
  }
  set step [expr { double([llength $tracks]) / $count }]

  for { set i 0 } { $i < $count } { incr i } {
    set track [lindex $tracks [expr { int(($i + 0.5) * $step) }]]
    set along [expr { double($track) / $dbu }]
    switch $side {
      north { set location [list $along [expr { double([$die yMax]) / $dbu }]] }
      south { set location [list $along [expr { double([$die yMin]) / $dbu }]] }
      west  { set location [list [expr { double([$die xMin]) / $dbu }] $along] }
      east  { set location [list [expr { double([$die xMax]) / $dbu }] $along] }
    }
    place_pin -pin_name [lindex $names $i] -layer [$layer getName] -location $location \
      -force_to_die_boundary
  }
  puts [format "Pins %s: %d on %s over %d free tracks" $side $count [$layer getName] [llength $tracks]]
}
