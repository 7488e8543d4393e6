include = "signoff/nizwa_tx_135.limits.toml"
design = "design_135.json"

[[mode]]
name = "func"
sdc = ["constraints/nizwa_tx_135_func.sdc", "constraints/nizwa_tx_135_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nizwa_tx_shift.sdc", "constraints/nizwa_tx_135_crossings.sdc"]

[files]
synth = "build/nizwa_tx_135/synth.v"
def = "build/nizwa_tx_135/final.def"
gds = "build/nizwa_tx_135/final.gds"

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
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_135_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/stf"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_135_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/pilots"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_135_tb.sv"]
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

# Size at 135 MHz: release 2.1's 45,311 cells with upsizing, buffers and added registers give about 48,000.
# The first synthesis at 7.40 ns, of release 2.1's RTL before any retiming, gave 45,636, so the goal of
# 50,000 stands. Synthesis for delay then gave 44,984.
[[goal]]
figure = "synth_cells"
max = 50000

# nizwa_tx's ports and pin order, from its floorplan that make builds in the same tree
# The grade has an outline of its own, so the pins' shapes and places and the die are not kept. The start is
# nizwa_tx's floorplan with the grade's module name, which make signoff-135 copies before the run.
[frozen]
start = "build/nizwa_tx_135/nizwa_tx_floorplan.def"
keep = ["ports", "pin_order"]
reason = "the grade replaces nizwa_tx on the chip, whose routing to the macro must find the same ports on the same edges in the same order"

# The grade's outline, sized at its RTL freeze for 52% starting utilization: 1,751.04 x 1,175.58 um
[[goal]]
figure = "die_area_um2"
max = 2058488
