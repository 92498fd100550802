source flow/rockwood/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $slice_views/port_slice.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, slices and pins, without the supply mesh that would hide them
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
save_image -resolution $resolution \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_OUT)
