# The tile after the grid ECO on release 1.1: two M6 segments over the top
# rows across the index input buffers, joined to the M5 straps and added to
# the M6 power pins. Everything but the metal of those segments and the
# nets that they displaced is the released tile's.
include = "signoff/lut_tile.limits.toml"
design = "designs/lut_tile.json"

[files]
synth = "build/lut_tile/synth.v"
def = "build/lut_tile_grid_eco/fill.def"
gds = "build/lut_tile_grid_eco/lut_tile.gds"

[frozen]
start = "build/lut_tile/fill.def"
keep = ["logic", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "metal-only ECO of the power grid on the released tile"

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

[vars]
workload = "virus"

[power]
workload = "test=$workload"
from_ns = "index_start_ns"
to_ns = "index_end_ns"

[[timing.port]]
name = "*"
input_pct = [3.3, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The segments take the drop at the index input buffers from 1.46 to about
# 1.09 mV at the virus power, by the grid's resistances with sign-off's own
# currents (doc/plan.rst, grid ECO).
[[goal]]
figure = "ir_drop_pct"
max = 0.16
