# Flat timing of the top with every slice copy from its own netlist and
# extracted wires, in one mode at one corner, one session a corner. Fails on
# a negative setup or hold slack.
source [file join [file dirname [info script]] flat_load.tcl]

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
puts [format "FLAT %s %s setup %.1f ps hold %.1f ps" $mode $corner $setup $hold]
if { $slices == 0 } {
  puts "FLAT FAIL no slice was read"
  exit 1
}
if { $setup < 0 || $hold < 0 } {
  puts "FLAT FAIL negative slack"
  exit 1
}
puts "FLAT PASS"
