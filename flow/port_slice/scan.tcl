source flow/common.tcl
set build $::env(SLICE_BUILD)

read_views slow
read_db $build/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# every flop takes its scan twin but the synchronizers' first stages, on which no chain may end;
# the twin keeps the name, nets and place, and SI stays open until the chains are stitched
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|SL)$} $master -> size vt]} {
    continue
  }
  if {[string match *stage1_q* [$inst getName]]} {
    incr kept
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped swapped, $kept synchronizer first stages left plain"

global_connect
write_db $build/scan.odb
