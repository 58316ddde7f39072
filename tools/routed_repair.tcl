# laypnr's repair on the routed design, the hook after detailed routing
# Extracted wires read up to 40 ps worse than global routing's estimate on
# the slice, so setup, hold and slew are repaired once more on them. Each
# round routes its changes, extracts again and is undone if it lost; the
# router's report is written again, so that the routed check reads the last
# route.
source $::env(FLOW_SCRIPTS)/vt_limit.tcl
set rules [expr { [info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules" }]
# Slew is repaired with the placement's margin: sign-off read repair
# buffers on long nets 23% over the limit where the routed repair saw none.
set design_args [expr { [info exists ::env(SLEW_MARGIN)] ? [list -slew_margin $::env(SLEW_MARGIN)] : {} }]
repair_routed_timing -all_gains -rounds $::env(ROUTED_REPAIR_ROUNDS) -hold_margin $::env(ROUTED_REPAIR_HOLD_MARGIN) \
  -design_args $design_args -extract_args [list -ext_model_file $rules] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]

# Threshold ECO (flow/vt_eco.tcl) on a full extraction of the routed wires:
# the repair's last rounds extract selectively.
extract_parasitics -ext_model_file $rules -exact -for_timing
source $::env(FLOW_SCRIPTS)/vt_eco.tcl

# Slew ECO (flow/routed_eco.tcl): its edits are placed and routed by
# follow_edits, whose session the first call opens before the edits and
# global_route -end_incremental closes. A split clock leaf clocks its flops
# a few ps earlier, so hold is repaired once more where the edits took it
# under the margin (route-6's slice: +8.6 to -2.4 ps, on scan inputs of the
# split leaf's flops).
if { [info exists ::env(ROUTED_ECO_CLOCK_SLEW)] } {
  follow_edits
  source $::env(FLOW_SCRIPTS)/routed_eco.tcl
  set eco [follow_edits -detailed -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt] \
             -extract_args [list -ext_model_file $rules -exact]]
  global_route -end_incremental
  utl::info FLW 987 "Slew ECO routed: $eco"
  if { [dict get $eco violations] > 0 || [dict get $eco hold] < $::env(ROUTED_REPAIR_HOLD_MARGIN) } {
    repair_routed_timing -rounds 1 -skip_design -hold_margin $::env(ROUTED_REPAIR_HOLD_MARGIN) \
      -extract_args [list -ext_model_file $rules] \
      -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
  }
}

# Hold in shift mode on the routed design, under the shift constraints, with
# the functional ones read again after it
# The port budgets count from the built tree's mean arrival only where the
# constraints are told that the tree stands.
if { [info exists ::env(FLOW_SHIFT_SDC_FILE)] && $::env(FLOW_SHIFT_SDC_FILE) ne "" } {
  set ::clock_tree_built 1
  source $::env(FLOW_SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
  # The inputs' hold budget counts from a reference register that this
  # session, with both corners loaded, chooses nearest the mean arrival over
  # both; sign-off, one corner at a time, chooses the one nearest the fast
  # corner's mean. On the top of route-6 that took an APB input's hold in
  # shift from +11.2 ps here to -4.1 ps at sign-off, so the minimum delay of
  # the inputs in SHIFT_INPUT_HOLD_PORTS is lowered by SHIFT_INPUT_HOLD_MARGIN
  # ps for this round. The round cannot see functional setup: given to every
  # input, the margin put hold buffers on the chain inputs, whose functional
  # budget is 300 ps, and took setup to -202 ps (run t9a).
  if { [info exists ::env(SHIFT_INPUT_HOLD_MARGIN)] } {
    set_input_delay {*}[port_clock scan_clk] -min [expr { -$::env(SHIFT_INPUT_HOLD_MARGIN) }] \
      [get_ports -filter "direction == input" $::env(SHIFT_INPUT_HOLD_PORTS)]
  }
  repair_routed_timing -rounds 1 -skip_design -hold_margin $::env(ROUTED_REPAIR_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}

# Slew on the scan enable's tree, with the port free of its case analysis
# (flow/place_repair.tcl), in one more round. Its paths stay untimed: the
# enable is static in every mode that the constraints time.
if { [llength [get_ports -quiet scan_en]] > 0 } {
  set ::clock_tree_built 1
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  repair_routed_timing -rounds 1 -skip_hold -design_args $design_args \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt]
  source $::env(FLOW_SDC_FILE)
  set_propagated_clock [all_clocks]
}
