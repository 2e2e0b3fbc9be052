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

# CLOCK PORTS
# The SDC drives every port, the clocks too, with a buf_2, which reaches the 0.250 ns clock-path limit at ss at
# about 0.03 pF. Each clock port drives a clkbuf_4 (0.002 pF) at the row point nearest its pin, across the edge
# channel, and the clkbuf_4 drives a clkbuf_16 beside it, which drives the clk_core trunk (flow/clock_trunk.tcl)
# or the tree that the builder makes for clk_ft and clk_cfg. In run 27 the ports drove 115 um (clk_core), 470 um
# (clk_ft) and 63 um (clk_cfg) to their first cells, 0.286, 0.892 and 0.232 ns at ss. A clkbuf_16 as the first
# cell (0.007 pF) read 0.231 ns at ss on placement estimates.
# The port's net and the net between the two cells are held and routed on met3 and met4.
proc nearest_row_point {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        set row_x [expr {max([$box xMin] + 4 * $dbu, min($x * $dbu, [$box xMax] - 4 * $dbu))}]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($row_x - $x * $dbu) + abs($row_y - $y * $dbu)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [expr {$row_x / double($dbu)}] [expr {$row_y / double($dbu)}]]
        }
    }
    return [lrange $best 1 2]
}
proc pin_center {port} {
    set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set port_cells {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_nets {}
foreach port [lsort -unique $clock_ports] {
    set port_net [[$block findBTerm $port] getNet]
    set loads [$port_net getITerms]
    foreach iterm $loads {
        $iterm disconnect
    }
    lassign [nearest_row_point {*}[pin_center $port]] x y
    set input $port_net
    lappend port_nets [$port_net getName]
    foreach {cell suffix} {sky130_fd_sc_hd__clkbuf_4 port_buffer sky130_fd_sc_hd__clkbuf_16 port_driver} {
        set master [[ord::get_db] findMaster $cell]
        set inst [odb::dbInst_create $block $master "${port}_$suffix"]
        set output [odb::dbNet_create $block "${port}_${suffix}_out"]
        $output setSigType CLOCK
        [$inst findITerm A] connect $input
        [$inst findITerm X] connect $output
        $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        $inst setPlacementStatus PLACED
        lappend port_cells [$inst getName]
        set input $output
    }
    lappend port_nets "${port}_port_buffer_out"
    foreach iterm $loads {
        $iterm connect $input
    }
    set port_output($port) $input
    lassign [pin_center $port] pin_x pin_y
    puts [format "%s: clkbuf_4 and clkbuf_16 at %.1f %.1f um, %.1f um from the pin, %d loads" $port $x $y \
        [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [llength $loads]]
}

# RESET PORTS
# A reset port whose nearest load stands more than 100 um from its pin drives a buf_8 at the row point nearest the
# pin. rst_ft_n's synchronizer stands about 500 um down the channel from its north-edge pin; driven by the SDC's
# buf_2, that wire read 1.013 ns of slew at ss, over the 1.0 ns limit, and the path to the reset mux missed its
# 4.8 ns bound by 0.116 ns (run 30). A reset port is an input whose net reaches a reset mux through repeaters:
# the three resets and test_mode, which selects the muxes' inputs.
set reset_port_cells {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set reset_port 0
    foreach load [lindex [fanout_of $net] 0] {
        if {[lsearch -exact $reset_muxes [[lindex $load 0] getInst]] >= 0} {
            set reset_port 1
        }
    }
    if {!$reset_port} {
        continue
    }
    lassign [pin_center [$bterm getName]] pin_x pin_y
    set nearest 1e9
    foreach iterm [$net getITerms] {
        lassign [center_of [$iterm getInst]] x y
        set nearest [expr {min($nearest, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {$nearest <= 100.0} {
        continue
    }
    set location [nearest_row_point $pin_x $pin_y]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [$net getName]] -location $location \
        -buffer_name reset_port_buffer -net_name reset_port]
    lappend reset_port_cells [get_full_name $buffer]
    puts [format "%s: nearest load %.1f um from the pin; buf_8 at %.1f %.1f um" [$bterm getName] $nearest {*}$location]
}

# CLOCK GATE COPIES
source flow/gate_clones.tcl

# SRAM CLOCK PINS
# Each of the 28 SRAM clock pins gets its own driver at the nearest row before the tree is built, so that the tree
# builder balances the driver with the registers: a clkbuf_16 added after the tree left the pins 0.14 to 0.29 ns
# late at ss. FFT256A clk0 faces the north core edge and lies about 400 um from the nearest row, where a clkbuf_16
# gave 170 to 220 ps of slew at ss; a pin that far gets clkinv_8 into clkinv_16, whose edge is faster at that load.

# Distance in microns from a point to the nearest row
proc row_distance {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set nearest 1e9
    foreach row [$block getRows] {
        set box [$row getBBox]
        set outside_x [expr {max([$box xMin] - $x * $dbu, 0, $x * $dbu - [$box xMax])}]
        set outside_y [expr {max([$box yMin] - $y * $dbu, 0, $y * $dbu - [$box yMax])}]
        set nearest [expr {min($nearest, ($outside_x + $outside_y) / double($dbu))}]
    }
    return $nearest
}
set offset 4.0
set sram_drivers {}
foreach pin [get_pins -hierarchical {*u_macro/clk0 *u_macro/clk1}] {
    set iterm [$block findITerm [get_full_name $pin]]
    set pin_box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
    set left [expr {[microns [$macro_box xMin]] - $offset}]
    set right [expr {[microns [$macro_box xMax]] + $offset}]
    set below [expr {[microns [$macro_box yMin]] - $offset}]
    set above [expr {[microns [$macro_box yMax]] + $offset}]
    set candidates {}
    foreach {site_x site_y} [list $left $y $right $y $x $below $x $above] {
        if {[row_distance $site_x $site_y] < $offset} {
            lappend candidates [expr {abs($site_x - $x) + abs($site_y - $y)}] [list $site_x $site_y]
        }
    }
    lassign [lsort -real -stride 2 -index 0 $candidates] distance location
    if {$distance < 100.0} {
        lappend sram_drivers [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [list $pin] \
            -location $location -buffer_name sram_clock_buffer -net_name sram_clock]
        continue
    }
    set name "sram_clock_[$iterm getId]"
    set clock_net [$iterm getNet]
    set middle [odb::dbNet_create $block "${name}_middle"]
    set output [odb::dbNet_create $block "${name}_output"]
    set first [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8] "${name}_inverter_0"]
    set second [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_16] "${name}_inverter_1"]
    $iterm disconnect
    [$first findITerm A] connect $clock_net
    [$first findITerm Y] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm Y] connect $output
    $iterm connect $output
    foreach inst [list $first $second] {
        $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend sram_drivers [$inst getName]
    }
}
# Rows stop 4 um short of a macro, so the strip between the feed-through fence and B1 or B6 holds no clkbuf_16,
# and legalization pushed those drivers 200 um away (0.18 to 0.20 ns of slew at ss). A driver within 12 um of a
# fence joins its group and stands inside it; so do the clock ports' and reset ports' buffers.
set margin [expr {12 * $dbu}]
foreach driver [concat $sram_drivers $port_cells $reset_port_cells] {
    set name [expr {[regexp {_p_} $driver] ? [get_full_name $driver] : $driver}]
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} {
            continue
        }
        foreach box [$region getBoundaries] {
            if {$x > [$box xMin] - $margin && $x < [$box xMax] + $margin && $y > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
                $group addInst $inst
                puts "SRAM clock driver $name joins the fence [$group getName]"
            }
        }
    }
}
set_dont_touch $sram_drivers
set_dont_touch [get_cells $port_cells]
set_dont_touch [get_nets $port_nets]
set_net_routing -layers met3-met4 [get_nets $port_nets]
# The router takes these nets for signal nets and put the 414 um wire to FFT256A clk0 on met2, 161 ps at ss after
# global route; on the tree's layers it reads 119 ps
set_net_routing -layers met3-met4 [get_nets -of_objects [get_pins -hierarchical {*u_macro/clk0 *u_macro/clk1}]]
detailed_placement

