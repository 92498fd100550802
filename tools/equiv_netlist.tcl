read_db $::env(EQUIV_FROM)
set db [ord::get_db]
set block [ord::get_db_block]

# taps, fill and decaps have no signal pin and no Liberty view, so they stay out
set physical {}
foreach name [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set signals 0
  foreach term [[$db findMaster $name] getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

# the copy for the check, without the scan outputs
set removed 0
foreach port [$block getBTerms] {
  if {[regsub {\[.*} [$port getName] {}] in $::env(EQUIV_REMOVE_PORTS)} {
    $port disconnect
    odb::dbBTerm_destroy $port
    incr removed
  }
}
puts "left out: cells [join $physical {, }]; $removed port bits of $::env(EQUIV_REMOVE_PORTS) in the copy"
write_verilog -remove_cells $physical $::env(EQUIV_COPY)
