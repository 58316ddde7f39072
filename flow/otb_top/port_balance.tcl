# Port registers' clock arrival, balanced on the global routes (the hook
# after global routing)
#
# The specification holds every register on a port path within 5% of the
# period (37.0 ps) of their mean clock arrival, at every corner. The tree is
# balanced on the placement's wire estimate, and its branches differ in how
# much of their delay is wire: on the routed top of run t9a the branch to
# the dispatch's 168 port registers at the north centre came out 26 to 54 ps
# later than the mean at SS (161 registers over), where the placement
# estimate had them within 18 ps. The global routes show the same (35 to
# 66 ps late, run t9a), so the tree is evened out here, before detailed
# routing.
#
# Each round takes the registers more than PORT_BALANCE_TARGET ps later
# than the mean at the slow corner and groups them under the highest clock
# buffers whose subtrees hold no block's clock pin and no port register
# near the mean or earlier. In each group the slowest buffer above all of
# its late registers changes: a buffer that drives one other buffer alone
# is a stage of delay that the tree added and is taken out; any other gets
# one size more (BUFx4, BUFx6f, BUFx8, BUFx12f, BUFx16f, BUFx24, each of the
# tree's threshold). The nets that changed are routed again before the next
# round. It stops when no register is over, when nothing can change, when a
# round took the latest register more than 2 ps further from the mean (the
# resized buffers then go back), or after PORT_BALANCE_ROUNDS rounds. Late
# registers were one group on route-7's top; on route-8's they lay under
# several branches, and no one buffer stood above them all.

proc pb_port_registers { } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![regexp {^(clk|pclk|rst_n|presetn|scan_|test_mode|apb_)} [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![regexp {^(scan_|apb_)} [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  # odb name -> the register's clock pin in the timer
  set registers [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] eq "CLK" } {
        dict set registers [[sta::sta_to_db_inst $cell] getName] $pin
      }
    }
  }
  return $registers
}

# register name -> late rising clock arrival (ps) at its clock pin
proc pb_arrivals { registers } {
  set arrivals [dict create]
  dict for {name pin} $registers {
    dict set arrivals $name [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc pb_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pb_input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# clock buffer name -> dict of the port registers below it; and the set of
# buffers above a block's clock pin
proc pb_tree { names } {
  set block [ord::get_db_block]
  set below [dict create]
  set chains [dict create]
  foreach name [dict keys $names] {
    set clock_pin [[$block findInst $name] findITerm CLK]
    if { $clock_pin eq "NULL" } {
      continue
    }
    set chain {}
    set net [$clock_pin getNet]
    while { $net ne "NULL" } {
      set driver [pb_driver $net]
      if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
        break
      }
      dict lappend below [$driver getName] $name
      lappend chain [$driver getName]
      set net [pb_input_net $driver]
    }
    dict set chains $name $chain
  }
  set above_blocks [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isBlock] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK" } {
        continue
      }
      set net [$iterm getNet]
      while { $net ne "NULL" } {
        set driver [pb_driver $net]
        if { $driver eq "" } {
          break
        }
        dict set above_blocks [$driver getName] 1
        set net [pb_input_net $driver]
      }
    }
  }
  return [list $below $above_blocks $chains]
}

proc pb_output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc pb_next_size { master } {
  set sizes {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
  if { ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} $master -> size vt] } {
    return ""
  }
  set index [lsearch -exact $sizes $size]
  if { $index < 0 || $index == [llength $sizes] - 1 } {
    return ""
  }
  return "[lindex $sizes [expr { $index + 1 }]]_ASAP7_75t_$vt"
}

proc pb_spread { arrivals } {
  set values [dict values $arrivals]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  set late {}
  dict for {name time} $arrivals {
    set dev [expr { $time - $mean }]
    if { $dev > $::pb_target } {
      lappend late $name
    }
  }
  return [list $mean $late]
}

# A buffer may change when no block's clock pin and no port register within
# half the target of the mean, or earlier, lies below it.
proc pb_qualifies { buffer below above_blocks arrivals mean } {
  if { [dict exists $above_blocks $buffer] } {
    return 0
  }
  foreach name [dict get $below $buffer] {
    if { [dict get $arrivals $name] - $mean < $::pb_target / 2.0 } {
      return 0
    }
  }
  return 1
}

# The change for one group: the slowest stage among its candidates. A buffer
# that drives one other buffer alone is a stage of delay that the tree added
# and is taken out; any other gets one size more.
proc pb_choose { block candidates } {
  foreach candidate [lsort -real -decreasing -index 2 $candidates] {
    set inst [$block findInst [lindex $candidate 0]]
    set out [pb_output_net $inst]
    set removable 0
    if { $out ne "NULL" && [$out getITermCount] == 2 && [$out getBTermCount] == 0 } {
      foreach iterm [$out getITerms] {
        if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
          set removable 1
        }
      }
    }
    if { $removable || [lindex $candidate 1] ne "" } {
      return [concat $candidate $removable]
    }
  }
  return ""
}

