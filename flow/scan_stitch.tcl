# Scan chains by location

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set scan_insts {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match SDFH* [$master getName]] } {
    lappend scan_insts $inst
  } elseif { [$master isBlock] && [$master findMTerm "scan_in\[0\]"] != "NULL" } {
    lappend blocks $inst
  }
}
# A quick placement gives the flops places to stitch by. The flow's own
# global placement follows with the chain nets in place.
if { [llength $scan_insts] > 0 && ![[lindex $scan_insts 0] isPlaced] } {
  global_placement -density [place_density_with_lb_addon]
}

proc centre_x { inst } {
  set box [$inst getBBox]
  return [expr { ([$box xMin] + [$box xMax]) / 2 }]
}

proc is_buffer { inst } {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Clock source of a flop: the port or cell behind its clock pin, past
# buffers and clock gates
proc clock_source { inst } {
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 16 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    if { [is_buffer $driver] } {
      set net [[$driver findITerm A] getNet]
    } elseif { [string match ICG* [[$driver getMaster] getName]] } {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

# Second stage of a synchronizer: the flop whose D the first stage reaches
# through gates (the reset gate of a synchronizer with a reset)
proc second_stage { inst } {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  for { set depth 0 } { $depth < 8 && [llength $nets] > 0 } { incr depth } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        set master [$load getMaster]
        if { $load == $inst || ![$iterm isInputSignal] || [$master isBlock] } {
          continue
        }
        if { [$master isSequential] } {
          if { [[$iterm getMTerm] getName] == "D" && $load ni $found } {
            lappend found $load
          }
          continue
        }
        foreach pin [$load getITerms] {
          if { [$pin isOutputSignal] && [$pin getNet] != "NULL" } {
            lappend next [$pin getNet]
          }
        }
      }
    }
    set nets $next
  }
  # Where the first stage reaches several flops, the nearest one that is no
  # first stage itself follows it.
  set best ""
  lassign [$inst getLocation] x y
  foreach flop $found {
    if { [string match $::env(SCAN_SYNC_PATTERN) [$flop getName]] } {
      continue
    }
    lassign [$flop getLocation] fx fy
    set distance [expr { abs($fx - $x) + abs($fy - $y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

# Net on an output pin, made where the pin drives nothing yet
proc output_net { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# A lockup latch after net, open while the clock of the flop before is low
# It stands where its input comes from, for the detailed placement to
# legalize.
proc lockup { block db net clock_net name } {
  set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_R] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect $clock_net
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[$iterm getInst] isPlaced] } {
      set box [$iterm getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      break
    }
  }
  return [output_net $block [$latch findITerm Q] "${name}_q"]
}

# A flop's SI takes net, and its QN drives the next link
proc link_flop { block inst net name } {
  set si [$inst findITerm SI]
  if { [$si getNet] != "NULL" } {
    $si disconnect
  }
  $si connect $net
  return [output_net $block [$inst findITerm QN] $name]
}

# The port net of scan_out loses its old driver, a tie or a buffer of one
proc free_port { block bterm net } {
  set old [$bterm getNet]
  if { $old == "NULL" || $old == $net } {
    return
  }
  $bterm disconnect
  drop_unloaded $old
}

# A port that had no buffer gets one at its pin, for the detailed placement
# to legalize. Without it the slice's scan_out[0] was driven by the chain's
# last flop itself, across the slice to its pin.
proc port_buffer_at { block db bterm net name } {
  set buffer [odb::dbInst_create $block [$db findMaster $::env(PORT_BUFFER_CELL)] $name]
  [$buffer findITerm A] connect $net
  set out [odb::dbNet_create $block "${name}_y"]
  [$buffer findITerm Y] connect $out
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $out
}

# A net that drives nothing any more goes, with the buffers and ties that
# only drove it
proc drop_unloaded { net } {
  while { $net != "NULL" && [llength [$net getBTerms]] == 0 } {
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if { $loads > 0 } {
      return
    }
    if { [llength $drivers] != 1 || ![regexp {^(BUF|INV|HB|TIE)} [[[lindex $drivers 0] getMaster] getName]] } {
      drop_empty_net $net
      return
    }
    set driver [lindex $drivers 0]
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
        set next [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# A net with no pin left goes, so that its name is free
proc drop_empty_net { net } {
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Serpentine order of flops, west to east, grouped by clock source
proc serpentine { flops } {
  set column_width [expr { round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron]) }]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set column [expr { $x / $column_width }]
    set along [expr { $column % 2 == 0 ? $y : -$y }]
    lappend keyed [list $inst [clock_source $inst] $column $along]
  }
  set order {}
  foreach item [lsort -index 1 [lsort -integer -index 2 [lsort -integer -index 3 $keyed]]] {
    lappend order [lindex $item 0]
  }
  return $order
}

# Split flops by height into count bands of equal size, north first
proc bands { flops count } {
  set sorted [lsort -integer -decreasing -index 1 [lmap inst $flops { list $inst [lindex [$inst getLocation] 1] }]]
  set total [llength $sorted]
  set result {}
  for { set band 0 } { $band < $count } { incr band } {
    set first [expr { $band * $total / $count }]
    set last [expr { ($band + 1) * $total / $count - 1 }]
    lappend result [lmap item [lrange $sorted $first $last] { lindex $item 0 }]
  }
  return $result
}

# A synchronizer's first stage may drive nothing but its second stage, so
# the second stage leaves the pool here and follows its first stage into
# whichever chain that takes.
set followers [dict create]
set seconds [dict create]
foreach inst $scan_insts {
  if { [string match $::env(SCAN_SYNC_PATTERN) [$inst getName]] } {
    set second [second_stage $inst]
    if { $second != "" && ![dict exists $seconds $second] } {
      dict set followers $inst $second
      dict set seconds $second 1
    }
  }
}
set pool {}
foreach inst $scan_insts {
  if { ![dict exists $seconds $inst] } {
    lappend pool $inst
  }
}
set scan_insts $pool

# Chains
# Without blocks the flops are split by height into SCAN_CHAINS bands, chain
# 0 to the north, each walked west to east. Block s from the west carries
# chains s * SCAN_BLOCK_CHAINS and on, and the level's own flops join the
# chains of the nearest block ahead of its part, split the same way.
set chains $::env(SCAN_CHAINS)
set segments {}
set tails {}

if { [llength $blocks] == 0 } {
  foreach band [bands $scan_insts $chains] {
    lappend segments [list [serpentine $band] "" "" {}]
  }
} else {
  set per_block $::env(SCAN_BLOCK_CHAINS)
  set blocks [lmap item [lsort -integer -index 1 [lmap inst $blocks { list $inst [centre_x $inst] }]] {
    lindex $item 0
  }]
  if { [llength $blocks] * $per_block != $chains } {
    utl::error FLW 932 "[llength $blocks] blocks of $per_block chains do not make $chains chains"
  }
  # The scan_out ports are on the west edge, so each chain ends on one of
  # the westmost flops, and the long wire runs into that flop's scan input.
  if { [info exists ::env(SCAN_TAILS_WEST)] && $::env(SCAN_TAILS_WEST) } {
    set west {}
    foreach inst $scan_insts {
      if { ![string match $::env(SCAN_SYNC_PATTERN) [$inst getName]] } {
        lappend west [list $inst [lindex [$inst getLocation] 0]]
      }
    }
    if { [llength $west] < $chains } {
      utl::error FLW 933 "[llength $west] flops for $chains chain ends"
    }
    set tails [lmap item [lrange [lsort -integer -index 1 $west] 0 [expr { $chains - 1 }]] { lindex $item 0 }]
    set tails [lmap band [bands $tails $chains] { lindex $band 0 }]
    set rest {}
    foreach inst $scan_insts {
      if { $inst ni $tails } {
        lappend rest $inst
      }
    }
    set scan_insts $rest
  }

  # Each top flop goes to the chains of the block nearest to it, split by
  # height, as far as those chains have room under SCAN_MAX_LENGTH with the
  # block's own part and the tail. What is left over, the eastmost flops
  # first, is taken by chains that still have room, from the east end
  # westwards: such a chain runs on east after its block, so every chain
  # still passes the strip from west to east.
  set block_lengths [dict create]
  if { [info exists ::env(SCAN_BLOCK_REPORT)] && [file exists $::env(SCAN_BLOCK_REPORT)] } {
    set stream [open $::env(SCAN_BLOCK_REPORT)]
    foreach line [split [read $stream] "\n"] {
      if { [regexp {^chain ([0-9]+): ([0-9]+) flops} $line -> part length] } {
        dict set block_lengths $part $length
      }
    }
    close $stream
  }
  if { [dict size $block_lengths] != $per_block } {
    utl::error FLW 934 "No chain lengths for the $per_block block chains in SCAN_BLOCK_REPORT"
  }

  set near [dict create]
  foreach inst $scan_insts {
    set x [lindex [$inst getLocation] 0]
    set best 0
    for { set index 0 } { $index < [llength $blocks] } { incr index } {
      if { abs([centre_x [lindex $blocks $index]] - $x) < abs([centre_x [lindex $blocks $best]] - $x) } {
        set best $index
      }
    }
    dict lappend near $best $inst
  }

  # room of each chain, in chain order
  set room {}
  for { set index 0 } { $index < [llength $blocks] } { incr index } {
    for { set part 0 } { $part < $per_block } { incr part } {
      lappend room [expr { $::env(SCAN_MAX_LENGTH) - [dict get $block_lengths $part] - ([llength $tails] > 0 ? 1 : 0) }]
    }
  }
  proc weight { followers inst } {
    return [expr { [dict exists $followers $inst] ? 2 : 1 }]
  }

  set ahead {}
  set spill {}
  for { set index 0 } { $index < [llength $blocks] } { incr index } {
    set own [expr { [dict exists $near $index] ? [dict get $near $index] : {} }]
    set capacity 0
    for { set part 0 } { $part < $per_block } { incr part } {
      incr capacity [lindex $room [expr { $index * $per_block + $part }]]
    }
    set own [lmap item [lsort -integer -index 1 [lmap inst $own { list $inst [lindex [$inst getLocation] 0] }]] { lindex $item 0 }]
    set kept {}
    set used 0
    foreach inst $own {
      if { $used + [weight $followers $inst] <= $capacity } {
        lappend kept $inst
        incr used [weight $followers $inst]
      } else {
        lappend spill $inst
      }
    }
    set part 0
    foreach band [bands $kept $per_block] {
      set chain [expr { $index * $per_block + $part }]
      set taken 0
      foreach inst $band {
        incr taken [weight $followers $inst]
      }
      lset room $chain [expr { [lindex $room $chain] - $taken }]
      lappend ahead [serpentine $band]
      incr part
    }
  }

  set after [lrepeat $chains {}]
  set spill [lmap item [lsort -integer -decreasing -index 1 [lmap inst $spill { list $inst [lindex [$inst getLocation] 0] }]] { lindex $item 0 }]
  set chain [expr { $chains - 1 }]
  set extra {}
  foreach inst $spill {
    while { $chain >= 0 && [lindex $room $chain] < [weight $followers $inst] } {
      if { [llength $extra] > 0 } {
        lset after $chain [serpentine $extra]
        set extra {}
      }
      incr chain -1
    }
    if { $chain < 0 } {
      break
    }
    lappend extra $inst
    lset room $chain [expr { [lindex $room $chain] - [weight $followers $inst] }]
  }
  if { $chain >= 0 && [llength $extra] > 0 } {
    lset after $chain [serpentine $extra]
  }
  # Past every chain's room the rest is shared out evenly, and the floorplan
  # check reports the lengths.
  if { $chain < 0 } {
    set rest [lrange $spill [lsearch -exact $spill $inst] end]
    utl::warn FLW 935 "[llength $rest] flops over the chains' room of $::env(SCAN_MAX_LENGTH)"
    for { set chain 0 } { $chain < $chains } { incr chain } {
      set first [expr { $chain * [llength $rest] / $chains }]
      set last [expr { ($chain + 1) * [llength $rest] / $chains - 1 }]
      lset after $chain [serpentine [concat [lindex $after $chain] [lrange $rest $first $last]]]
    }
  }

  for { set index 0 } { $index < [llength $blocks] } { incr index } {
    for { set part 0 } { $part < $per_block } { incr part } {
      set chain [expr { $index * $per_block + $part }]
      lappend segments [list [lindex $ahead $chain] [lindex $blocks $index] $part [lindex $after $chain]]
    }
  }
}

# A stretch of flops in chain order: each synchronizer's second stage right
# after its first stage, and no first stage at the end of the stretch
proc stretch { order followers } {
  set paired {}
  foreach inst $order {
    lappend paired $inst
    if { [dict exists $followers $inst] } {
      lappend paired [dict get $followers $inst]
    }
  }
  set end [expr { [llength $paired] - 1 }]
  for { set i $end } { $i > 0 } { incr i -1 } {
    if { ![string match $::env(SCAN_SYNC_PATTERN) [[lindex $paired $i] getName]] } {
      break
    }
  }
  if { $i != $end && $end > 0 } {
    set keep [lindex $paired $i]
    set paired [lreplace $paired $i $i]
    lappend paired $keep
  }
  return $paired
}

# SDFH has only QN, so each SI takes the QN before it. A lockup latch goes
# where the clock source changes. Returns the last net and flop, the latch
# count and the next link's index.
proc link_stretch { block db order previous last_flop chain latches index } {
  set last_source [expr { $last_flop == "" ? "" : [clock_source $last_flop] }]
  foreach inst $order {
    set source [clock_source $inst]
    if { $last_flop != "" && $source != $last_source } {
      set previous [lockup $block $db $previous [[$last_flop findITerm CLK] getNet] "scan_lockup_${chain}_$latches"]
      incr latches
    }
    set previous [link_flop $block $inst $previous "scan_${chain}_$index"]
    set last_source $source
    set last_flop $inst
    incr index
  }
  return [list $previous $last_flop $latches $index]
}

set report {}
for { set chain 0 } { $chain < $chains } { incr chain } {
  lassign [lindex $segments $chain] order child part after
  set order [stretch $order $followers]
  set after [stretch $after $followers]

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 931 "No scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }

  lassign [link_stretch $block $db $order $previous "" $chain 0 0] previous last_flop latches index
  set last_clock [expr { $last_flop == "" ? "" : [[$last_flop findITerm CLK] getNet] }]

  # A lockup latch goes ahead of a block and after it.
  if { $child != "" } {
    if { $last_flop != "" } {
      set previous [lockup $block $db $previous $last_clock "scan_lockup_${chain}_$latches"]
      incr latches
    }
    set child_in [$child findITerm "scan_in\[$part\]"]
    if { [$child_in getNet] != "NULL" } {
      $child_in disconnect
    }
    $child_in connect $previous

    # The block's scan_out pin gets a net of its own. Synthesis tied it to the
    # level's scan_out port, and a net left with the port's name would drive
    # that port a second time in the written netlist.
    set child_out [$child findITerm "scan_out\[$part\]"]
    set old [$child_out getNet]
    if { $old != "NULL" } {
      $child_out disconnect
      drop_empty_net $old
    }
    set previous [output_net $block $child_out "scan_${chain}_block"]
    set last_clock [[$child findITerm clk] getNet]
    if { [llength $after] > 0 } {
      set previous [lockup $block $db $previous $last_clock "scan_lockup_${chain}_$latches"]
      incr latches
      lassign [link_stretch $block $db $after $previous "" $chain $latches $index] previous last_flop latches index
      set last_clock [[$last_flop findITerm CLK] getNet]
    }
  }

  # west-end flop that ends the chain
  set tail_count 0
  if { [llength $tails] > 0 } {
    set tail [lindex $tails $chain]
    if { $last_clock != "" } {
      set previous [lockup $block $db $previous $last_clock "scan_lockup_${chain}_$latches"]
      incr latches
    }
    set previous [link_flop $block $tail $previous "scan_${chain}_tail"]
    set tail_count 1
  }
  # The port keeps its own buffer where it has one, and the chain drives
  # the buffer's input in place of the tie behind it.
  set port_buffer ""
  if { [$scan_out getNet] != "NULL" && [info exists ::env(PORT_BUFFER_CELL)] } {
    foreach iterm [[$scan_out getNet] getITerms] {
      if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] == $::env(PORT_BUFFER_CELL) } {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if { $port_buffer != "" } {
    set input [$port_buffer findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $previous
    if { $old != "NULL" } {
      drop_unloaded $old
    }
  } else {
    free_port $block $scan_out $previous
    if { [info exists ::env(PORT_BUFFER_CELL)] && $::env(PORT_BUFFER_CELL) != "" } {
      set previous [port_buffer_at $block $db $scan_out $previous "scan_out_buffer_$chain"]
    }
    if { [$scan_out getNet] != $previous } {
      $scan_out connect $previous
    }
  }

  set flops [expr { [llength $order] + [llength $after] + $tail_count }]
  set through [expr { $child != "" ? " and [$child getName] chain $part" : "" }]
  set beyond [expr { [llength $after] > 0 ? ", [llength $after] of them east of the block" : "" }]
  lappend report [format "chain %d: %d flops, %d lockup latches%s%s" $chain $flops $latches $through $beyond]
}

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach line $report {
  puts "Scan $line"
  puts $file $line
}
close $file

# The constraints name scan pins and lockup latches, which exist from here on.
# The placement stages read the floorplan's constraints, so those are written
# again with the scan paths matched.
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
write_sdc $::env(RESULTS_DIR)/2_floorplan.sdc
