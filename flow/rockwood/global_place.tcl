source flow/rockwood/views.tcl

read_top_views slow
read_db $build/scan.odb
read_sdc $::env(TOP_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $top_signal_layers -clock $top_clock_layers

# first placement, with SI still open
# the spine holds little logic, so a low density keeps the lane groups spread under their wires
global_placement -timing_driven -density 0.35

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the guides have placed their groups; repair and clock buffers join no group, and legalizing them out
# of a region would move them far from their nets, so the regions go now
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# clock domain of a flop: the port at the root of its clock pin, through clock gates and buffers
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set next "NULL"
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
        foreach input {CLK A} {
          set driver_pin [$driver findITerm $input]
          if {$driver_pin ne "NULL"} {
            set next [$driver_pin getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# the tie cell that held a scan output low goes once it drives nothing
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      return
    }
    set driver [$pin getInst]
  }
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# scan chains, stitched by place
# both chains start and end at the west edge: the south half of a domain's flops is walked east in
# columns of 10.8 um, the north half back west, each column down and up in turn; a chain shifts through
# QN, so its data invert from flop to flop
set domains {clk 24 reg_clk 25}
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend flops [clock_root $inst] [list $inst $x $y]
  }
}
foreach root [dict keys $flops] {
  if {![dict exists $domains $root]} {
    error "[llength [dict get $flops $root]] scan flops clocked from '$root', which has no chain"
  }
}

set column_width [expr {round(10.8 * $dbu)}]
dict for {clock chain} $domains {
  set members [lsort -integer -index 2 [dict get $flops $clock]]
  set half [expr {[llength $members] / 2}]
  set ordered {}
  foreach band [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] \
    direction {1 -1} {
    set walk {}
    foreach flop $band {
      lassign $flop inst x y
      set column [expr {$direction * ($x / $column_width)}]
      lappend walk [list $inst $column [expr {$column % 2 ? $y : -$y}]]
    }
    set walk [lsort -integer -index 2 $walk]
    foreach flop [lsort -integer -index 1 $walk] {
      lappend ordered [lindex $flop 0]
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_unloaded $old
  $port connect $previous
  puts "scan chain $chain ($clock): [llength $ordered] flops"
}

write_db $build/global_place.odb
write_def $build/global_place.def
