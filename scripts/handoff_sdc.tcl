# The hand-off SDC needs neither the sign-off helper nor a variable of the flow: each at_mean_arrival is replaced
# by the reference pin that it picks on the routed netlist with one corner loaded (HANDOFF_ROLE), as sign-off
# picks it, so that each mode has one file a corner.
source flow/common.tcl

set top $::env(HANDOFF_TOP)
set working $::env(HANDOFF_SDC_IN)
set output $::env(HANDOFF_SDC_OUT)
set roles [list $::env(HANDOFF_ROLE)]

# routed netlist at the one corner
# The LEF views mark the slices and register files as macros, which the mean clock arrival leaves out. The kit's
# libraries warn of timing groups on outputs, of arcs that differ between corners, and of the register file's one
# view, read again for each corner.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(HANDOFF_BLOCK_LEFS)] {
  read_lef $lef
}
define_corners {*}$roles
suppress_msg 1111 1140 1212
foreach role $roles {
  foreach lib [corner_libs $role] {
    read_liberty -corner $role $lib
  }
  foreach lib $::env(HANDOFF_BLOCK_LIBS) {
    read_liberty -corner $role [string map [list ROLE $role] $lib]
  }
}
unsuppress_msg 1111 1140 1212
read_verilog $::env(HANDOFF_NETLIST)
link_design $top
foreach role $roles {
  read_spef -corner $role $::env(HANDOFF_SPEF)
}

# the working constraints as sign-off reads them, for the reference pins
set ::clock_tree_built 1
read_sdc $working
foreach role $roles {
  read_spef -corner $role $::env(HANDOFF_SPEF)
}

# recorder
# The working SDC runs again in an interpreter of its own, where each constraint command prints itself with its
# arguments evaluated and object queries stand as tokens.
set recorder [interp create]
set objects {}
set lines {}
set pending {}
set references {}
set helper /opt/signoff/sdc.tcl

set constraint_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_timing_derate set_case_analysis set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_clock_groups set_disable_timing set_max_transition set_max_capacitance set_max_fanout set_units
}
set query_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks}

proc new_object {command patterns} {
  global objects
  set token "@object[dict size $objects]"
  dict set objects $token [list $command $patterns]
  return $token
}

proc query {command args} {
  if {[llength $args] > 1 || [string match -* [lindex $args 0]]} {
    error "$command $args: only plain patterns can be written out"
  }
  new_object $command [lindex $args 0]
}

proc reference_pin {clock} {
  global references
  dict set references $clock ""
  list -clock $clock -reference_pin [new_object reference $clock]
}

proc render_number {value} {
  if {[string is integer -strict $value]} {
    return $value
  }
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  expr {$text eq "-0" ? "0" : $text}
}

proc render_patterns {command patterns} {
  if {[llength $patterns] == 0} {
    return "\[$command\]"
  }
  set text [join $patterns]
  if {[llength $patterns] == 1 && [regexp {^[A-Za-z0-9_*?./]+$} $text]} {
    return "\[$command $text\]"
  }
  return "\[$command {$text}\]"
}

# an argument is a number, a word, an object token or a list of tokens of one query
proc render_argument {argument} {
  global objects
  if {[string is double -strict $argument]} {
    return [render_number $argument]
  }
  set words [expr {[string is list $argument] ? $argument : [list $argument]}]
  if {[llength $words] > 0 && [lsearch -not -regexp $words {^@object[0-9]+$}] < 0} {
    set commands [lsort -unique [lmap word $words {lindex [dict get $objects $word] 0}]]
    if {[llength $commands] != 1} {
      error "objects of several kinds in one argument: $argument"
    }
    set command [lindex $commands 0]
    if {$command eq "reference"} {
      return "\[get_pins {@reference([lindex [dict get $objects [lindex $words 0]] 1])}\]"
    }
    set patterns {}
    foreach word $words {
      lappend patterns {*}[lindex [dict get $objects $word] 1]
    }
    return [render_patterns $command $patterns]
  }
  if {[regexp {^[-A-Za-z0-9_.*]+$} $argument]} {
    return $argument
  }
  return "{$argument}"
}

