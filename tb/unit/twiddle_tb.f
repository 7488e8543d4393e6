rtl/ifft_twiddle_rom.sv
rtl/ifft_booth.sv
rtl/ifft_twiddle.sv
rtl/ifft_twiddle_span4.sv
tb/unit/twiddle_tb.sv
