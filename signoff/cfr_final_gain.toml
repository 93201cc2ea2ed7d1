# Sign-off configuration of the cfr level, release 1.2 of the final revision: the gain fix made in the metal layers
# of release 1.1's routed layout
include = ["signoff/cfr.limits.toml", "signoff/cfr_feeds.toml"]
name = "cfr_final_gain"
design = "eco/final_gain/design.json"

[files]
synth = "build/final_gain/flow/synth/cfr.v"
def = "build/final_gain/flow/final.def"
gds = "build/final_gain/flow/final.gds"

# Every cell, its place and the fill of release 1.1, with its ports, pins and outline
[frozen]
start = "build/final/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "release 1.2 changes the final revision in the metal layers alone, on the base layers released in 1.1"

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

# Crossings between clk and ring_clk, all inside the ring bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_bridge.request_toggle", "u_ring_bridge.acknowledge_toggle"]
reason = "toggle handshake of the ring bridge, each toggle into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage2", "u_ring_bridge.u_ring_side_reset.stage2"]
reason = "the bridge is reset only when both domains are; each domain's reset state reaches the other through a reset synchronizer, asserted asynchronously and released in the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.payload_write", "u_ring_bridge.payload_address", "u_ring_bridge.payload_write_data"]
reason = "request payload, held stable while the request toggle is in flight and taken on the core side only when the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.response_status", "u_ring_bridge.response_read_data"]
reason = "response, held stable after the acknowledge toggles and taken on the ring side only when the synchronized acknowledge changes"

# scan ports in functional mode
# They carry no data outside shift, where the tester budgets apply; here they get the sample ports' budget.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.7]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.7]

# Size: the final's band, since the change adds about twenty gates of logic to the synthesized netlist
[[goal]]
figure = "synth_cells"
min = 31000
max = 35000

# Utilization as the floorplan check counts it, spares included: release 1.1's, which the change keeps
[[goal]]
figure = "free_utilization_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
max = 55
