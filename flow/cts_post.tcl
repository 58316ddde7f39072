# SRAM clock pins onto the flops' tree
# Each pin joins the leaf that clocks the SRAM's own collar flops (the flops
# that drive its inputs), or CTS_SRAM_EARLY_LEVELS buffers above it on the
# same branch, below an even number of inverters. On the collar's leaf the
# SRAM shares its clock path with those flops, so the 50 ps of hold that
# its inputs need is not also charged with the derates of two branches. A
# level above clocks the SRAM earlier, but the wire to it then loads the
# whole subtree: in one run a leaf under such a net took 114 ps.

# Parent and parity of every net of the tree under root, by net name
proc tree_parents {root} {
  set parents [dict create [$root getName] [list "" 0]]
  set front [list $root]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      lassign [dict get $parents [$net getName]] above parity
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          continue
        }
        # only the tree's own buffers and inverters lead further down
        set inputs 0
        set outputs {}
        foreach pin [$inst getITerms] {
          if {[$pin isInputSignal]} {
            incr inputs
          } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
          }
        }
        if {$inputs != 1 || [llength $outputs] != 1} {
          continue
        }
        set child [lindex $outputs 0]
        set inverts [string match -nocase *inv* [$master getName]]
        dict set parents [$child getName] [list [$net getName] [expr {($parity + $inverts) % 2}]]
        lappend next $child
      }
    }
    set front $next
  }
  return $parents
}

# Clock net of the flop that drives a macro input, through up to two
# single-input cells
proc collar_clock {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 3} {incr step} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isBlock]} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      foreach pin [$driver getITerms] {
        if {[[$pin getMTerm] getName] in {CLK clk} && [$pin getNet] ne "NULL"} {
          return [[$pin getNet] getName]
        }
      }
      return ""
    }
    set inputs [lmap pin [$driver getITerms] { expr { [$pin isInputSignal] ? [$pin getNet] : [continue] } }]
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set block [ord::get_db_block]
set tree_cache [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry inst_name net_name
  if {![dict exists $tree_cache $net_name]} {
    dict set tree_cache $net_name [tree_parents [$block findNet $net_name]]
  }
  set parents [dict get $tree_cache $net_name]
  set inst [$block findInst $inst_name]

  array unset votes
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
      set clock [collar_clock $iterm]
      if {$clock ne "" && [dict exists $parents $clock]} {
        incr votes($clock)
      }
    }
  }
  if {[array size votes] == 0} {
    utl::error FLW 902 "No collar flop on the tree of $net_name drives $inst_name."
  }
  set leaf ""
  foreach {clock count} [array get votes] {
    if {$leaf eq "" || $count > $votes($leaf)} {
      set leaf $clock
    }
  }

  set chosen $leaf
  set net $leaf
  set levels $::env(CTS_SRAM_EARLY_LEVELS)
  while {$levels > 0} {
    lassign [dict get $parents $net] above parity
    if {$above eq ""} {
      break
    }
    set net $above
    lassign [dict get $parents $net] next_above parity
    if {$parity == 0} {
      set chosen $net
      incr levels -1
    }
  }
  set clock_net [$block findNet $chosen]
  [$inst findITerm clk] connect $clock_net
  utl::info FLW 904 "$inst_name clock on $chosen, above the collar leaf $leaf"
}
utl::info FLW 903 "[llength $::sram_clock_pins] SRAM clock pins joined the flops' tree."

