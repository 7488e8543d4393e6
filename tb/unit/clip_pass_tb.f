rtl/clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/clip_rsqrt.sv
rtl/clip_gain.sv
rtl/clip_filter.sv
rtl/clip_pass.sv
tb/unit/clip_pass_tb.sv
