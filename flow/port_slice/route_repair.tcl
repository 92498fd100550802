source flow/common.tcl
set build $::env(SLICE_BUILD)
set reports $build/reports

read_views {slow fast}
read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers

# timing on the extracted wires
# the loads of the constraints need the wires read once more, as in the finish
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/route.spef
read_spef $build/route.spef
read_sdc $::env(SLICE_SDC)
read_spef $build/route.spef
report_checks -path_delay max -group_path_count 20 -corner slow -format full_clock_expanded > $reports/route_setup.txt
report_checks -path_delay min -group_path_count 20 -corner fast -format full_clock_expanded > $reports/route_hold.txt
puts [format "routed: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# hold cells on the receive inputs
# hold repair pads the receive inputs with chains of BUFx2 and BUFx4, and BUFx4 is about 10 ps slower than
# BUFx2 at SS for 4 to 5 ps more at FF. Some of these paths keep only a few ps between hold at FF and setup
# at SS, and the detailed route can leave either end short. A hold cell is swapped for the other size, one
# at a time, on a path within the setup margin (BUFx4 to BUFx2) or the hold margin (BUFx2 to BUFx4), and is
# kept only where the path then keeps the other margin. The hold margin allows for sign-off, which read the
# base slice's worst hold 1.2 ps below the router's final report.
set setup_margin 3.5
set setup_keep 3.0
set hold_margin 2.0
set slow_cell BUFx4_ASAP7_75t_R
set fast_cell BUFx2_ASAP7_75t_R

proc endpoint_slack {pin kind corner} {
  set path [lindex [find_timing_paths -to $pin -path_delay $kind -corner $corner] 0]
  get_property $path slack
}

# swap the hold cells of one path from one size to the other while the path misses its own margin
proc trade_hold_cells {path from to own_kind own_corner own_margin other_kind other_corner other_margin} {
  set end [get_property $path endpoint]
  set changed {}
  foreach point [get_property $path points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {$inst eq "" || ![string match hold* [get_full_name $inst]] || [get_property $inst ref_name] ne $from} {
      continue
    }
    if {[endpoint_slack $end $own_kind $own_corner] >= $own_margin} {
      break
    }
    replace_cell $inst $to
    if {[endpoint_slack $end $other_kind $other_corner] < $other_margin} {
      replace_cell $inst $from
    } else {
      lappend changed [get_full_name $inst]
    }
  }
  return $changed
}

set block [ord::get_db_block]
global_route -start_incremental
set swapped {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -slack_max $setup_margin] {
  lappend swapped {*}[trade_hold_cells $path $slow_cell $fast_cell max slow $setup_margin min fast $hold_margin]
}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 2000 -slack_max $hold_margin] {
  lappend swapped {*}[trade_hold_cells $path $fast_cell $slow_cell min fast $hold_margin max slow $setup_keep]
}
set swapped [lsort -unique $swapped]
puts "hold cells swapped: [llength $swapped]"
puts [format "swapped: setup %.2f ps, hold %.2f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# legalise the swapped cells alone, and route their nets again
if {[llength $swapped]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $swapped [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach name $swapped {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/route_repair.odb
