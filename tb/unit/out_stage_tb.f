rtl/clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/out_stage.sv
tb/unit/out_stage_tb.sv
