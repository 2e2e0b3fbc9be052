source flow/setup.tcl

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# MACRO ROWS
# Row N macros touch the top of the core and row S macros its bottom, within the 6.9 um alignment step.
set core [$block getCoreArea]
set band_ly [microns [$core yMin]]
set band_uy [microns [$core yMax]]
set north_row {}
set band_macros_uy [microns [$core yMin]]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[microns [expr {[$core yMax] - [$box yMax]}]] < 7.0} {
        set band_uy [expr {min($band_uy, [microns [$box yMin]])}]
        lappend north_row [list [microns [$box xMin]] [microns [$box xMax]]]
    } elseif {[microns [expr {[$box yMin] - [$core yMin]}]] < 7.0} {
        set band_ly [expr {max($band_ly, [microns [$box yMax]])}]
    } else {
        set band_macros_uy [expr {max($band_macros_uy, [microns [$box yMax]])}]
    }
}

# FEED-THROUGH
# The channel is the widest gap between neighbours in row N.
set channel_lx 0.0
set channel_ux 0.0
set previous_ux ""
foreach span [lsort -real -index 0 $north_row] {
    lassign $span lx ux
    if {$previous_ux ne "" && $lx - $previous_ux > $channel_ux - $channel_lx} {
        set channel_lx $previous_ux
        set channel_ux $lx
    }
    set previous_ux $ux
}
set channel_width [expr {$channel_ux - $channel_lx}]

# ft_in on the north edge and ft_out on the south edge stand at the same x, bit 0 westmost, over the channel.
# met2 tracks lie at 0.23 + 0.46 n um; the pins take every second track.
set pitch 0.92
set first_x [expr {$channel_lx + ($channel_width - 130 * $pitch) / 2.0}]
set first_x [expr {floor(($first_x - 0.23) / 0.46) * 0.46 + 0.23}]
for {set bit 0} {$bit < 129} {incr bit} {
    set x [expr {$first_x + $bit * $pitch}]
    place_pin -pin_name "ft_in\[$bit\]" -layer met2 -location [list $x $die_height] -force_to_die_boundary
    place_pin -pin_name "ft_out\[$bit\]" -layer met2 -location [list $x 0.0] -force_to_die_boundary
}
set x [expr {$first_x + 129 * $pitch}]
place_pin -pin_name clk_ft -layer met2 -location [list $x $die_height] -force_to_die_boundary
place_pin -pin_name rst_ft_n -layer met2 -location [list [expr {$x + $pitch}] $die_height] -force_to_die_boundary

# clk_core enters on the south edge one free track east of ft_out, at the foot of the channel, so that its tree
# starts in the middle of the die's width rather than at its west end.
place_pin -pin_name clk_core -layer met2 -location [list [expr {$x + $pitch}] 0.0] -force_to_die_boundary

# clk_cfg enters on the west edge at the foot of the register port's strip, where rows reach the edge channel, so
# that its first cell stands beside the pin. Placed freely, it can face a macro and drive 170 um of port net, over the
# 0.250 ns clock-path limit at ss. met3 tracks lie at 0.34 + 0.68 n um.
set y [expr {ceil(($band_macros_uy + 4.0 - 0.34) / 0.68) * 0.68 + 0.34}]
place_pin -pin_name clk_cfg -layer met3 -location [list 0.0 $y] -force_to_die_boundary

# WEST EDGE: samples, register port, scan, core reset, register-port reset
set west {}
foreach pattern {smp_* scan_* test_mode rst_core_n rst_cfg_n} {
    foreach port [get_ports $pattern] {
        lappend west [get_name $port]
    }
}
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $band_ly $band_uy]

# The register port's 75 pins serve the register file east of FFT512, so they face the strip between FRM and
# row N. The strip between FRM and row S carries the transform and the read data of the banks west of the channel.
set register_port {}
foreach port [get_ports cfg_*] {
    lappend register_port [get_name $port]
}
set_io_pin_constraint -pin_names $register_port -region [format "left:%.2f-%.2f" $band_macros_uy $band_uy]

# EAST EDGE: reports and output
set east {}
foreach pattern {rpt_* out_*} {
    foreach port [get_ports $pattern] {
        lappend east [get_name $port]
    }
}
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" $band_ly $band_uy]

place_pins -hor_layers met3 -ver_layers met2 -min_distance 2 -min_distance_in_tracks

# REPORT
set report [open $::env(REPORT_DIR)/pins.rpt w]
puts $report [format "%-16s %-6s %10s %10s" port layer x y]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        set layer [[lindex [[lindex [$bpin getBoxes] 0] getTechLayer] 0] getName]
        puts $report [format "%-16s %-6s %10.2f %10.2f" [$bterm getName] $layer \
            [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
}
close $report

write_db $::env(OUT_DB)
