rtl/sync_cell.sv
rtl/reset_tree.sv
tb/unit/reset_tree_tb.sv
