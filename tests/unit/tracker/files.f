--timescale 1ns/1ps
rtl/chan_clk_gate.sv
tests/unit/lanes/clock_gate_cell.sv
rtl/chan_sram_512x32.sv
rtl/chan_tracker_update.sv
rtl/chan_tracker.sv
rtl/chan_dispatch.sv
tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
tests/unit/tracker/tb_tracker.sv
