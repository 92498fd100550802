source flow/rockwood/views.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [list $slice_views/port_slice.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# wire demand of the placed top against the routing tracks (RUDY), drawn as a congestion map; the
# trial global route gives the overflow, since drawing its own route here takes far longer
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

save_image -resolution 0.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option [list {Heat Maps/Estimated Congestion (RUDY)} true] \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE_OUT)
