source flow/common.tcl

# the layout as sign-off reads it: the DEF on the kit's LEF views, extracted by OpenRCX
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(EXTRACT_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cuts no resistance, so they take the kit's RC settings (in kilohms there).
set settings [open $platform_dir/setRC.tcl]
foreach line [split [read $settings] "\n"] {
  if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $settings

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_OUT)
