include = "signoff/nizwa_tx_tall.limits.toml"
design = "design_tall.json"

[[mode]]
name = "func"
sdc = ["constraints/nizwa_tx_func.sdc", "constraints/nizwa_tx_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nizwa_tx_shift.sdc", "constraints/nizwa_tx_crossings.sdc"]

[files]
synth = "build/nizwa_tx_tall/synth.v"
def = "build/nizwa_tx_tall/final.def"
gds = "build/nizwa_tx_tall/final.gds"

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
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_tall_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/stf"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_tall_tb.sv"]
plusargs = ["+test=single +cases=tests/cases/pilots"]

[[extra_bench]]
top = "nizwa_tx_tb"
files = ["tb/mac_model.sv", "tb/dfe_model.sv", "tb/ring_driver.sv", "tb/nizwa_tx_tall_tb.sv"]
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

# Size of nizwa_tx, whose synthesized netlist the derivative's equals but for the top module's name
[[goal]]
figure = "synth_cells"
max = 47500

# nizwa_tx's ports, from its floorplan that make builds in the same tree
# The start is nizwa_tx's floorplan with the derivative's module name, which make signoff-tall copies before the
# run. The power, setup and die goals stand in the locked limits.
[frozen]
start = "build/nizwa_tx_tall/nizwa_tx_floorplan.def"
keep = ["ports"]
reason = "the pins, their edges and their order differ by design, being the derivative's own targets for the second chip, while the ports must stay nizwa_tx's, with the same names, directions and widths"

# The derivative's outline, sized at its RTL freeze for 52% starting utilization: 1,168.80 x 1,746.36 um
[[goal]]
figure = "die_area_um2"
max = 2041146
