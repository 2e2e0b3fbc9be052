source flow/corners.tcl
read_sdc $::env(FUNC_SDC)

# Scan shift paths and the scan_en tree get hold repair only if scan_en is free, so the flow times it as an input
# of each clock that changes at the mean register clock arrival, towards that clock's own registers only.
# Its setup is not timed here: at the functional periods the clock gates' SCE checks would ask for more than
# shift needs, and shift at 40 ns is timed by sign-off.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    set option {}
    foreach clock {clk_core clk_ft clk_cfg} {
        set_input_delay {*}[at_mean_arrival $clock] 0.0 {*}$option [get_ports scan_en]
        set option -add_delay
    }
    set_false_path -setup -from [get_ports scan_en]
    foreach launch {clk_core clk_ft clk_cfg} {
        foreach capture {clk_core clk_ft clk_cfg} {
            if {$launch ne $capture} {
                set_false_path -from [get_clocks $launch] -through [get_ports scan_en] -to [get_clocks $capture]
            }
        }
    }
}

# RESET TREES
# Placement left each synchronized reset as a chain of up to 19 repeaters, which misses recovery at ss.
# Each reset synchronizer's output gets a buffer tree by location, as scan_en has.
source flow/fanout_tree.tcl
set reset_muxes {}
foreach inst [$block getInsts] {
    if {[regexp {(^|[./])u_bypass$} [$inst getName]]} {
        lappend reset_muxes $inst
    }
}
set reset_trees {}
foreach inst $reset_muxes {
    set net [[$inst findITerm X] getNet]
    lappend reset_trees [list [$inst getName] {*}[rebuild_fanout_tree $net "reset_[$inst getId]"]]
}
detailed_placement

# CLOCK TREES
# clk_core, clk_ft and clk_cfg each get a tree; clk_core's runs through the lane clock gates to their registers and
# takes the 28 SRAM clock pins as sinks. Skew is held to 150 ps, under 2% of clk_core's period, and the register
# clock pins aim at 120 ps of slew at the slow corner, which leaves 30 ps under the 150 ps limit for the routed wires.
clock_tree_synthesis -max_skew 0.150 -max_slew 0.120 -apply_ndr none

# SRAM CLOCK PINS
# From a shared leaf the wire to an SRAM clock pin broke the 150 ps slew limit at ss on routed layouts,
# so each of the 28 pins gets its own clkbuf_16 just outside the macro edge that holds the pin.
# Pins on an edge that faces the core boundary get theirs at the nearest row, up to 400 um away (FRM and FFT256A clk0).
set offset 4.0
foreach pin [get_pins -hierarchical {*u_macro/clk0 *u_macro/clk1}] {
    set iterm [$block findITerm [get_full_name $pin]]
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set edges [list \
        [expr {$x - [microns [$macro_box xMin]]}] [list [expr {[microns [$macro_box xMin]] - $offset}] $y] \
        [expr {[microns [$macro_box xMax]] - $x}] [list [expr {[microns [$macro_box xMax]] + $offset}] $y] \
        [expr {$y - [microns [$macro_box yMin]]}] [list $x [expr {[microns [$macro_box yMin]] - $offset}]] \
        [expr {[microns [$macro_box yMax]] - $y}] [list $x [expr {[microns [$macro_box yMax]] + $offset}]]]
    set location [lindex [lsort -real -stride 2 -index 0 $edges] 1]
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $pin] -location $location \
        -buffer_name sram_clock_buffer -net_name sram_clock
}
detailed_placement

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again with the clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable
estimate_parasitics -placement
repair_clock_tree -max_skew 0.150 -max_slew 0.120
estimate_parasitics -placement
repair_design
# Setup is repaired at ss and hold at ff; 0.1 ns of margin on each covers the routed wires to come.
repair_timing -setup -setup_margin 0.10
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
# SRAM clock pins against the mean clk_core arrival at the registers, at the slow corner
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock clk_core -clock_pins] {
    if {![string match *u_macro/* [get_full_name $pin]]} {
        set register_sum [expr {$register_sum + [get_property $pin arrival_max_rise]}]
        incr register_count
    }
}
set register_mean [expr {$register_sum / $register_count}]
set report_file $::env(REPORT_DIR)/4_cts_timing.rpt
set report [open $report_file w]
foreach entry $reset_trees {
    lassign $entry name loads removed levels
    puts $report "reset tree of $name: $loads loads, $removed repeaters removed, buffers per level from the leaves: $levels"
}
puts $report [format "clk_core mean arrival at %d register clock pins: %.3f ns (ss)" $register_count $register_mean]
puts $report [format "%-36s %10s %10s" "SRAM clock pin" "arrival" "vs mean"]
foreach pin [get_pins -hierarchical {*u_macro/clk0 *u_macro/clk1}] {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-36s %10.3f %+10.3f" [get_full_name $pin] $arrival [expr {$arrival - $register_mean}]]
}
close $report
report_corner_slack $report_file "functional mode, scan_en free"
report_tns >> $report_file
report_clock_skew >> $report_file
report_clock_latency >> $report_file
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_cts -out_file $::env(REPORT_DIR)/4_cts_tree.rpt

write_db $::env(OUT_DB)

# SHIFT MODE
# Every clock at 40 ns with scan_en = 1: chain hold at the fast corner is read after the repair above.
read_sdc $::env(SHIFT_SDC)
file delete $::env(REPORT_DIR)/4_cts_shift_hold.rpt
report_corner_slack $::env(REPORT_DIR)/4_cts_shift_hold.rpt "shift mode"
report_checks -path_delay min -corner ff -group_path_count 5 -digits 3 >> $::env(REPORT_DIR)/4_cts_shift_hold.rpt
