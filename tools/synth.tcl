set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set reports $out/reports
file mkdir $reports

# libraries
# the first library sets the units, and the macro views come last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)
set_thread_count $::env(SYNTH_THREADS)

# registers as the RTL names them
# keeping constant and equal registers lets the sign-off's RTL check pair every register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET)

read_rtl -top $top {*}$::env(SYNTH_FILES)
link_design $top

# instantiated clock gates stay, also those whose enable synthesis finds constant
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# nets kept as written: a test-mode reset bypass stays a mux of its own, so that functional
# mode's case analysis cuts the raw reset off from the registers behind it
if {[info exists ::env(SYNTH_KEEP_NETS)] && $::env(SYNTH_KEEP_NETS) ne ""} {
  set_dont_touch [get_nets $::env(SYNTH_KEEP_NETS)]
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# port budgets count from the mean clock arrival at the registers, so ports and registers
# take one ideal edge here; an estimated tree would give inputs its depth and take it from outputs
set_clock_latency 0 [all_clocks]

synthesize -stages $out/synth_stages

write_netlist $out/synth.v
write_hints $out/synth_hints
write_register_record $reports/synth_registers.tsv

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
report_estimate > $reports/synth_estimate.txt
