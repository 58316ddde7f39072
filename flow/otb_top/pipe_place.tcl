# Pipelines held along the strip: the core reset and the slices' free flags

# The core reset enters at the west edge and reaches slices up to 1,500 um
# away through two synchronizer stages, three trunk stages and three stages
# on each slice's branch. Left to the placer, a branch's stages gathered at
# its slice and the hop from the trunk ran 800 to 1,100 um. Here the trunk
# stages are spread from the synchronizer to the middle of the strip and each
# branch's stages from there to its slice's rst_n pin, in the north band, and
# held in place.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# A free site in the row nearest y, starting at x and stepping east
proc hold_at { block inst x y } {
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set best ""
  foreach row [$block getRows] {
    set row_y [[$row getBBox] yMin]
    if { $best == "" || abs($row_y - $y) < abs([[$best getBBox] yMin] - $y) } {
      set best $row
    }
  }
  set row_box [$best getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr { [$row_box xMin] + (($x - [$row_box xMin]) / $site_width) * $site_width }]
  set y [$row_box yMin]
  for { set tries 0 } { $tries < 200 } { incr tries } {
    set clash 0
    foreach other $::pipe_fixed {
      set box [$other getBBox]
      if { [$box xMin] < $x + $width && [$box xMax] > $x && [$box yMin] < $y + [[$inst getMaster] getHeight] && [$box yMax] > $y } {
        set clash 1
        break
      }
    }
    if { !$clash } {
      break
    }
    set x [expr { $x + $site_width }]
  }
  $inst setOrient [$best getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend ::pipe_fixed $inst
}

# Flops by their register bit's name, without escapes and without the
# synthesized suffix from the $ on, read once
set ::pipe_flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set dollar [string first "\$" $name]
  if { $dollar > 0 } {
    dict lappend ::pipe_flops [string range $name 0 [expr { $dollar - 1 }]] $inst
  }
}

proc find_flop { name } {
  set found [expr { [dict exists $::pipe_flops $name] ? [dict get $::pipe_flops $name] : {} }]
  if { [llength $found] != 1 } {
    utl::error FLW 940 "[llength $found] flops named $name"
  }
  return [lindex $found 0]
}

set ::pipe_fixed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && ![[$inst getMaster] isBlock] } {
    lappend ::pipe_fixed $inst
  }
}

set band_y [expr { [$core yMax] - round(6.0 * $dbu) }]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]

# trunk
set start [centre [[find_flop u_core_rst_sync.rst_sync_n] getBBox]]
for { set stage 0 } { $stage < 3 } { incr stage } {
  set share [expr { ($stage + 1) / 3.0 }]
  set x [expr { round([lindex $start 0] + $share * ($middle_x - [lindex $start 0])) }]
  hold_at $block [find_flop "core_rst_trunk_q\[$stage\]"] $x $band_y
}

# branches of the slices
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp $::env(TOP_SLICE_PATTERN) [$inst getName] -> index] } {
    continue
  }
  set pin [centre [[$inst findITerm rst_n] getBBox]]
  for { set stage 0 } { $stage < 3 } { incr stage } {
    set share [expr { ($stage + 1) / 4.0 }]
    set x [expr { round($middle_x + $share * ([lindex $pin 0] - $middle_x)) }]
    hold_at $block [find_flop "g_rst_branch\[$index\].branch_q\[$stage\]"] $x $band_y
  }
}

# free flags of the slices back to dispatch
# Each slice's ld_free passes one register a slice pitch on its way to the
# middle of the strip. They are spread from the slice's pin to the middle.
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] || ![regexp $::env(TOP_SLICE_PATTERN) [$inst getName] -> index] } {
    continue
  }
  set pin [centre [[$inst findITerm ld_free] getBBox]]
  set stages 0
  while { [dict exists $::pipe_flops "u_dist.g_slice\[$index\].free_q\[$stages\]"] } {
    incr stages
  }
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set share [expr { ($stage + 1) / double($stages + 1) }]
    set x [expr { round([lindex $pin 0] + $share * ($middle_x - [lindex $pin 0])) }]
    hold_at $block [find_flop "u_dist.g_slice\[$index\].free_q\[$stage\]"] $x [expr { $band_y - round(2.0 * $dbu) }]
  }
}
