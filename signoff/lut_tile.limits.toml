# The tile's part of the specification. Eight placed instances of this
# block make up the engine; its port budgets follow the top's floorplan and
# stay in the project's own configuration.
kind = "block"
kit = "asap7"

# Twice the tile's estimate of 30,000 cells.
cells = 60000

[limits]
# Static drop from the tile's M6 power pins to its cells, at the power-virus
# workload. The requirement is 3% per rail at 1.25 times that power, which is
# 2.4% at the virus power; the tile's share is 0.6% and the top's 1.8%.
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Outline at RTL freeze: the strip of 53.62 x 156.60 um that holds the frozen
# netlist at 62% utilization.
[[goal]]
figure = "die_area_um2"
max = 8400
