include = "signoff/tdr_tile.limits.toml"
design = "designs/tdr_tile.json"

[files]
synth = "build/tile/synth/tdr_tile.v"
def = "build/tile/final/tdr_tile.def"
gds = "build/tile/final/tdr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_tile_shift.sdc"]

# Tile budgets: the router's budget plus the worst top-level share (plan, Timing budgets)
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tsv_*"
modes = ["func"]
input_ns = [0.0, 0.605]
output_ns = [0.0, 0.605]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "tbus_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the 16 chains are stitched by location after placement"