# CLOCK TREES
# clk_core, clk_ft and clk_cfg each get a tree; clk_core's runs through the lane and delay-line clock gates and their
# copies to their registers and reaches the SRAM clock pins through their drivers. Skew is held to 150 ps, under
# 2% of clk_core's period, and the register clock pins aim at 120 ps of slew at the slow corner, which leaves 30 ps
# under the 150 ps aim for the routed wires.
source flow/clock_trunk.tcl
# The builder aims its own nets at the clock-path limit, and the routed wires then took 35 pins over the SDC's
# 0.250 ns (run 28, up to 0.313 ns at ss). For the build alone the limit is 0.200 ns; the SDC is read again below.
set_max_transition 0.200 -clock_path [all_clocks]
clock_tree_synthesis -max_skew 0.150 -max_slew 0.120 -apply_ndr none

# TIMING AFTER THE TREE
# Port budgets follow the tree, so the SDC is read again with the clocks propagated.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
free_scan_enable
estimate_parasitics -placement
# The repair of the tree sizes its cells against the clock-path limit in force, so it keeps the build's 0.200 ns.
# Under the SDC's 0.250 ns it took weak cells as delays, and 197 tree nets read over 0.200 ns on placement estimates
# (run 40), some of them over 0.250 ns once routed; with the build's limit none did, and the latency spread at the
# sinks fell from 0.199 to 0.125 ns.
set_max_transition 0.200 -clock_path [all_clocks]
repair_clock_tree -max_skew 0.150 -max_slew 0.120
read_sdc $::env(FUNC_SDC)
free_scan_enable
estimate_parasitics -placement
repair_design
# Setup is repaired at ss and hold at ff; 0.1 ns of margin on each covers the routed wires to come.
repair_timing -setup -setup_margin 0.10 -skip_buffer_removal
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
set cell_count 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
        incr cell_count
    }
}
puts $report "standard cells, taps left out: $cell_count"
puts $report [format "clk_core mean arrival at %d register clock pins: %.3f ns (ss)" $register_count $register_mean]
puts $report [format "%-36s %10s %10s" "SRAM clock pin" "arrival" "vs mean"]
foreach pin [get_pins -hierarchical {*u_macro/clk0 *u_macro/clk1}] {
    set arrival [get_property $pin arrival_max_rise]
    puts $report [format "%-36s %10.3f %+10.3f" [get_full_name $pin] $arrival [expr {$arrival - $register_mean}]]
}

