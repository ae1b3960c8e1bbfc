include = "signoff/tdr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/top/synth/tdr_top.v"
def = "build/top/final/tdr_top.def"
gds = "build/top/final/tdr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdr_top_shift.sdc"]

[[macro]]
name = "tdr_tile"
lef = "build/tile/views/tdr_tile.lef"
gds = "build/tile/final/tdr_tile.gds"
lib = { slow = "build/tile/views/tdr_tile_slow.lib", typical = "build/tile/views/tdr_tile_typical.lib", fast = "build/tile/views/tdr_tile_fast.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "both resets are asynchronous pins, each synchronized in its own clock before use"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops of the spine are swapped in after the floorplan and its chains stitched after placement"
