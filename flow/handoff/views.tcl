source flow/common.tcl
set view $::env(VIEW)

# one corner a session, so that each view keeps its own clock-to-output
if {$view eq "lef"} {
  read_views slow
  read_db $::env(VIEW_FROM)
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)
  exit
}
read_views $view
foreach lib $::env(VIEW_BLOCK_LIBS) {
  read_liberty [string map [list ROLE $view] $lib]
}
read_db $::env(VIEW_FROM)

# the hand-off constraints without drivers, since the model would count the driver's delay into every arc
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set sink [open $::env(VIEW_UNDRIVEN_SDC) w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

read_spef $::env(VIEW_SPEF)
read_sdc $::env(VIEW_UNDRIVEN_SDC)
read_spef $::env(VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name $::env(VIEW_CELL)_$view -cell_name $::env(VIEW_CELL) $::env(VIEW_OUT)
