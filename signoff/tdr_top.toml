include = ["signoff/tdr_top.limits.toml", "flow/top/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/tdr_top.v"
def = "build/top/final/tdr_top.def"
gds = "build/top/final/tdr_top.gds"

# Power and drop take their activity from the 1,000 cycles over which the workload run measures
# its throughput, so that the power-up and the drain do not dilute the peak workload
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/tdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_top_shift.sdc"]

# Scan ports carry no traffic in func, and the chains through tiles 3 and 7 reach the south edge
# over about 570 um of spine, so func gives them only a short bound to keep every path constrained
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.100]
output_ns = [0.0, 0.100]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Shift mode at 100 MHz: every data and scan port gets a fifth of the period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[macro]]
name = "tdr_tile"
lef = "build/tile/eco/views/tdr_tile.lef"
gds = "build/tile/eco/tdr_tile.gds"
lib = { slow = "build/tile/eco/views/tdr_tile_slow.lib", typical = "build/tile/eco/views/tdr_tile_typical.lib", fast = "build/tile/eco/views/tdr_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own clock before use"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "the same synchronizers, clocked by scan_clk in this mode, whose outputs test_mode holds inactive"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops of the spine are swapped in after the floorplan and its chains stitched after placement"
