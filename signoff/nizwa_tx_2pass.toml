include = "signoff/nizwa_tx_2pass.limits.toml"
design = "design_2pass.json"

[[mode]]
name = "func"
sdc = ["constraints/nizwa_tx_func.sdc", "constraints/nizwa_tx_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nizwa_tx_shift.sdc", "constraints/nizwa_tx_crossings.sdc"]

[files]
synth = "build/nizwa_tx_2pass/synth.v"
def = "build/nizwa_tx_2pass/final.def"
gds = "build/nizwa_tx_2pass/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The edges run, beside the locked bench's twelve runs that the design description lists
# A design description holds at most twelve runs, so this run counts for coverage and mutants but not at a release.
[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model_2pass.sv", "tb/ring_driver.sv", "tb/nizwa_tx_2pass_tb.sv"]
plusargs = ["+test=edges"]

# One-frame runs of their own: the frame's STF, its pilot sets, and clip gains of exactly 32768 on odd samples
[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model_2pass.sv", "tb/ring_driver.sv", "tb/nizwa_tx_2pass_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/2pass/stf"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model_2pass.sv", "tb/ring_driver.sv", "tb/nizwa_tx_2pass_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/2pass/pilots"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model_2pass.sv", "tb/ring_driver.sv", "tb/nizwa_tx_2pass_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/2pass/cliptie"]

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

# Size with two passes: release 2.1's 45,311 cells, a second pass of 9,471 and about 3,000 for the longer replay
# give about 57,800. The first synthesis of the two-pass RTL gave 56,487, so the goal of 60,000 stands.
[[goal]]
figure = "synth_cells"
max = 60000

# Setup margin at the slow corner, as for release 2.1, which leaves room for the fill's effect on timing
[[goal]]
figure = "setup_slack_ns"
min = 0.30

# Two-pass outline, sized at the derivative's RTL freeze for 52% starting utilization: 1,908.96 x 1,277.64 um
[[goal]]
figure = "die_area_um2"
max = 2438964
