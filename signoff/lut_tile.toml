include = "signoff/lut_tile.limits.toml"
design = "designs/lut_tile.json"

[files]
synth = "build/lut_tile/synth.v"
def = "build/lut_tile/fill.def"
gds = "build/lut_tile/lut_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/lut_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lut_tile_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"

# The power and drop workload is the virus run, measured over its index
# stream; -D workload=sustained gives the sustained run's power for the ratio.
[vars]
workload = "virus"

[power]
workload = "test=$workload"
from_ns = "index_start_ns"
to_ns = "index_end_ns"

# The top drives every tile input from a register beside the tile and takes
# drn_* into registers right below it, so 40% of the period each way is ample.
[[timing.port]]
name = "*"
input_pct = [3.3, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
