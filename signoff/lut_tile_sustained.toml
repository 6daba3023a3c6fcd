# The tile on the sustained workload (-D workload=sustained), whose power the
# top counts for each tile in its own sustained run.
include = ["signoff/lut_tile.toml"]
