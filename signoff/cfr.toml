# Sign-off configuration of the cfr level, base revision
include = "signoff/cfr.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/cfr.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cfr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfr_shift.sdc"]

# memories
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after the first global placement; the RTL ties scan_out low"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset is sampled by its own clock through a reset synchronizer"

[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "held low in functional mode and high in test; it only bypasses the reset synchronizers"
