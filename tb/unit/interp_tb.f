--timescale 1ns/1ps
../cells/sg13g2_slgcp_1.sv
../../rtl/clock_gate.sv
../../rtl/interp.sv
interp_tb.sv
