include = "signoff/nizwa_tx.limits.toml"
design = "build/idle_zero/design.json"

[[mode]]
name = "func"
sdc = ["constraints/nizwa_tx_func.sdc", "constraints/nizwa_tx_crossings.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nizwa_tx_shift.sdc", "constraints/nizwa_tx_crossings.sdc"]

[files]
synth = "build/idle_zero/synth/synth.v"
def = "build/idle_zero/layout/final.def"
gds = "build/idle_zero/layout/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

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

# Metal-only change on the 1.1 layout
[frozen]
start = "build/nizwa_tx/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree", "netlist"]
layers = ["Metal5", "Via4", "TopMetal1", "TopVia1"]
# The check names a changed connection after the cell whose input moved, so the 24 gates that take the
# spares' zeros stand here. The spares themselves keep their inputs and appear in no change.
except = [
    "_076249_", "_076251_", "_076253_", "_076255_", "_076257_", "_076259_", "_076261_", "_076263_",
    "_076265_", "_076267_", "_076269_", "_076271_", "_079973_", "_079975_", "_079977_", "_079979_",
    "_079981_", "_079983_", "_079985_", "_079987_", "_079989_", "_079991_", "_079993_", "_079995_",
]
reason = "the idle-zero ECO moves the hold input of each output register's multiplexer (a22oi_1, and nor2b_1 for dfe_q[8]) from the register's Q to the zero output of a spare inverter whose input is tied high: spare_back_13_inv_2_0, spare_back_13_inv_2_1 and spare_core_09_inv_2_0"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The bench must catch 1.1's output registers in the patched copy
[[fault]]
name = "rtl_patch_reverted"
build = "patch -R --no-backup-if-mismatch build/idle_zero/src/rtl/out_stage.sv eco/idle_zero/rtl.patch"
fails = "bench"
