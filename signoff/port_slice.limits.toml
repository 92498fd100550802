# port_slice: the hardened port slice, placed six times
kind = "block"
kit = "asap7"

# planned at about 83,000 cells with four client contexts, as first
# synthesized (the earlier estimate of 28,000 left out the write and re-timer
# queues); size allows 1.5 times this figure, which is twice the plan
cells = 110667

[limits]
# the slice's share of the 2% static drop per rail; the top keeps 1.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# eight 8.36 x 28 um register file macros
[[goal]]
figure = "macro_area_um2"
min = 1872

# outline fixed at RTL freeze by 56% utilization: 213.246 x 148.77 um die
[[goal]]
figure = "die_area_um2"
max = 31725
