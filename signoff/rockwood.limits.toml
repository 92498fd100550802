# rockwood: the top level, with the six port slices as hardened blocks
kind = "block"
kit = "asap7"

# the top's own logic is estimated at 17,000 cells; size allows 1.5 times
# this figure, which is twice the estimate
cells = 22667

[limits]
# the top's share of the 2% static drop per rail; the slice keeps 0.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1.171875 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.025]

# scan shift, both clocks at 100 MHz
[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# base revision port budgets
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_pct = [0, 42]

[[timing.port]]
name = ["tx*"]
modes = ["func"]
output_pct = [0, 42]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["func"]
input_pct = [0, 45]

[[timing.port]]
name = ["reg_ack", "reg_rdata*"]
modes = ["func"]
output_pct = [0, 45]

# six ports of four 64-bit payloads a cycle at 1.171875 GHz, printed by the
# sustained workload as 'FIGURE throughput_gbps N'
[[goal]]
figure = "bench_throughput_gbps"
min = 1800

# outline from the slice outline, two channels under 10 um, the spine and the
# strips kept for the revised floorplan: 684.072 x 427.95 um die
[[goal]]
figure = "die_area_um2"
max = 292750