proc port_balance { rounds } {
  set block [ord::get_db_block]
  set names [pb_port_registers]
  for { set round 0 } { $round < $rounds } { incr round } {
    set arrivals [pb_arrivals $names]
    lassign [pb_spread $arrivals] mean late
    set devs [lmap name $late { expr { [dict get $arrivals $name] - $mean } }]
    utl::info FLW 991 [format "Port balance, round %d: %d port registers, mean %.1f ps, %d over %.0f ps%s." \
      $round [dict size $arrivals] $mean [llength $late] $::pb_target \
      [expr { [llength $late] ? [format " (up to %.1f ps)" [tcl::mathfunc::max {*}$devs]] : "" }]]
    if { [llength $late] == 0 } {
      return
    }
    lassign [pb_tree $names] below above_blocks chains

    # Along a late register's chain the buffers that may change run from its
    # leaf up to the highest of them, which names the register's group. A
    # group's candidates are the buffers from the lowest one above all of
    # its late registers up to that one.
    set groups [dict create]
    foreach name $late {
      set top ""
      foreach buffer [dict get $chains $name] {
        if { ![pb_qualifies $buffer $below $above_blocks $arrivals $mean] } {
          break
        }
        set top $buffer
      }
      if { $top ne "" } {
        dict lappend groups $top $name
      }
    }
    set changes {}
    dict for {top regs} $groups {
      set candidates {}
      foreach buffer [dict get $chains [lindex $regs 0]] {
        set covered 1
        foreach name $regs {
          if { [lsearch -exact [dict get $below $buffer] $name] < 0 } {
            set covered 0
            break
          }
        }
        if { $covered } {
          set next [pb_next_size [[[$block findInst $buffer] getMaster] getName]]
          lappend candidates [list $buffer $next [expr { [get_property [get_pins "$buffer/Y"] arrival_max_rise]
            - [get_property [get_pins "$buffer/A"] arrival_max_rise] }] [llength $regs]]
        }
        if { $buffer eq $top } {
          break
        }
      }
      set chosen [pb_choose $block $candidates]
      if { $chosen ne "" } {
        lappend changes $chosen
      }
    }
    if { [llength $changes] == 0 } {
      utl::warn FLW 992 "Port balance: no clock buffer above late port registers alone can change."
      return
    }

    set worst_before [tcl::mathfunc::max {*}$devs]
    set undo {}
    global_route -start_incremental
    foreach change $changes {
      lassign $change buffer next delay count removable
      set inst [$block findInst $buffer]
      if { $removable } {
        set in [pb_input_net $inst]
        set out [pb_output_net $inst]
        foreach iterm [$out getITerms] {
          if { [$iterm isInputSignal] } {
            $iterm disconnect
            $iterm connect $in
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $out
        set action "removed"
      } else {
        set old [[$inst getMaster] getName]
        $inst swapMaster [[ord::get_db] findMaster $next]
        lappend undo [list $buffer $old]
        set action "$old -> $next"
      }
      utl::info FLW 994 [format "Port balance: %s above %d late registers (%.1f ps a stage) %s." \
        $buffer $count $delay $action]
    }
    if { [llength $undo] > 0 } {
      detailed_placement
    }
    global_route -end_incremental
    estimate_parasitics -global_routing

    set after [pb_arrivals $names]
    set mean_after [expr { [tcl::mathop::+ {*}[dict values $after]] / double([dict size $after]) }]
    set late_devs [lmap name $late { expr { [dict get $after $name] - $mean_after } }]
    set worst_after [tcl::mathfunc::max {*}$late_devs]
    set late_mean [expr { [tcl::mathop::+ {*}$late_devs] / double([llength $late_devs]) }]
    utl::info FLW 996 [format "Port balance, round %d: %d changes; the latest of the late registers now %.1f ps over the mean (%.1f before)." \
      $round [llength $changes] $worst_after $worst_before]
    if { $worst_after > $worst_before + 2.0 || $late_mean < -$::pb_target } {
      if { [llength $undo] > 0 } {
        global_route -start_incremental
        foreach item $undo {
          lassign $item buffer old
          [$block findInst $buffer] swapMaster [[ord::get_db] findMaster $old]
        }
        detailed_placement
        global_route -end_incremental
        estimate_parasitics -global_routing
        utl::info FLW 993 "Port balance: [llength $undo] resized buffers back to their sizes, which did not help."
      }
      return
    }
  }
}

set ::pb_target $::env(PORT_BALANCE_TARGET)
port_balance $::env(PORT_BALANCE_ROUNDS)
