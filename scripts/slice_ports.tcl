# Slack of the paths through the slice ports of the routed top, in one mode
# at one corner: with the slice's timing views (PORTS_LEVEL=top, CORNERS) or
# flat with every slice copy (PORTS_LEVEL=flat, FLAT_CORNER)
set level $::env(PORTS_LEVEL)
set mode $::env(PORTS_MODE)

if { $level == "flat" } {
  source [file join [file dirname [info script]] flat_load.tcl]
  set corners [list $::env(FLAT_CORNER)]
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  source $::env(PORTS_SDC)
  set_propagated_clock [all_clocks]
  set corners $::env(CORNERS)
}

set slice_cells {}
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell ref_name] == "otb_slice" } {
    lappend slice_cells [get_full_name $cell]
  }
}
puts "slice ports: level $level, mode $mode, corners $corners, [llength $slice_cells] slices"

# Port groups: name, ports, direction, budget in func and mbist. test_mode
# and scan_en are held by case analysis in every mode, so no path is timed
# through them.
set groups {
  load_in    {rst_n ld_valid ld_last ld_data* ld_level* up_start}          in  370
  bist_in    {bist_en bist_clear bist_addr* bist_we bist_re bist_data}     in  370
  status_out {ld_free idle}                                                out 370
  fail_out   {bist_fail*}                                                  out 370
  up_data    {up_part_valid up_part_data* up_part_last up_node_valid up_node_data* up_node_last} in 190
  up_ready   {up_part_ready up_node_ready}                                 out 550
  dn_data    {dn_part_valid dn_part_data* dn_part_last dn_node_valid dn_node_data* dn_node_last} out 550
  dn_ready   {dn_part_ready dn_node_ready}                                 in  190
  scan_in    {scan_in*}                                                    in  296.28
  scan_out   {scan_out*}                                                   out 296.28
}
set period [expr { $mode == "shift" ? $::scan_period : $::core_period }]
set clock_name [expr { $mode == "shift" ? "scan_clk" : "core_clk" }]
set setup_uncertainty 22.0
set hold_uncertainty 8.0

proc group_pins { patterns } {
  set pins {}
  foreach cell $::slice_cells {
    foreach pattern $patterns {
      set pins [concat $pins [get_pins -quiet $cell/$pattern]]
    }
  }
  return $pins
}

proc value { number } {
  if { $number == "" || [string is double -strict $number] == 0 || abs($number) > 1e6 } {
    return ""
  }
  return $number
}

# Worst slack of the paths through a group's pins, and the pin it is at
proc worst_slack { pins side } {
  set worst ""
  set where ""
  foreach pin $pins {
    set slack [value [get_property $pin slack_$side]]
    if { $slack != "" && ($worst == "" || $slack < $worst) } {
      set worst $slack
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

proc pin_extreme { pin side } {
  set values {}
  foreach edge {rise fall} {
    set number [value [get_property $pin arrival_${side}_$edge]]
    if { $number != "" } {
      lappend values $number
    }
  }
  if { [llength $values] == 0 } {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

# Clock arrival at the registers, by the top's own core and APB registers,
# each slice's and the SRAMs. Flat only: with the timing views the registers lie inside the views.
if { $level == "flat" } {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if { [string match "fakeram*" [get_property [$pin instance] ref_name]] } {
      set owner sram
    } elseif { [set cut [string first "/" $name]] < [string last "/" $name] } {
      set owner [string range $name 0 [expr { $cut - 1 }]]
    } elseif { [string match "u_apb.*" $name] || [string match "u_apb_rst_sync.*" $name] } {
      set owner apb
    } else {
      set owner top
    }
    set min [value [get_property $pin arrival_min_rise]]
    set max [value [get_property $pin arrival_max_rise]]
    if { $min != "" && $max != "" } {
      dict lappend arrivals $owner [list $min $max]
    }
  }

  proc summary { pairs } {
    set early [lmap pair $pairs { lindex $pair 0 }]
    set late [lmap pair $pairs { lindex $pair 1 }]
    set count [llength $pairs]
    return [list $count [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
      [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
      [expr { [tcl::mathop::+ {*}$early] / $count }] [expr { [tcl::mathop::+ {*}$late] / $count }]]
  }

  set slice_pairs {}
  foreach cell $slice_cells {
    set slice_pairs [concat $slice_pairs [dict get $arrivals $cell]]
    lassign [summary [dict get $arrivals $cell]] count - - - - mean_early mean_late
    set reference($cell) [list $mean_early $mean_late]
    puts [format "REFERENCE %s %s %s %d registers, mean early %.1f late %.1f ps" $mode [lindex $corners 0] $cell \
      $count $mean_early $mean_late]
  }
  foreach {owner pairs} [list top [dict get $arrivals top] apb [dict get $arrivals apb] slices $slice_pairs \
      sram [dict get $arrivals sram]] {
    puts [format "INSERTION %s %s %s %d registers, early %.1f to %.1f, late %.1f to %.1f, mean early %.1f late %.1f ps" \
      $mode [lindex $corners 0] $owner {*}[summary $pairs]]
  }
}

foreach corner $corners {
  foreach {group patterns direction budget} $groups {
    if { $mode == "shift" } {
      set budget [expr { 0.4 * $::scan_period }]
    }
    set pins [group_pins $patterns]
    lassign [worst_slack $pins max] setup setup_end
    lassign [worst_slack $pins min] hold hold_end
    set line [format "PORTS %s %s %s %s %d pins setup %s hold %s" $level $mode $corner $group [llength $pins] \
      [expr { $setup == "" ? "none" : [format %.1f $setup] }] [expr { $hold == "" ? "none" : [format %.1f $hold] }]]

    # The part outside the slice against the slice's budget: an input
    # arrives at most the budget after the slice registers' mean clock
    # arrival and no earlier than that mean, and an output has the period
    # less uncertainty and budget after the mean, and is held past it.
    if { $level == "flat" } {
      set budget_setup {}
      set budget_hold {}
      foreach pin $pins {
        set cell [string range [get_full_name $pin] 0 [expr { [string last "/" [get_full_name $pin]] - 1 }]]
        lassign $reference($cell) ref_early ref_late
        set arrival_max [pin_extreme $pin max]
        set arrival_min [pin_extreme $pin min]
        if { $direction == "in" } {
          if { $arrival_max != "" } {
            lappend budget_setup [expr { $ref_late + $budget - $arrival_max }]
          }
          if { $arrival_min != "" } {
            lappend budget_hold [expr { $arrival_min - $ref_early }]
          }
        } else {
          set slack_max [value [get_property $pin slack_max]]
          set slack_min [value [get_property $pin slack_min]]
          if { $arrival_max != "" && $slack_max != "" } {
            set required [expr { $arrival_max + $slack_max }]
            lappend budget_setup [expr { $required - ($period + $ref_early - $setup_uncertainty - $budget) }]
          }
          if { $arrival_min != "" && $slack_min != "" } {
            set required [expr { $arrival_min - $slack_min }]
            lappend budget_hold [expr { $ref_late + $hold_uncertainty - $required }]
          }
        }
      }
      foreach side {setup hold} {
        set values [set budget_$side]
        append line [expr { [llength $values] ? [format " budget_%s %.1f" $side [tcl::mathfunc::min {*}$values]] : " budget_$side none" }]
      }
    }
    puts $line
    if { $setup_end != "" } {
      puts "  worst setup at $setup_end, worst hold at $hold_end"
    }
  }
}
