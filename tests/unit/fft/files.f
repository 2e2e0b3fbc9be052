rtl/chan_sram_256x32.sv
rtl/chan_sram_512x32.sv
rtl/chan_fft_cos_table.sv
rtl/chan_fft_twiddle.sv
rtl/chan_fft_cmul.sv
rtl/chan_fft_rotator.sv
rtl/chan_clk_gate.sv
rtl/chan_fft_butterfly_reg.sv
rtl/chan_fft_butterfly_ram.sv
rtl/chan_fft_input.sv
rtl/chan_fft.sv
rtl/chan_framer.sv
tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/lanes/clock_gate_cell.sv
tests/unit/fft/fft_tb.sv
