# MODE
# shift.sdc sets sdc_mode to shift and reads this file
if {[info exists ::sdc_mode]} {
    set constraint_mode $::sdc_mode
} else {
    set constraint_mode func
}
set clock_tree_ready [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# CLOCKS
if {$constraint_mode eq "shift"} {
    set clock_period(clk_core) 40.0
    set clock_period(clk_ft) 40.0
    set clock_period(clk_cfg) 40.0
} else {
    set clock_period(clk_core) 9.615
    set clock_period(clk_ft) 10.0
    set clock_period(clk_cfg) 40.0
}
foreach clock {clk_core clk_ft clk_cfg} {
    create_clock -name $clock -period $clock_period($clock) [get_ports $clock]
    # 3% of the period, rounded up to the picosecond
    set_clock_uncertainty -setup [expr {ceil(30.0 * $clock_period($clock)) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
if {$clock_tree_ready} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they take 10% each way at every corner
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# SLEW
# The SRAM Liberty limits addr and wmask to 0.04 ns, which no kit cell drives; the flow reads a copy without that limit.
# Every pin, those included, is held to 1.0 ns, two thirds of the cell library's 1.5 ns, which leaves room for extraction.
# A 0.5 ns limit cost 17% of cell area in repair at the first placement.
set_max_transition 1.0 [current_design]
# Every pin of the clock trees is held to 0.250 ns. Sign-off's clock-pin limit is 150 ps at tt, and a tree pin's
# slew at ss is 1.67 times its slew at tt (FFT256A clk0 in run 27: 0.160 ns at ss, 0.096 ns at tt).
set_max_transition 0.250 -clock_path [all_clocks]

# TEST CONTROLS
if {$constraint_mode eq "shift"} {
    # Scan shift: chains enabled and resets taken straight from the pins
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional use: scan enable and test mode are held low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# PORT BUDGETS
# The shift mode keeps the functional budgets in ns, which its 40 ns clocks meet with room
source /opt/signoff/sdc.tcl
set core_timing [at_mean_arrival clk_core]
set ft_timing [at_mean_arrival clk_ft]
set cfg_timing [at_mean_arrival clk_cfg]

# CLK_CORE: SAMPLES, REPORTS, OUTPUT
set_input_delay {*}$core_timing -min 0.0 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_timing -max 3.8 [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_timing -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$core_timing -max 4.3 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_timing -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_timing -max 4.3 [get_ports rpt_ready]
set_input_delay {*}$core_timing -min 0.0 [get_ports out_ready]
set_input_delay {*}$core_timing -max 4.8 [get_ports out_ready]
set_output_delay {*}$core_timing -min 0.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core_timing -max 4.8 [get_ports {out_valid out_data[*]}]

# CLK_FT: FEED-THROUGH
set_input_delay {*}$ft_timing -min 0.0 [get_ports {ft_in[*]}]
set_input_delay {*}$ft_timing -max 5.0 [get_ports {ft_in[*]}]
set_output_delay {*}$ft_timing -min 0.0 [get_ports {ft_out[*]}]
set_output_delay {*}$ft_timing -max 5.0 [get_ports {ft_out[*]}]

# CLK_CFG: REGISTER PORT
set_input_delay {*}$cfg_timing -min 0.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$cfg_timing -max 16.0 [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$cfg_timing -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$cfg_timing -max 16.0 [get_ports {cfg_ack cfg_rdata[*]}]

# SCAN PORTS
# Chains 0 to 5 run on clk_core, chain 6 on clk_ft and chain 7 on clk_cfg; their pins take 40% of that clock's period each way
foreach {chains clock setting} [list {0 1 2 3 4 5} clk_core $core_timing {6} clk_ft $ft_timing {7} clk_cfg $cfg_timing] {
    set budget [expr {0.4 * $clock_period($clock)}]
    foreach chain $chains {
        set_input_delay {*}$setting -min 0.0 [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$setting -max $budget [get_ports "scan_in\[$chain\]"]
        set_output_delay {*}$setting -min 0.0 [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$setting -max $budget [get_ports "scan_out\[$chain\]"]
    }
}

# RESETS
# Each reset pin is asserted asynchronously; in functional use it reaches only its synchronizers and in test mode every flop of its domain, so it is bounded to half a clk_core period or, in shift, to half the 40 ns period
if {$constraint_mode eq "shift"} {
    set reset_bound 20.0
} else {
    set reset_bound 4.8
}
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports {rst_core_n rst_ft_n rst_cfg_n}]
# Removal against an asynchronous pin edge has no clock to count from; the bound above covers the release
set_false_path -hold -from [get_ports {rst_core_n rst_ft_n rst_cfg_n}]

# TRACKER UPDATE RESERVE
# Synthesis keeps each module's hierarchy and names a kept module's cells behind a "/" (tools/synth.tcl sets
# ::sdc_kept_hierarchy); the layout and sign-off read the block flat, with a dot between levels
if {[info exists ::sdc_kept_hierarchy]} {
    set update_result_pins u_tracker/g_memory*.u_update/p0_wdata*/D
} else {
    set update_result_pins *u_update.p0_wdata*/D
}
if {$constraint_mode eq "func"} {
    # The tracker's one-cycle update (forward select, add, compare, step) keeps setup slack for the hysteresis change
    # that a later revision adds to the same stage, so its result register is held 3.8 ns early. The plan asks for at
    # least 1.5 ns; ECO 1's compare and step select add about 3.7 ns to this path at ss in the layout of its new cells.
    set_max_delay [expr {$clock_period(clk_core) - 3.8}] -to [get_pins $update_result_pins]
}

# CROSSINGS BETWEEN CLK_CFG AND CLK_CORE
# Levels cross through two-flop synchronizers, and the request registers and the held read word are read only after the synchronized request or acknowledge, so a register-to-register crossing is bounded to one clk_core period
set_max_delay -ignore_clock_latency $clock_period(clk_core) -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $clock_period(clk_core) -from [get_clocks clk_core] -to [get_clocks clk_cfg]
# Asynchronous clocks have no common edge for a hold check; the bounds above cover the crossing
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cfg]
