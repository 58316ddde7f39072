# Clock arrivals of a placed or routed top: slice clock pins, port registers
# and the chain crossings between slices. With the slow and fast corners
# loaded, "late" is the slow corner's latest arrival and "early" the fast
# corner's earliest.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_ODB) $::env(CLOCK_SDC)
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival { pin side } {
  return [get_property $pin arrival_${side}_rise]
}

# slice clock pins
set slices {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] == "otb_slice" } {
    lappend slices [get_full_name $cell]
  }
}
# west to east by their number
set slices [lsort -command { apply {{a b} {
  regexp {u_slice_([0-9]+)} $a -> x
  regexp {u_slice_([0-9]+)} $b -> y
  expr { $x - $y }
}} } $slices]
if { [llength $slices] == 0 } {
  puts "CLOCK FAIL no slice"
  exit 1
}
set late_pins {}
foreach slice $slices {
  set pin [get_pins $slice/clk]
  set early [arrival $pin min]
  set late [arrival $pin max]
  lappend late_pins $late
  puts [format "CLOCK slice %s clk early %.1f late %.1f ps" $slice $early $late]
}
puts [format "CLOCK slice pins spread %.1f ps" [expr { [tcl::mathfunc::max {*}$late_pins] - [tcl::mathfunc::min {*}$late_pins] }]]

# port registers (flow/port_registers.tcl), the set that sign-off's clocks
# check and the top's port balance hold near their mean
source $::env(FLOW_SCRIPTS)/port_registers.tcl
set port_regs [port_registers]
set late_times {}
set early_times {}
dict for {name clk} $port_regs {
  lappend late_times [arrival $clk max]
  lappend early_times [arrival $clk min]
}
if { [llength $late_times] == 0 } {
  puts "CLOCK FAIL no port register"
  exit 1
}
set names [dict keys $port_regs]
foreach side {late early} {
  set times [set ${side}_times]
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  set first [lsearch -exact -real $times [tcl::mathfunc::min {*}$times]]
  set last [lsearch -exact -real $times [tcl::mathfunc::max {*}$times]]
  puts [format "CLOCK port registers %d, %s arrival %.1f to %.1f ps, mean %.1f ps (earliest %s %+.1f ps, latest %s %+.1f ps)" \
    [llength $times] $side [lindex $times $first] [lindex $times $last] $mean \
    [lindex $names $first] [expr { [lindex $times $first] - $mean }] \
    [lindex $names $last] [expr { [lindex $times $last] - $mean }]]
}

# chain crossings
for { set index 0 } { $index < [llength $slices] } { incr index } {
  set from [lindex $slices $index]
  set through [get_pins -quiet $from/dn_*]
  if { [llength $through] == 0 } {
    continue
  }
  set to [expr { $index + 1 < [llength $slices] ? [lindex $slices [expr { $index + 1 }]] : "merge" }]
  set setup [lindex [find_timing_paths -through $through -path_delay max] 0]
  set hold [lindex [find_timing_paths -through $through -path_delay min] 0]
  if { $setup eq "" || $hold eq "" } {
    puts "CLOCK crossing $from -> $to has no timed path"
    continue
  }
  puts [format "CLOCK crossing %s -> %s setup %.1f ps hold %.1f ps" $from $to \
    [sta::time_sta_ui [$setup slack]] [sta::time_sta_ui [$hold slack]]]
}
set centre [lindex $slices [expr { [llength $slices] / 2 - 1 }]]
report_checks -through [get_pins $centre/dn_*] -path_delay max -format full_clock_expanded
report_checks -through [get_pins $centre/dn_*] -path_delay min -format full_clock_expanded
