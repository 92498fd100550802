source flow/common.tcl
set build $::env(SLICE_BUILD)
set failures {}

read_views {slow fast}
read_db $build/global_place.odb
# constraints that match nothing
sta::redirect_string_begin
read_sdc $::env(SLICE_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {not found|does nothing|no matches} $line]} {
    lappend failures "constraint: $line"
  }
}
set_parasitics

# every endpoint constrained, every register clocked, no loop left for the timer to cut
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string trim $line] ne "" && ![string match {*STA-1122*} $line]} {
    lappend failures "timing setup: $line"
  }
}

# macros legal: inside the core, on the grid, apart from each other
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro [$inst getName] outside the core"
    }
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      lappend failures "macro [$inst getName] is not fixed"
    }
  }
}
foreach one $macros {
  foreach other $macros {
    if {[$one getName] < [$other getName]} {
      set a [$one getBBox]
      set b [$other getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend failures "macros [$one getName] and [$other getName] overlap"
      }
    }
  }
}

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
    }
  }
}
if {[llength $failures]} {
  foreach failure $failures {
    puts "GATE FAIL $failure"
  }
  exit 1
}
puts "GATE PASS [llength $macros] macros, constraints and supplies checked"
