# Gibsons-CHAN channelizer: the specification's limits for the one flat level.
# Source: the block requirements (Targets; Function; Known risks).
kind = "block"
kit = "sky130hd"
# Planned size about 90,000 cells.
cells = 90000

[limits]
# Static IR drop within 3% per rail.
ir_drop_pct = 3

[routing]
# Signals on met1 to met4; the grid on met4 and met5.
top_layer = "met4"
top_supply_layer = "met5"

[power]
# Macro power taken for the IR drop: 3 mW per 256x32, 4 mW per 512x32.
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 3.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 4.0

# Clocks. Corners are the kit's defaults: ss_100C_1v60 for setup, ff_n40C_1v95 for hold, tt_025C_1v80.
# Uncertainty: setup 3% of each period, hold 50 ps.
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.289]

[[timing.clock]]
name = "clk_ft"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Scan shift at 25 MHz on every clock.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets in functional mode, counted from the mean clock arrival at the registers.
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["rpt_*"]
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["ft_in*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ft_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Drivers and loads of every port, clocks too, in every mode.
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# Throughput and the report bound, from the bench's workload run.
# Clocks from one spectrum to the next at the full feed: one per 1,024-clock block.
[[goal]]
figure = "bench_block_cycles"
max = 1024

# Worst clocks from a report's acceptance at the port to its entry, bypassed to dispatch.
[[goal]]
figure = "bench_report_latency"
max = 5

# A lane finishes a window in 8 clocks: 128 windows per lane per block.
[[goal]]
figure = "windows_per_lane"
value = "bench_windows_per_block / bench_lanes"
min = 128

# Outline, added at RTL freeze: a 2:1 rectangle at 52% starting utilization (standard cells after the
# scan-flop swap over the core less the macros), which the frozen netlist reaches at 3,426.08 x 1,713.04 um.
[[goal]]
figure = "die_area_um2"
max = 5870000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
