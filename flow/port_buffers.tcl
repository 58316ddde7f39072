# Port buffers at their pins
#
# Every signal port of a level that another level joins gets one buffer of
# PORT_BUFFER_CELL on the free site nearest its pin. The buffers are held
# there (FIRM and dont_touch) through global placement and its repairs, so
# that the wire inside the level runs behind the buffer: an input pin then
# shows the level above only the buffer's input and a short wire, and an
# output is driven by a sized buffer at the edge. Without this, the routed
# slice's input pins showed up to 26.5 fF to the level above (the port net
# ran 100 um and more to its first cell), and a neighbouring slice's output
# buffer, sized for 5 fF, gave a 481 ps slew across the channel. Macros
# keep PORT_BUFFER_MACRO_GAP free around them, so that a pin behind a macro
# gets its buffer past the macro's collar strip: packed against the stack
# macros, the buffers took their collar's room. A pin with no free site
# within PORT_BUFFER_REACH leaves its buffer to the placer. The placement
# hook frees every port buffer again for sizing.
#
# Sourced in the global placement hook, after the quick placement of the
# scan stitch. PORT_BUFFER_CELL unset: nothing is done.

if { ![info exists ::env(PORT_BUFFER_CELL)] || $::env(PORT_BUFFER_CELL) == "" } {
  return
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster $::env(PORT_BUFFER_CELL)]
if { $buffer_master == "NULL" } {
  utl::error FLW 930 "PORT_BUFFER_CELL $::env(PORT_BUFFER_CELL) is not in the libraries"
}

# clock ports are left to the clock tree
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# One tie cell for each load of a constant
# Synthesis drives all the constants of a level from a few tie cells. On the
# top one such net took 103 node-record output ports (515 fF), and the repair
# buffer on it gave a 0.58 ns slew, which no repair saw, since a constant
# does not switch. A port keeps the net of its own name.
proc split_tie { block net } {
  set tie ""
  set loads {}
  set own_port 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set tie [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if { $tie == "" || ![string match TIE* [[$tie getMaster] getName]] } {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getName] eq [$net getName] } {
      set own_port 1
    } else {
      lappend loads $bterm
    }
  }

  # the net's own port, or else its first load, stays on the old tie
  set moved [expr { $own_port ? $loads : [lrange $loads 1 end] }]
  foreach load $moved {
    set index [incr ::tie_count]
    set cell [odb::dbInst_create $block [$tie getMaster] "tie_split_$index"]
    set new_net [odb::dbNet_create $block "tie_split_${index}_net"]
    foreach iterm [$cell getITerms] {
      if { [[$iterm getMTerm] getIoType] == "OUTPUT" } {
        $iterm connect $new_net
      }
    }
    $load disconnect
    $load connect $new_net
  }
  return [llength $moved]
}

set ::tie_count 0
set split 0
foreach net [$block getNets] {
  if { [$net getSigType] == "SIGNAL" } {
    incr split [split_tie $block $net]
  }
}
puts "Tie cells added for constant loads: $split"

# buffer every other signal port
set_dont_use $::env(DONT_USE_CELLS)
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND CLOCK} || $name in $clock_ports } {
    continue
  }
  set net [$bterm getNet]
  if { $net == "NULL" || [llength [$net getITerms]] == 0 } {
    continue
  }
  lappend ports $bterm
}
set before [llength [$block getInsts]]
buffer_ports -buffer_cell $::env(PORT_BUFFER_CELL)
puts "Port buffers: [expr { [llength [$block getInsts]] - $before }] for [llength $ports] ports"

# The buffer of a port: the one cell on the port's net, of the buffer master
proc port_buffer { bterm master } {
  set net [$bterm getNet]
  if { $net == "NULL" } {
    return ""
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    return ""
  }
  set inst [[lindex $iterms 0] getInst]
  if { [$inst getMaster] != $master } {
    return ""
  }
  return $inst
}

