# LEF and the Liberty view of the one corner in CORNERS for the level above

# The level's own constraints are read (ABSTRACT_SDC, else the flow's copy
# that sources them), not the flow's written copy, which names the slow
# corner's library in its driving cells. Their driving cell is skipped here:
# the timing model would count it into every arc, and the top adds its own
# drive.
# A routed source is timed on its propagated tree and extracted wires.
source $::env(SCRIPTS_DIR)/load.tcl
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
set routed [file exists $spef]
set sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
if { [env_var_exists_and_non_empty ABSTRACT_SDC] } {
  set sdc $::env(ABSTRACT_SDC)
}
rename set_driving_cell set_driving_cell_of_constraints
proc set_driving_cell { args } {}
if { $routed } {
  set ::clock_tree_built 1
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $spef
} else {
  estimate_parasitics -placement
}

rename set_driving_cell {}
rename set_driving_cell_of_constraints set_driving_cell

# With no drive at the ports the arcs count from the clock pin itself.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $corner == [lindex $::env(ABSTRACT_CORNERS) 0] } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
