set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeregfile_64x64.lef]

# the register file has a typical view only, which serves every corner
set macro_libs [list $lib_dir/fakeregfile_64x64.lib]

# corners by role; RVT first, since the first library gives the units
set corner_names {slow SS typical TT fast FF}
set threshold_flavours {RVT SLVT}

proc corner_libs {role} {
  global lib_dir corner_names threshold_flavours macro_libs
  set corner [dict get $corner_names $role]
  set libs {}
  foreach vt $threshold_flavours {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set date [dict get {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123} $group]
      set suffix [expr {$group eq "SEQ" ? "lib" : "lib.gz"}]
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${date}.$suffix
    }
  }
  concat $libs $macro_libs
}

# cells kept out of synthesis and repair
# flops without a scan twin, scan flops (swapped in later) and clock gates (instantiated only)
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* ASYNC_DFF*
  SDF* ICG*
}

# layout steps may size scan flops, but keep the clock gates as instantiated
set layout_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN* ASYNC_DFF*
  ICG*
}
set place_density 0.70

# site, rows and layers
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set signal_layers M2-M6
set clock_layers M4-M6
set pin_layer_horizontal M4
set pin_layer_vertical M5

# fill of both flavours: a gap beside an SLVT cell takes SLVT fill, whose implant matches
set fill_cells {}
foreach flavour {R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# views and parasitics for a layout session
# roles: a list such as {slow fast}; one role gives a session without named corners
proc read_views {roles} {
  global tech_lef cell_lefs macro_lefs platform_dir
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[llength $roles] > 1} {
    define_corners {*}$roles
    foreach role $roles {
      foreach lib [corner_libs $role] {
        read_liberty -corner $role $lib
      }
    }
  } else {
    foreach lib [corner_libs [lindex $roles 0]] {
      read_liberty $lib
    }
  }
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # clock nets run on M5 with wide buffers, where the platform estimates 51 ohm/um
  set_wire_rc -clock -layer M5
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
}

# slack, area and cells of a stage; cells leave out taps, fill and banks
proc report_summary {} {
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_design_area

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set flops 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [lsearch -exact $::fill_cells $name] >= 0} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match SDFH* $name] || [string match DFF* $name]} {
      incr flops
    }
  }
  puts [format "cells %d, flops %d, SLVT %.1f%%, cell area %.0f um2" $cells $flops [expr {100.0 * $slvt / $cells}] $area]
}

# tclsh flow/common.tcl liberty ROLE | lef | dont_use: the lists for make
if {[info exists ::argv0] && [file tail $::argv0] eq "common.tcl"} {
  switch [lindex $::argv 0] {
    liberty { puts [corner_libs [lindex $::argv 1]] }
    lef { puts [concat [list $tech_lef] $cell_lefs $macro_lefs] }
    dont_use { puts [string trim [regsub -all {\s+} $dont_use_cells " "]] }
  }
}
