source flow/common.tcl
set build $::env(SLICE_BUILD)
set view $::env(ABSTRACT_VIEW)

# one corner a session: with several loaded, every view takes the slow clock-to-output
if {$view eq "lef"} {
  read_views slow
} else {
  read_views $view
}
read_db $::env(ABSTRACT_FROM)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_OUT)
  exit
}

# the constraints without drivers, since the model would count the driver's delay into every arc
set source [open $::env(SLICE_SDC)]
set text [read $source]
close $source
set undriven [file rootname $::env(ABSTRACT_OUT)].sdc
set sink [open $undriven w]
foreach line [split $text "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $sink $line
  }
}
close $sink

# the routed wires, read again after the constraints, whose port loads need them
read_spef $::env(ABSTRACT_SPEF)
set ::clock_tree_built 1
read_sdc $undriven
read_spef $::env(ABSTRACT_SPEF)
write_timing_model -library_name port_slice_$view -cell_name port_slice $::env(ABSTRACT_OUT)
