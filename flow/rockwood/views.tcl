source flow/common.tcl
set build $::env(TOP_BUILD)
set slice_views $::env(TOP_SLICE_VIEWS)

# the slices enter the top as their abstract, one Liberty view a corner
proc read_top_views {roles} {
  global slice_views
  read_views $roles
  read_lef $slice_views/port_slice.lef
  if {[llength $roles] > 1} {
    foreach role $roles {
      read_liberty -corner $role $slice_views/port_slice_$role.lib
    }
  } else {
    read_liberty $slice_views/port_slice_[lindex $roles 0].lib
  }
}

set top_signal_layers M2-M7
set top_clock_layers M4-M7
