# Sign-off configuration of the cfr level, release 3.1 of the final revision: release 2.2's function and clock
# gates at a core period of 6.666 ns, in the outline and pin plan of release 2.2
include = ["signoff/cfr_final_fast.limits.toml", "signoff/cfr_feeds.toml"]
name = "cfr_final_fast"
design = "eco/final_fast/design.json"

[files]
synth = "build/final_fast/flow/synth/cfr.v"
def = "build/final_fast/flow/final.def"
gds = "build/final_fast/flow/final.gds"

# Ports, pins and outline of release 2.2's routed layout. Every layer is new in this release.
[frozen]
start = "build/final_power/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1 is an all-layer release of the final revision inside the signed-off outline and pin plan of release 2.2"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cfr_fast_func.sdc"]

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

# Size of the final revision, near the 33,000 cells that the specification expects after the final drop. The
# clipper adds about 4,900 cells, and clock gates in place of load-enable multiplexers take about 4,200 out of
# the rest (run 021), so the final synthesizes to about 31,800. The band is 33,000 less 6% to 33,000 plus 6%.
[[goal]]
figure = "synth_cells"
min = 31000
max = 35000

# Utilization as the floorplan check counts it: cells without fill over the core less the SRAMs. The base
# is at 50%; the final lands near 54% and may not pass 55%.
[[goal]]
figure = "free_utilization_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"
max = 55
