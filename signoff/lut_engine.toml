include = ["signoff/lut_engine.limits.toml", "signoff/lut_engine_sources.toml"]
design = "designs/lut_engine.json"

[files]
synth = "build/lut_engine/synth.v"
def = "build/lut_engine/fill.def"
gds = "build/lut_engine/lut_engine.gds"

# The hardened tile, by the views its own flow writes.
[[macro]]
name = "lut_tile"
lef = "build/lut_tile/views/lut_tile.lef"
gds = "build/lut_tile/lut_tile.gds"
lib = { slow = "build/lut_tile/views/lut_tile_SS.lib", typical = "build/lut_tile/views/lut_tile_TT.lib", fast = "build/lut_tile/views/lut_tile_FF.lib" }
report = "$tile_report"

[[mode]]
name = "func"
sdc = ["constraints/lut_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lut_engine_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added after the floorplan"

# Each clock that the constraints create is held in every mode.
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# Scan ports, and every port in shift, run at the 100 MHz test clock.
[[timing.port]]
name = "scan_*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# The power and drop workload is the virus run, measured over its index
# stream; -D workload=sustained gives the sustained run's power for the ratio.
# Each tile counts with the power of the tile's own run, which for the
# sustained figure is a tile run of that workload (tile_report).
[vars]
workload = "virus"
tile_report = "build/signoff/lut_tile/report.json"

[power]
workload = "test=$workload"
from_ns = "index_start_ns"
to_ns = "index_end_ns"

# STRUCTURE

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where chain 7 passes from the core tree to the APB tree; it is transparent while its clock is low and carries shift data only"

[[allow]]
what = "unread_input"
names = ["apb_pprot*", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the engine ignores APB protection, and every writable field lies in bits 15:0 (interface, APB registers)"

# CROSSINGS

# The scan ends come first, since the first entry that matches takes a
# crossing, and the held access data also reach the end of chain 7.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["scan_in"]
reason = "scan_in feeds the chains only; in function mode scan_en = 0 and no register takes it"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["*"]
to = ["scan_out"]
reason = "scan_out carries the chains' ends, which only shift mode uses, with scan_clk on every register"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.u_sync.meta", "u_cfg_cdc.u_core_reset_view.meta"]
reason = "core reset pin, synchronized in the core and, for the APB side's view of it, in the APB domain"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_reset.u_sync.meta"]
reason = "APB reset pin, synchronized in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.req", "u_cfg_cdc.ack"]
reason = "four-phase request and acknowledge of the configuration handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.access_addr", "u_cfg_cdc.access_write", "u_cfg_cdc.access_strb", "u_cfg_cdc.access_wdata"]
reason = "the access is held from before the request rises until the acknowledge is seen, and the core reads it only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.rdata_hold", "u_cfg_cdc.error_hold"]
reason = "read data and error load only at an access, which the core reset blocks, so they are held from before the acknowledge rises until the next request, in reset too, and the APB side reads them only after its synchronized acknowledge"
