# rockwood ECO revision: port 5 on the upper half of the east edge, with the
# tighter PHY budgets of the revision, listed ahead of the locked limits, so
# that these entries bind where both name the same ports.

kind = "block"
kit = "asap7"

# PHY port budgets of the revision
[[timing.port]]
name = ["rx*"]
modes = ["func"]
input_pct = [0, 52]

[[timing.port]]
name = ["tx*"]
modes = ["func"]
output_pct = [0, 50]

# cells added or moved by the ECO at the top; the slice master is the base's
# own (its LEF, GDS and Liberty views), so it has none, and a slice goal of
# 300 would need a slice configuration of its own only if it changed
[[goal]]
figure = "eco_top_cells_changed"
value = "cells_added + cells_moved"
max = 1500