# Trunk leaves: arrival and slew at the driver of each tap net and of the lane gates' branch, at the slow corner
puts $report [format "%-36s %10s %10s" "clk_core trunk leaf" "arrival" "slew"]
foreach net $leaf_nets {
    set driver [$net getFirstOutput]
    set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
    puts $report [format "%-36s %10.3f %10.3f" [$net getName] [get_property $pin arrival_max_rise] [get_property $pin slew_max]]
}

# Registers behind each clock gate of clk_core against the mean arrival of all registers, at the slow corner
puts $report [format "%-44s %6s %8s %8s %8s" "clk_core clock gate" "loads" "min" "mean" "max"]
foreach gate [$block getInsts] {
    if {![regexp {dlclkp} [[$gate getMaster] getName]]} {
        continue
    }
    set arrivals {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set output [output_of [$iterm getInst]]
            if {[is_repeater [[[$iterm getInst] getMaster] getName]] && $output ne "NULL"} {
                lappend pending [$output getNet]
            } else {
                lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
            }
        }
    }
    set arrivals [lsort -real $arrivals]
    set sum 0.0
    foreach value $arrivals {
        set sum [expr {$sum + $value}]
    }
    puts $report [format "%-44s %6d %+8.3f %+8.3f %+8.3f" [$gate getName] [llength $arrivals] [expr {[lindex $arrivals 0] - $register_mean}] \
        [expr {$sum / [llength $arrivals] - $register_mean}] [expr {[lindex $arrivals end] - $register_mean}]]
}
close $report
report_corner_slack $report_file "functional mode, scan_en free"
report_tns >> $report_file
foreach corner {ss ff} {
    report_clock_skew -corner $corner -digits 3 >> $report_file
    report_clock_latency -corner $corner -digits 3 >> $report_file
}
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
