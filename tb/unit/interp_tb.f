tb/cells/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/interp.sv
tb/unit/interp_tb.sv
