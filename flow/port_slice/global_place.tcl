source flow/common.tcl
set build $::env(SLICE_BUILD)

read_views {slow fast}
read_db $build/scan.odb
read_sdc $::env(SLICE_SDC)
set_parasitics
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# first placement, with SI still open
global_placement -timing_driven -density $place_density

# scan chains, stitched by place
# the flops are cut into four strips from west to east, and each strip is walked in an even number
# of columns, down and up, so that a chain starts and ends at the spine edge beside its scan pins;
# a chain shifts through QN, so its data invert from flop to flop
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]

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

# a tie or buffer left without loads goes, and so does what fed only it
proc remove_unloaded {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    set loads 0
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "" || [llength [[$driver getMaster] getMTerms]] > 4} {
      return
    }
    set next "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set next [$pin getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

set column_width [expr {round(5.4 * $dbu)}]
for {set chain 0} {$chain < 4} {incr chain} {
  set strip [lrange $flops [expr {$chain * $count / 4}] [expr {($chain + 1) * $count / 4 - 1}]]
  set west [lindex $strip 0 1]
  set width [expr {[lindex $strip end 1] - $west + 1}]
  set columns [expr {2 * max(1, round($width / (2.0 * $column_width)))}]
  set ordered {}
  foreach flop $strip {
    lassign $flop inst x y
    set column [expr {min($columns - 1, ($x - $west) * $columns / $width)}]
    lappend ordered [list $inst [expr {$column % 2 ? $y : -$y}] $column]
  }
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -integer -index 2 $ordered]

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $ordered {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  remove_unloaded $old
  $port connect $previous
  puts "scan chain $chain: [llength $ordered] flops"
}

# each chain traced from its scan input to its scan output
proc shifted_into {net} {
  set flops {}
  foreach pin [$net getITerms] {
    if {[[$pin getMTerm] getName] eq "SI"} {
      lappend flops [$pin getInst]
    }
  }
  return $flops
}

for {set chain 0} {$chain < 4} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {[llength [set next [shifted_into $net]]]} {
    if {[llength $next] > 1} {
      error "scan chain $chain forks after $length flops"
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  if {[$block findBTerm "scan_out\[$chain\]"] ni [$net getBTerms]} {
    error "scan chain $chain ends after $length flops away from its scan output"
  }
  puts "scan chain $chain traced: $length flops"
}

estimate_parasitics -placement
report_summary

write_db $build/global_place.odb
write_def $build/global_place.def
