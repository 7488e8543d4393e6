rtl/ifft_twiddle_rom.sv
rtl/ifft_booth.sv
rtl/ifft_twiddle.sv
tb/unit/twiddle_tb.sv