# Occupied spans of each row: fixed cells, macros with their halo, and hard
# blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [[$row getSite] getWidth] $row]
}
set rows [lsort -integer -index 0 $rows]
set halo [expr { round($::env(PORT_BUFFER_MACRO_GAP) * $dbu) }]
set obstacles {}
foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  set grow [expr { [[$inst getMaster] isBlock] ? $halo : 0 }]
  lappend obstacles [list [expr { [$box xMin] - $grow }] [expr { [$box yMin] - $grow }] \
    [expr { [$box xMax] + $grow }] [expr { [$box yMax] + $grow }]]
}
foreach blockage [$block getBlockages] {
  if { [$blockage isSoft] } {
    continue
  }
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
array set ::taken {}
set index 0
foreach row $rows {
  lassign $row y0 y1
  set spans {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if { $by0 < $y1 && $by1 > $y0 } {
      lappend spans [list $bx0 $bx1]
    }
  }
  set ::taken($index) $spans
  incr index
}

# First free x on a row for a cell of width w, nearest to x, or "" if none
# within reach
proc free_x { index row x w reach } {
  lassign $row y0 y1 rx0 rx1 site
  set spans $::taken($index)
  set x [expr { $rx0 + round(double($x - $rx0) / $site) * $site }]
  for { set step 0 } { $step * $site <= $reach } { incr step } {
    foreach candidate [list [expr { $x - $step * $site }] [expr { $x + $step * $site }]] {
      if { $candidate < $rx0 || $candidate + $w > $rx1 } {
        continue
      }
      set free 1
      foreach span $spans {
        lassign $span s0 s1
        if { $candidate < $s1 && $candidate + $w > $s0 } {
          set free 0
          break
        }
      }
      if { $free } {
        return $candidate
      }
    }
  }
  return ""
}

# Nearest free site to (px, py) for a cell of width w within reach, as
# {row_index x y}, or "" if none
proc nearest_site { rows px py w reach } {
  set best ""
  set best_cost ""
  set index 0
  foreach row $rows {
    lassign $row y0 y1
    set dy [expr { $py < $y0 ? $y0 - $py : ($py > $y1 ? $py - $y1 : 0) }]
    if { $dy > $reach || ($best_cost != "" && $dy >= $best_cost) } {
      incr index
      continue
    }
    set x [free_x $index $row $px $w $reach]
    if { $x != "" } {
      set cost [expr { $dy + abs($x - $px) }]
      if { $best_cost == "" || $cost < $best_cost } {
        set best [list $index $x $y0]
        set best_cost $cost
      }
    }
    incr index
  }
  if { $best == "" || $best_cost > $reach } {
    return ""
  }
  return $best
}

proc hold_at_site { rows inst site } {
  lassign $site index x y
  $inst setOrient [[lindex $rows $index 5] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::taken($index) [list $x [expr { $x + [[$inst getMaster] getWidth] }]]
}

set width [$buffer_master getWidth]
set reach [expr { round($::env(PORT_BUFFER_REACH) * $dbu) }]
set placed 0
set behind 0
set unbuffered {}
foreach bterm $ports {
  set inst [port_buffer $bterm $buffer_master]
  if { $inst == "" } {
    lappend unbuffered [$bterm getName]
    continue
  }
  set pin [$bterm getBBox]
  set px [expr { ([$pin xMin] + [$pin xMax]) / 2 - $width / 2 }]
  set py [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  $inst setDoNotTouch 1
  set site [nearest_site $rows $px $py $width $reach]
  if { $site == "" } {
    incr behind
    continue
  }
  hold_at_site $rows $inst $site
  incr placed
}
puts "Port buffers placed at their pins: $placed, left to the placer: $behind"
if { [llength $unbuffered] > 0 } {
  utl::warn FLW 932 "[llength $unbuffered] ports left without a buffer, e.g. [lrange $unbuffered 0 4]"
}

# Output registers at their buffers
# An output port whose name matches a pattern of PORT_REGISTER_PATTERN gets the flop
# that drives its buffer on the free site nearest that buffer, held there
# with it. On the routed slice the chain's dn_* registers sat up to 60 um
# inside, and the port budget leaves them 168 ps from clock to pin.
if { [info exists ::env(PORT_REGISTER_PATTERN)] && $::env(PORT_REGISTER_PATTERN) != "" } {
  # Registers keep out of the placement regions (the collars' strips), which
  # their own cells need: the first try took 68 sites there from the stack
  # collars.
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set index 0
      foreach row $rows {
        lassign $row y0 y1
        if { [$box yMin] < $y1 && [$box yMax] > $y0 } {
          lappend ::taken($index) [list [$box xMin] [$box xMax]]
        }
        incr index
      }
    }
  }
  set held 0
  foreach bterm $ports {
    set wanted 0
    foreach pattern $::env(PORT_REGISTER_PATTERN) {
      if { [string match $pattern [$bterm getName]] } {
        set wanted 1
      }
    }
    if { [$bterm getIoType] != "OUTPUT" || !$wanted } {
      continue
    }
    set buffer [port_buffer $bterm $buffer_master]
    if { $buffer == "" || ![$buffer isPlaced] || [$buffer getPlacementStatus] != "FIRM" } {
      continue
    }
    # the flop, or an inverter after a flop's inverting output
    set net [[$buffer findITerm A] getNet]
    set cells {}
    for { set depth 0 } { $depth < 2 && $net != "NULL" } { incr depth } {
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver [$iterm getInst]
        }
      }
      if { $driver == "" || [[$driver getMaster] isBlock] } {
        break
      }
      lappend cells $driver
      if { [[$driver getMaster] isSequential] || ![string match INV* [[$driver getMaster] getName]] } {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    set driver [lindex $cells end]
    if { $driver == "" || ![[$driver getMaster] isSequential] || [$driver getPlacementStatus] == "FIRM" } {
      continue
    }
    lassign [$buffer getLocation] bx by
    set site [nearest_site $rows $bx $by [[$driver getMaster] getWidth] $reach]
    if { $site == "" } {
      continue
    }
    hold_at_site $rows $driver $site
    incr held
  }
  puts "Output registers held at their port buffers: $held"
}
