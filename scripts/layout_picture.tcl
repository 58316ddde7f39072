# Layout picture of a saved stage (DEF) as a PNG

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# PICTURE_SHARE, where set, keeps the middle share of a long die's width.
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
set margin [expr { 0.02 * $height }]
set area [list -$margin -$margin [expr { $width + $margin }] [expr { $height + $margin }]]
if { [info exists ::env(PICTURE_SHARE)] } {
  set keep [expr { $width * $::env(PICTURE_SHARE) }]
  set area [list [expr { ($width - $keep) / 2 }] -$margin [expr { ($width + $keep) / 2 }] [expr { $height + $margin }]]
  set width $keep
}
set resolution [expr { $width / 2000.0 }]

save_image -area $area -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Misc/Scale bar} true} $::env(PNG)
