# The routed top with every slice copy from its own netlist and extracted
# wires, in one mode at one corner (FLAT_MODE, FLAT_CORNER: slow or fast),
# under the top's constraints (FLAT_SDC)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set platform $::env(PLATFORM_DIR)
set top_results $::env(TOP_RESULTS)
set slice_results $::env(SLICE_RESULTS)

if { $corner == "slow" } {
  set libs [concat $::env(WC_NLDM_LIB_FILES)]
} else {
  set libs [concat $::env(BC_NLDM_LIB_FILES)]
}
foreach lib $libs {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_64x256.lib

read_verilog $slice_results/6_final.v
read_verilog $top_results/6_final.v
link_design otb_top

read_spef $top_results/6_final.spef
set slices 0
foreach cell [get_cells -hierarchical *] {
  if { [get_property $cell ref_name] == "otb_slice" } {
    read_spef -path [get_full_name $cell] $slice_results/6_final.spef
    incr slices
  }
}
puts "flat timing: mode $mode, corner $corner, $slices slices"

# Port budgets
# The top's constraints count its port budgets from the mean clock arrival
# of its own registers. Read flat, that mean would take in every slice
# register too, so the constraints are first read with ideal clocks, the
# top register nearest the mean of the top's registers is found for each
# clock, and the constraints are read again with that register as the
# reference.
set ::clock_tree_built 0
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if { [string first "/" [get_full_name [$pin instance]]] >= 0 } {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { $early == "" || $late == "" || $early == "INF" || $late == "INF" } {
      continue
    }
    lappend arrivals [list [get_full_name $pin] [expr { ($early + $late) / 2.0 }]]
  }
  if { [llength $arrivals] == 0 } {
    puts "FLAT FAIL no top register on $name"
    exit 1
  }
  set mean [expr { [tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 1 }]] / [llength $arrivals] }]
  set nearest [lindex [lsort -real -index 0 [lmap item $arrivals { list [expr { abs([lindex $item 1] - $mean) }] [lindex $item 0] }]] 0 1]
  set ::port_reference_pin($name) $nearest
  puts [format "flat timing: %s ports from %s, mean of %d top registers %.1f" $name $nearest [llength $arrivals] $mean]
}
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
# Inside the slices the functional modes time no scan shift: the slice's own
# constraints hold its scan enable low, which flat timing does at the port.
if { $mode != "shift" } {
  set_case_analysis 0 [get_ports scan_en]
  # The top bounds its scan paths by the shift period up to the slices' scan
  # inputs; flat, the same paths end at the first flop inside each slice.
  set_max_delay -ignore_clock_latency $::scan_period -to [get_pins -hierarchical -quiet */SI]
}

