include = "signoff/nizwa_tx.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/nizwa_tx_func.sdc", "constraints/nizwa_tx_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nizwa_tx_shift.sdc", "constraints/nizwa_tx_crossings.sdc"]

[files]
synth = "build/nizwa_tx/synth.v"
def = "build/nizwa_tx/final.def"
gds = "build/nizwa_tx/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# One-frame runs of their own: the frame's STF, its pilot sets, and clip gains of exactly 32768 on odd samples
[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/stf"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/pilots"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/cliptie"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Configuration request into the transmit clock, and its acknowledge, configured flag and status back
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_q", "u_ring.ack_q", "u_ring.configured_q", "u_mac_if.*underrun_q", "u_mac_if.*bad_header_q"]
reason = "single-bit handshake and level signals, each into its own sync_cell"

# Held configuration words
[[crossing]]
scheme = "qualified"
from = ["u_ring.hold_q"]
reason = "held in the ring domain while the request is high, and taken by the transmit clock only in the cycle that the synchronized request enables"

# Resets in functional mode
[[crossing]]
scheme = "reset"
from = ["tx_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a sync_cell and a tree of reset registers"

# Resets in scan shift
[[crossing]]
scheme = "other"
from = ["tx_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers and trees, so the resets come straight from the ports in test"

# Density rules of the kit, met by the fill in the GDS
[decks]
density = true

# Release 2.0 size, from the plan's count of partial products
[[goal]]
figure = "synth_cells"
max = 47500

# Release 2.0 outline: 1,746.24 x 1,171.80 um, sized at RTL freeze for 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 2046245

# Release 2.1 workload power, about 10% under release 2.0's 25.65 mW
[[goal]]
figure = "power_mw"
max = 23.0

# Release 2.1 setup margin at the slow corner, which leaves room for the 0.22 ns that the fill took in release 2.0
[[goal]]
figure = "setup_slack_ns"
min = 0.30

# Release 2.0 footprint, from the floorplan that make rebuilds from release 2.0's commit
[frozen]
start = "build/nizwa_tx/ref/nizwa_tx/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.1 is a drop-in for release 2.0, so the chip's floorplan and routing must see the same die, core, pins and pin order"
