# The ECO'd tile on the sustained workload (-D workload=sustained), whose
# power the ECO'd top counts for each tile in its own sustained run.
include = ["signoff/lut_tile_grid_eco.toml"]
