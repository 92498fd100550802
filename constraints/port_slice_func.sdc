# core clock, 1.171875 GHz
set period 853.333
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the register file has a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PHY receive and transmit
# the top takes the larger share, which covers its longer route to port 5
set_input_delay {*}$outside -max [expr {0.72 * $period}] [get_ports rx_*]
# receive data may arrive 1.5% of the period before the slice's mean arrival, so that the slice holds it
# itself where the top clocks it late, and the top's route through the strips needs no hold buffer
set_input_delay {*}$outside -min [expr {-0.015 * $period}] [get_ports rx_*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports tx_*]
set_output_delay {*}$outside -min 0 [get_ports tx_*]

# switch
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports sw_in_*]
set_input_delay {*}$outside -min 0 [get_ports sw_in_*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports sw_out_*]
set_output_delay {*}$outside -min 0 [get_ports sw_out_*]

# reset
# it reaches every register of the slice, so the top drives it from a register stage next to the slice
set_input_delay {*}$outside -max [expr {0.40 * $period}] [get_ports rst]
set_input_delay {*}$outside -min 0 [get_ports rst]

# calendar and register bus
set control_inputs [get_ports {cal_* cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$outside -max [expr {0.70 * $period}] $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ack cfg_rdata*}]

# scan
# the enable reaches every flop and clock gate, as the reset does
set_input_delay {*}$outside -max [expr {0.50 * $period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max [expr {0.70 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.70 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