# A later input or output delay without -add_delay on the same ports, clock and side takes the place of the
# earlier one, as it does in the timer, so that the file states each budget once.
proc delay_key {command arguments} {
  if {$command ni {set_input_delay set_output_delay} || "-add_delay" in $arguments} {
    return ""
  }
  set flags {}
  set words {}
  for {set i 0} {$i < [llength $arguments]} {incr i} {
    set word [lindex $arguments $i]
    if {$word in {-clock -reference_pin}} {
      lappend words $word [lindex $arguments [incr i]]
    } elseif {[string is double -strict $word]} {
      continue
    } elseif {[string match -* $word]} {
      lappend flags $word
    } else {
      lappend words $word
    }
  }
  list $command [lsort $flags] $words
}

proc record {command args} {
  global lines pending
  set arguments [lmap argument $args {render_argument $argument}]
  set text [join [concat [list $command] $arguments]]
  set key [delay_key $command $arguments]
  if {$key ne ""} {
    for {set i 0} {$i < [llength $lines]} {incr i} {
      if {[lindex $lines $i 0] eq $key} {
        lset lines $i [list $key $text]
        set ::superseded 1
        return
      }
    }
  }
  foreach comment $pending {
    lappend lines [list "" $comment]
  }
  set pending {}
  lappend lines [list $key $text]
}

# the sign-off helper gives way to propagated clocks, and another SDC is read in place
proc source_file {path} {
  global pending helper
  set pending {}
  if {$path ne $helper} {
    read_working $path
    return
  }
  foreach comment {
    "# clocks are propagated on the routed tree, and budgets count from the register whose clock arrival"
    "# lies nearest the mean of its clock's registers at every corner"
  } {
    lappend pending $comment
  }
  record set_propagated_clock [new_object all_clocks {}]
}

proc read_working {file} {
  global recorder pending lines
  set channel [open $file]
  set source_lines [split [read $channel] "\n"]
  close $channel
  set previous [$recorder eval {info script}]
  $recorder eval [list info script $file]
  set chunk ""
  foreach line $source_lines {
    if {$chunk eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {[llength $pending]} {
          lappend pending ""
        } elseif {[llength $lines] && [lindex $lines end 1] ne ""} {
          lappend lines [list "" ""]
        }
        continue
      }
      if {[string match #* $trimmed]} {
        lappend pending $trimmed
        continue
      }
    }
    append chunk $line "\n"
    if {![info complete $chunk]} {
      continue
    }
    set command [string trim $chunk]
    set chunk ""
    set ::superseded 0
    set count [llength $lines]
    $recorder eval $command
    if {$::superseded && [llength $lines] == $count} {
      set pending {}
    }
  }
  if {$chunk ne ""} {
    error "$file ends inside a command"
  }
  $recorder eval [list info script $previous]
}

foreach command $constraint_commands {
  $recorder alias $command record $command
}
foreach command $query_commands {
  $recorder alias $command query $command
}
$recorder alias at_mean_arrival reference_pin
$recorder eval {rename source {}}
$recorder alias source source_file
$recorder eval {
  proc unknown {args} {
    error "[lindex $args 0] has no stand-alone form in the hand-off SDC"
  }
}

# the pin that each clock's budgets count from
proc resolve_references {} {
  global references
  foreach clock [dict keys $references] {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
      error "$clock has no reference pin: is its tree in the netlist?"
    }
    dict set references $clock [get_full_name [lindex $words 3]]
  }
}

read_working $working
resolve_references

# the file
set names {}
dict for {clock pin} $references {
  lappend names "@reference($clock)" $pin
}
set channel [open $output w]
puts $channel "# generated by scripts/handoff_sdc.tcl from $working and the routed netlist of $top at the\
  [lindex $roles 0] corner, do not edit"
puts $channel "# times in [sta::unit_scale_abbreviation time]s, loads in [sta::unit_scale_abbreviation capacitance]F"
puts $channel ""
set blank 1
foreach entry $lines {
  set text [lindex $entry 1]
  if {$text eq "" && $blank} {
    continue
  }
  set blank [expr {$text eq ""}]
  puts $channel [string map $names $text]
}
close $channel

# the budgets, for the record
foreach entry $lines {
  set text [lindex $entry 1]
  if {[regexp {^set_(input|output)_delay -clock (\S+) .*-max ([-0-9.]+) (.*)$} $text -> side clock delay ports]} {
    set period [get_property [get_clocks $clock] period]
    puts [format "budget %s %s %.3f ps %.1f%% of %s" $side $ports $delay [expr {100.0 * $delay / $period}] $clock]
  }
}
puts "reference pins: $references"
