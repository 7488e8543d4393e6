rtl/clock_gate.sv
rtl/sched.sv
tb/cells/sg13g2_slgcp_1.sv
tb/unit/sched_tb.sv
