# the base constraints, with the PHY budgets of the ECO revision on top
source [file join [file dirname [info script]] rockwood_func.sdc]

# PHY receive and transmit
# these replace the base budgets on the same ports; the register port and scan keep theirs
set_input_delay {*}$core_outside -max [expr {0.52 * $period}] [get_ports rx*]
set_input_delay {*}$core_outside -min 0 [get_ports rx*]
set_output_delay {*}$core_outside -max [expr {0.50 * $period}] [get_ports tx*]
set_output_delay {*}$core_outside -min 0 [get_ports tx*]
