+define+FUNCTIONAL
rtl/clock_gate.sv
tb/cells/sg13g2_slgcp_1.sv
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
rtl/sram_1p_64x64.sv
rtl/sram_2p_256x32.sv
rtl/ifft_position.sv
rtl/ifft_stage.sv
rtl/ifft_twiddle_rom.sv
rtl/ifft_booth.sv
rtl/ifft_twiddle.sv
rtl/ifft_twiddle_span4.sv
rtl/ifft.sv
rtl/reorder.sv
tb/unit/ifft_tb.sv
