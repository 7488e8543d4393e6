rtl/clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/sync_cell.sv
rtl/reset_tree.sv
tb/unit/reset_tree_tb.sv
