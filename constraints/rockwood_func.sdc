# core clock, 1.171875 GHz
set period 853.333
create_clock -name clk -period $period [get_ports clk]

# register clock, 250 MHz
set reg_period 4000
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file inside the slices has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# test mode is held low in functional operation, which keeps the reset pins behind their synchronizers
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]

# PHY receive and transmit
set_input_delay {*}$core_outside -max [expr {0.42 * $period}] [get_ports rx*]
set_input_delay {*}$core_outside -min 0 [get_ports rx*]
set_output_delay {*}$core_outside -max [expr {0.42 * $period}] [get_ports tx*]
set_output_delay {*}$core_outside -min 0 [get_ports tx*]

# register port
set host_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] $host_inputs
set_input_delay {*}$reg_outside -min 0 $host_inputs
set_output_delay {*}$reg_outside -max [expr {0.45 * $reg_period}] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan
# the enable is static in functional operation but stays timed, so that the flow buffers and hold-repairs it
set_input_delay {*}$core_outside -max [expr {0.20 * $period}] [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
# The register-domain flops of chain 25 shift on reg_clk, so the enable's share is counted against that
# clock for them. Under the crossing bound below, the core-timed enable would count the core tree's
# insertion into a reg_clk path, so the enable's paths into the other domain keep only a bound of one
# register period.
set_input_delay {*}$reg_outside -max [expr {0.20 * $reg_period}] -add_delay [get_ports scan_en]
set_input_delay {*}$reg_outside -min 0 -add_delay [get_ports scan_en]
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
set_max_delay -ignore_clock_latency $reg_period -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]
# chains 0 to 23 run through the slices and chain 24 through the top's core flops; scan data moves only
# in shift, so these budgets merely keep the long wires to the west edge buffered
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.10 * $period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.10 * $period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# chain 25 holds the register-domain flops
set_input_delay {*}$reg_outside -max [expr {0.10 * $reg_period}] [get_ports {scan_in[25]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$reg_outside -max [expr {0.10 * $reg_period}] [get_ports {scan_out[25]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[25]}]

# resets
# rst_n and reg_rst_n are asserted asynchronously and reach only the first stages of their synchronizers,
# rst_n in both domains and reg_rst_n in its own, so their wire is bounded to one core period and carries
# no hold check
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n reg_rst_n}]
# asynchronous reset pins have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register crossing
# request and acknowledge cross as toggles through synchronizers, and address, data and read data are held
# in registers that the toggles qualify, so every path between the clocks is bounded to one core period
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to [get_clocks clk]
# held values are stable for two destination cycles before they are read, so no hold check applies
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the read data and the acknowledge toggle cross back under the same scheme
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks reg_clk]
# held read data is stable until the acknowledge has crossed, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