# A joined net also drives an SRAM clock pin and the wire to it, which the
# tree builder did not size for: its BUFx6f took the 57 flops of such a
# leaf to 91 ps of slew at TT, over sign-off's 60 ps (498 pins in all).
# With CTS_SRAM_LEAF_BUFFER the net's buffer takes that cell. Even a BUFx16f
# left the far flops of a leaf whose wire runs 86 um to the SRAM's pin at
# 85 ps (flow's extraction, route-5), since the wire, not the drive, sets
# the slew there. With CTS_SRAM_OWN_BUFFER the SRAM's pin instead gets a
# buffer of its own beside it, a sibling of the collar leaf's buffer on the
# same parent net: the collar's flops and the SRAM still share every
# buffer but the last, and the leaf keeps its flops alone.
if { [info exists ::env(CTS_SRAM_OWN_BUFFER)] } {
  set own_master [[ord::get_db] findMaster $::env(CTS_SRAM_OWN_BUFFER)]
  if { $own_master eq "NULL" } {
    utl::error FLW 906 "No cell $::env(CTS_SRAM_OWN_BUFFER) for the SRAMs' own clock buffers."
  }
  set added 0
  foreach entry $::sram_clock_pins {
    set inst [$block findInst [lindex $entry 0]]
    set clk_iterm [$inst findITerm clk]
    set leaf_net [$clk_iterm getNet]
    set leaf_buffer ""
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf_buffer [$iterm getInst]
      }
    }
    if { $leaf_buffer eq "" } {
      utl::error FLW 907 "No driver on the clock net [$leaf_net getName] of [$inst getName]."
    }
    set parent ""
    foreach iterm [$leaf_buffer getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        set parent [$iterm getNet]
      }
    }
    if { $parent eq "" } {
      utl::error FLW 908 "The clock buffer [$leaf_buffer getName] has no input net."
    }
    set name "sram_clkbuf_$added"
    set buffer [odb::dbInst_create $block $own_master $name]
    set net [odb::dbNet_create $block "sram_clknet_$added"]
    $net setSigType CLOCK
    foreach mterm [$own_master getMTerms] {
      if { [$mterm getSigType] ne "SIGNAL" } {
        continue
      }
      if { [$mterm getIoType] eq "INPUT" } {
        [$buffer findITerm [$mterm getName]] connect $parent
      } elseif { [$mterm getIoType] eq "OUTPUT" } {
        [$buffer findITerm [$mterm getName]] connect $net
      }
    }
    $clk_iterm disconnect
    $clk_iterm connect $net
    # beside the SRAM's clock pin; detailed placement below legalizes it
    set pin_box [$clk_iterm getBBox]
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    utl::info FLW 909 "[$inst getName] clock on $name, a sibling of [$leaf_buffer getName] on [$parent getName]"
    incr added
  }
  utl::info FLW 910 "$added SRAM clock pins on buffers of their own."
} elseif { [info exists ::env(CTS_SRAM_LEAF_BUFFER)] } {
  set leaf_master [[ord::get_db] findMaster $::env(CTS_SRAM_LEAF_BUFFER)]
  set resized 0
  foreach entry $::sram_clock_pins {
    set net [[[$block findInst [lindex $entry 0]] findITerm clk] getNet]
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]
           && [$driver getMaster] != $leaf_master } {
        $driver swapMaster $leaf_master
        incr resized
      }
    }
  }
  utl::info FLW 905 "$resized clock buffers of SRAM leaves resized to $::env(CTS_SRAM_LEAF_BUFFER)."
}

# Port budgets count from the mean clock arrival, which only now exists, so
# the constraints are read again before the repair.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
if { [info exists ::env(CTS_BLOCK_BUFFER)] } {
  source $::env(FLOW_SCRIPTS)/block_clock_balance.tcl
}

# Where the tree costs most, as at the top's far east end, the repair may
# first choose thresholds freely. The SLVT cells with most slack then go
# back to LVT until the share is under its limit, as at placement, and the
# repair runs again without SLVT. Held to its placement's thresholds, the
# top's repair left 488 ends failing by up to 34 ps after the tree.
if { [info exists ::env(CTS_VT_TRIM)] && $::env(CTS_VT_TRIM) } {
  set_opt_config -keep_sizing_vt 0
  estimate_parasitics -placement
  repair_timing_helper
  source $::env(FLOW_SCRIPTS)/vt_trim.tcl
}
source $::env(FLOW_SCRIPTS)/vt_limit.tcl
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_SCRIPTS)/shift_hold.tcl
detailed_placement
check_placement
estimate_parasitics -placement
