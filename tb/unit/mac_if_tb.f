+define+FUNCTIONAL
rtl/clock_gate.sv
rtl/sram_2p_512x32.sv
rtl/mac_if.sv
tb/cells/sg13g2_slgcp_1.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
tb/unit/mac_if_tb.sv
