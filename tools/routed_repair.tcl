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

# Hold in shift mode on the routed design, under the shift constraints, with
# the functional ones read again after it
# The port budgets count from the built tree's mean arrival only where the
# constraints are told that the tree stands.
if { [info exists ::env(FLOW_SHIFT_SDC_FILE)] && $::env(FLOW_SHIFT_SDC_FILE) ne "" } {
  set ::clock_tree_built 1
  source $::env(FLOW_SHIFT_SDC_FILE)
  set_propagated_clock [all_clocks]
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
