# Scan flops and area budget of the outline

source $::env(FLOW_SCRIPTS)/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } else {
    set cell_area [expr { $cell_area + $area }]
  }
}

set free_area [expr { $core_area - $macro_area }]
set utilization [expr { 100.0 * $cell_area / $free_area }]
puts [format "Floorplan: core %.0f um2, macros %.0f um2, cells %.0f um2, %.1f%% of the free area (target %s%%)" \
  $core_area $macro_area $cell_area $utilization $::env(UTILIZATION_TARGET)]
