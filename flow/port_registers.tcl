# Registers at the ports: every register on a path from a functional input
# or to a functional output, through any logic. The specification holds
# their clock arrivals within 5% of the period of their mean at every
# corner. Clock, reset, APB (timed on pclk) and scan ports are left out.
# Returns a dict: register name in the database -> its clock pin in the
# timer.
proc port_registers { } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![regexp {^(clk|pclk|rst_n|presetn|scan_|test_mode|apb_)} [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![regexp {^(scan_|apb_)} [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set registers [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    foreach pin [get_pins -of_objects $cell] {
      if { [get_property $pin lib_pin_name] eq "CLK" } {
        dict set registers [[sta::sta_to_db_inst $cell] getName] $pin
      }
    }
  }
  return $registers
}
