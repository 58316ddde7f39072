# Slices in one row, west half R0 and east half MY

set block [ord::get_db_block]

set slices [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    continue
  }
  if { [$master getName] != "otb_slice"
       || ![regexp -- $::env(TOP_SLICE_PATTERN) [$inst getName] -> index] } {
    utl::error FLW 950 "Unexpected block [$inst getName] ([$master getName])"
  }
  dict set slices $index $inst
}

set count [dict size $slices]
if { $count < 4 || $count > 8 } {
  utl::error FLW 951 "$count slices, the block is built with 4 to 8"
}
# The merge chain of each half flows to the centre, so the east half is
# mirrored and every chain port meets its neighbour's across one channel.
set west [expr { ($count + 1) / 2 }]

for { set index 0 } { $index < $count } { incr index } {
  if { ![dict exists $slices $index] } {
    utl::error FLW 952 "No slice $index among [dict keys $slices]"
  }
  set inst [dict get $slices $index]
  set x [expr { $::env(TOP_SLICE_X) + $index * $::env(TOP_SLICE_PITCH) }]
  set orient [expr { $index < $west ? "R0" : "MY" }]
  place_macro -macro_name [$inst getName] -location [list $x $::env(TOP_SLICE_Y)] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
puts "Slices: $count placed, $west of them R0"

