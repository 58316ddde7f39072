# laypnr hook before the top's final report (PRE_FINAL_REPORT_TCL)
# 1. The supply mesh's layer resistance (flow/otb_top/final_rc.tcl).
# 2. Port ECO (flow/otb_top/port_early.tcl) on a full extraction of the
#    routed wires: its edits are placed and routed by follow_edits, whose
#    session the first call opens before the edits and
#    global_route -end_incremental closes. The router's report is written
#    again, so that the routed check reads the last route.
source $::env(FLOW_SCRIPTS)/otb_top/final_rc.tcl
set rules [expr { [info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PLATFORM_DIR)/rcx_patterns.rules" }]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $rules -exact -for_timing
follow_edits
source $::env(FLOW_SCRIPTS)/otb_top/port_early.tcl
set moves [port_early $::env(PORT_ECO_EARLY) $::env(PORT_ECO_REACH)]
if { [llength $moves] > 0 } {
  set eco [follow_edits -detailed -route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt] \
             -extract_args [list -ext_model_file $rules -exact]]
  utl::info FLW 988 "Port ECO routed: $eco"
  set registers [port_registers]
  set values [lmap pin [dict values $registers] { get_property $pin arrival_max_rise }]
  set mean [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
  foreach move $moves {
    set name [lindex $move 0]
    utl::info FLW 989 [format "Port ECO: %s now %+.1f ps from the mean of %.1f ps." $name \
      [expr { [get_property [dict get $registers $name] arrival_max_rise] - $mean }] $mean]
  }
}
global_route -end_incremental
