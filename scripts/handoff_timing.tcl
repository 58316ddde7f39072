# Port slacks of a level at one corner (CORNERS) under one set of port
# constraints, written to TIMING_OUT as port, direction, setup and hold slack
# (ps). TIMING_VIEW: model (the Liberty view alone), derated (the same with
# the constraints' 5% cell derate, as the level above sets it) or routed.

set timing_corner $::env(CORNERS)
set view $::env(TIMING_VIEW)
set design $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/load.tcl

if { $view == "model" || $view == "derated" } {
  read_liberty $::env(HANDOFF_LEVEL_DIR)/${design}_$timing_corner.lib

  # wrapper with the netlist's ports around the one model instance
  set netlist [open $::env(HANDOFF_LEVEL_DIR)/$design.v]
  set names {}
  set declarations {}
  set connections {}
  while { [gets $netlist line] >= 0 } {
    if { [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s*)?(\S+);} $line -> direction range name] } {
      lappend names $name
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    } elseif { [regexp {^\s*wire\s} $line] } {
      break
    }
  }
  close $netlist
  set wrapper $::env(TIMING_OUT).wrapper.v
  set file [open $wrapper w]
  puts $file "module ${design}_model ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $design u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${design}_model

  # clocks of the level's functional constraints view
  set constraints [open $::env(HANDOFF_LEVEL_DIR)/${design}_func.sdc]
  foreach line [split [read $constraints] "\n"] {
    if { [string match "create_clock *" $line] } {
      eval $line
    }
  }
  close $constraints
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # The model's clock tree arcs give the latency inside the block.
  set_propagated_clock [all_clocks]
  if { $view == "derated" } {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
  }
} else {
  # as the views are written: the functional constraints without their
  # port drive and port delays, on the propagated tree and extracted wires
  foreach command { set_driving_cell set_input_delay set_output_delay } {
    rename $command ${command}_of_constraints
    proc $command { args } {}
  }
  set ::clock_tree_built 1
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_sdc $::env(TIMING_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/6_final.spef
  foreach command { set_driving_cell set_input_delay set_output_delay } {
    rename $command {}
    rename ${command}_of_constraints $command
  }
  set_clock_latency -source 0 [all_clocks]
}

# port constraints, the same in both views
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_drive 0 [all_inputs]
set_load 5 [all_outputs]
set apb_inputs [get_ports -quiet {apb_*} -filter "direction == input"]
set apb_outputs [get_ports -quiet {apb_*} -filter "direction == output"]
set core_inputs [get_ports [lmap port [all_inputs -no_clocks] { if { [string match apb_* [get_name $port]] } continue; get_name $port }]]
set core_outputs [get_ports [lmap port [all_outputs] { if { [string match apb_* [get_name $port]] } continue; get_name $port }]]
foreach {clock inputs outputs} [list core_clk $core_inputs $core_outputs apb_clk $apb_inputs $apb_outputs] {
  if { [llength [get_clocks -quiet $clock]] == 0 } {
    continue
  }
  if { [llength $inputs] } {
    set_input_delay 0 -clock $clock $inputs
  }
  if { [llength $outputs] } {
    set_output_delay 0 -clock $clock $outputs
  }
}

set file [open $::env(TIMING_OUT) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $file "[get_name $port] [get_property $port direction] $setup $hold"
}
close $file
puts "port slacks of the $view view at $timing_corner in $::env(TIMING_OUT)"
