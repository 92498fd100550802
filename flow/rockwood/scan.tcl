source flow/rockwood/views.tcl

read_top_views slow
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# each flop takes its scan twin under the same name, nets, place and placement group; SI stays open
# until the chains are stitched, and the first stages of the synchronizers stay plain, so that no chain can end on one
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match *stage1_q* $name]} {
    incr kept
    continue
  }
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $twin
  }
  incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer first stages left plain"

# scan enable tree
# The enable runs about 600 um from the west edge to the far slices, with 20% of the period outside and
# the slice's own share inside. A buffer at the pin drives a trunk of repeaters along the middle of the
# spine, one every 139 um, and each slice pin has a driver of its own where the trunk passes its column.
# The trunk's cells are fixed and kept from repair, so that no slice hangs behind the branches of the
# top's own flops, which the placer and the repairs buffer for their load. The register-clock flops have
# a branch of their own, since their bound of one core period counts the core tree's latency at launch.
set dbu [[$db getTech] getDbUnitsPerMicron]

proc occupied {left right bottom top} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < $right && $left < [$box xMax] && [$box yMin] < $top && $bottom < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# a fixed cell in the row at {x y} um, on the site grid and east of anything already there
proc place_fixed {name cell x y} {
  set master [$::db findMaster $cell]
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] <= $y && $y < [$box yMax] && [$box xMin] <= $x && $x < [$box xMax]} {
      break
    }
  }
  set site [[$row getSite] getWidth]
  set left [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  while {[occupied $left [expr {$left + [$master getWidth]}] [$box yMin] [$box yMax]]} {
    incr left $site
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient [$row getOrient]
  $inst setLocation $left [$box yMin]
  $inst setPlacementStatus FIRM
  return $inst
}

proc drive {inst net_name loads} {
  set net [odb::dbNet_create $::block $net_name]
  [$inst findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return $net
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {$net eq "NULL" ? "" : [[lindex [$net getBTerms] 0] getName]}
}

# loads by kind: the register-clock flops and the core flops
set core_loads {}
set register_loads {}
foreach iterm [$scan_enable getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[clock_port $inst] eq "reg_clk"} {
    lappend register_loads $iterm
  } else {
    lappend core_loads $iterm
  }
}

# trunk stations: the pin, then every quarter of the way to the east column, which the last trunk net reaches
set port_box [[$block findBTerm scan_en] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
set pin_box [[[$db findMaster port_slice] findMTerm scan_en] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set trunk_y [expr {([[[$block findInst u_slice_0] getBBox] yMax] + [[[$block findInst u_slice_3] getBBox] yMin]) / 2.0 / $dbu}]
set column_x {}
foreach port {0 1 2} {
  lappend column_x [expr {[[[$block findInst u_slice_$port] getBBox] xMin] / double($dbu) + $pin_x}]
}
set repeater BUFx12f_ASAP7_75t_SL
set far [lindex $column_x 2]
set stations [list [place_fixed scan_en_repeater_0 $repeater 0.6 $port_y]]
for {set stage 1} {$stage < 4} {incr stage} {
  lappend stations [place_fixed scan_en_repeater_$stage $repeater [expr {$far * $stage / 4.0}] $trunk_y]
}
[[lindex $stations 0] findITerm A] connect $scan_enable

# slice drivers, one a pin, so that the edge at the pin stays sharp
set taps {}
set fixed_nets {}
for {set stage 1} {$stage <= 4} {incr stage} {
  set loads {}
  if {$stage < 4} {
    lappend loads [[lindex $stations $stage] findITerm A]
  }
  set west [expr {$far * ($stage - 1) / 4.0}]
  set east [expr {$far * $stage / 4.0}]
  for {set port 0} {$port < 6} {incr port} {
    set x [lindex $column_x [expr {$port % 3}]]
    if {$west < $x && $x <= $east + 0.001} {
      set tap [place_fixed scan_en_tap_$port $repeater $x [expr {$trunk_y + ($port < 3 ? -1.0 : 1.0)}]]
      lappend loads [$tap findITerm A]
      lappend taps $tap
      set pin [[$block findInst u_slice_$port] findITerm scan_en]
      lappend fixed_nets [drive $tap scan_en_slice_$port [list $pin]]
    }
  }
  lappend fixed_nets [drive [lindex $stations [expr {$stage - 1}]] scan_en_trunk_$stage $loads]
}

# branches of the top's flops, beside the pin
# The register-clock branch takes the pin itself. Its paths from scan_en are bounded to one core period
# without the capture clock's latency, while the budget counts from the core clock's mean arrival, so
# they keep no stage that they can spare.
set trunk_net [[[lindex $stations 0] findITerm Y] getNet]
foreach name {core register} {
  set buffer [place_fixed scan_en_${name}_driver BUFx12f_ASAP7_75t_SL 0.6 [expr {$port_y + ($name eq "core" ? 0.6 : -0.6)}]]
  [$buffer findITerm A] connect [expr {$name eq "core" ? $trunk_net : $scan_enable}]
  drive $buffer scan_en_$name [set ${name}_loads]
}

foreach inst [concat $stations $taps] {
  $inst setDoNotTouch 1
}
foreach net $fixed_nets {
  $net setDoNotTouch 1
}
puts [format "scan enable: trunk of %d cells at y %.3f um to columns at %s um, %d core and %d register-clock flops" \
  [llength [concat $stations $taps]] $trunk_y [join [lmap x $column_x {format %.1f $x}] ", "] [llength $core_loads] [llength $register_loads]]

global_connect
write_db $build/scan.odb
