include = "signoff/tdr_tile.limits.toml"
design = "designs/tdr_tile.json"

[files]
synth = "build/tile/synth/tdr_tile.v"
def = "build/tile/eco/tdr_tile.def"
gds = "build/tile/eco/tdr_tile.gds"

# Power and drop take their activity from the 1,000 cycles over which the workload run measures
# its throughput, so that the power-up and the drain do not dilute the peak workload
[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/tdr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_tile_shift.sdc"]

# Tile budgets: the router's budget plus the worst top-level share (plan, Timing budgets)
# The scan enable fans out to every scan flip-flop, so it gets the shorter budget in func
[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# A chain hop between tiles is registered at both ends and shifts at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "phy_*"
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tsv_*"
input_ns = [0.0, 0.605]
output_ns = [0.0, 0.605]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Test bus, ring, reset and scan in func: registered at both ends of each hop
[[timing.port]]
name = "*"
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the 16 chains are stitched by location after placement"
