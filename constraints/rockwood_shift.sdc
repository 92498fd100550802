# scan shift, both clocks at 100 MHz
set period 10000
create_clock -name clk -period $period [get_ports clk]
create_clock -name reg_clk -period $period [get_ports reg_clk]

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

# the tester holds scan enable high through the shift, which opens every clock gate and selects the chains
set_case_analysis 1 [get_ports scan_en]
# the tester holds test mode high through scan, which takes the reset pins past their synchronizers
set_case_analysis 1 [get_ports test_mode]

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
set_input_delay {*}$reg_outside -max [expr {0.45 * $period}] $host_inputs
set_input_delay {*}$reg_outside -min 0 $host_inputs
set_output_delay {*}$reg_outside -max [expr {0.45 * $period}] [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# scan
# chains 0 to 23 run through the slices and chain 24 through the top's core flops
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 25} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
  lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_outside -max [expr {0.42 * $period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.42 * $period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

# chain 25 holds the register-domain flops
set_input_delay {*}$reg_outside -max [expr {0.45 * $period}] [get_ports {scan_in[25]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[25]}]
set_output_delay {*}$reg_outside -max [expr {0.45 * $period}] [get_ports {scan_out[25]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[25]}]

# resets
# with test mode high the reset pins reach the registers' reset logic directly, but the tester holds them
# steady through the shift, so their paths are bounded to one shift period and carry no hold check
set_max_delay -ignore_clock_latency $period -from [get_ports {rst_n reg_rst_n}]
# reset pins held steady by the tester have no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# register crossing
# the chains stay within one clock domain, and the functional crossing keeps its bound of one period
set_max_delay -ignore_clock_latency $period -from [get_clocks reg_clk] -to [get_clocks clk]
# held values are stable for two destination cycles before they are read, so no hold check applies
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# the read data and the acknowledge toggle cross back under the same scheme
set_max_delay -ignore_clock_latency $period -from [get_clocks clk] -to [get_clocks reg_clk]
# held read data is stable until the acknowledge has crossed, so no hold check applies
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
