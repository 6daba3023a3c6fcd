# The engine's part of the specification: the top level with its eight
# hardened tiles.
kind = "block"
kit = "asap7"

# Twice the estimate of 30,000 cells of top logic; the tiles are counted at
# their own level.
cells = 60000

[limits]
# Static drop from the bumps to the tile pins and the top's own cells, at the
# power-virus workload. The requirement is 3% per rail at 1.25 times that
# power, which is 2.4% at the virus power; the top's share is 1.8% and the
# tile's 0.6%.
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# Activation and index ports: the streamers are adjacent. The budget holds
# for each signal of the port, ready included.
[[timing.port]]
name = "act_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

[[timing.port]]
name = "idx_*"
modes = ["func"]
input_ns = [0.0, 0.28]
output_ns = [0.0, 0.28]

# Result port to the vector unit.
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]

# APB4 configuration port.
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput: one index beat every cycle with no bubble, in every
# free-running workload that prints the figure.
[[goal]]
figure = "bench_min_throughput_pct"
min = 100

# Outline at RTL freeze: 485.622 x 203.040 um, the row of eight tiles with
# channels of 5.13 um between them and the north and south bands.
[[goal]]
figure = "die_area_um2"
max = 98610
