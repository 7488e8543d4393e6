+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
rtl/sram_1p_64x64.sv
tb/cells/sg13g2_slgcp_1.sv
rtl/clock_gate.sv
rtl/window.sv
rtl/interp.sv
rtl/state_arb.sv
tb/unit/window_tb.sv
