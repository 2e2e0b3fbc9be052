# GEOMETRY
# Row S and row N macros touch the core's bottom and top; the band macros (FRM, FFT512) stand between them.
set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row_s_uy $core_ly
set row_n_ly $core_uy
set band_macro_ly $core_uy
set band_macro_uy $core_ly
set north_row {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[microns [expr {[$core yMax] - [$box yMax]}]] < 7.0} {
        set row_n_ly [expr {min($row_n_ly, [microns [$box yMin]])}]
        lappend north_row [list [microns [$box xMin]] [microns [$box xMax]]]
    } elseif {[microns [expr {[$box yMin] - [$core yMin]}]] < 7.0} {
        set row_s_uy [expr {max($row_s_uy, [microns [$box yMax]])}]
    } else {
        set band_macro_ly [expr {min($band_macro_ly, [microns [$box yMin]])}]
        set band_macro_uy [expr {max($band_macro_uy, [microns [$box yMax]])}]
    }
}
# The feed-through channel is the widest gap in row N; the trunk climbs its middle.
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
set channel_x [expr {($channel_lx + $channel_ux) / 2.0}]

# H NODES
# The root stands at the middle of the core width, halfway between the two strips. The first split goes up and
# down to the strips, the second a quarter of the core width east and west, the third an eighth.
set strip_low [expr {($row_s_uy + $band_macro_ly) / 2.0}]
set strip_high [expr {($band_macro_uy + $row_n_ly) / 2.0}]
set root_x [expr {($core_lx + $core_ux) / 2.0}]
set root_y [expr {($strip_low + $strip_high) / 2.0}]
set quarter [expr {($core_ux - $core_lx) / 4.0}]
set eighth [expr {$quarter / 2.0}]

# A branch takes one clkinv_16 for each piece of met3 or met4 of this length, or part of one: such a piece into
# the next one's input makes 0.14 pF, about 0.15 ns of slew at ss, under the SDC's 0.250 ns clock-path limit.
# The first inverter stands at the branch's start. Branches from one split are equal, so they hold the same stages; where
# the stages from the foot to a tap are odd, the feed takes one more, so that every tap keeps the clock's polarity.
set piece 450.0
set trunk_cell sky130_fd_sc_hd__clkinv_16
# Capacitance in pF: met3 per um, and the inputs of a clkinv_16 and a clkinv_8 (Liberty ss_100C_1v60)
set wire_cap 0.000215
set trunk_input_cap 0.0383
set gate_input_cap 0.0204

# Fences that a trunk buffer may land in
set fences {}
foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL"} {
        foreach box [$region getBoundaries] {
            lappend fences [list $group [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
        }
    }
}

set trunk_insts {}
set trunk_nets {}
proc trunk_buffer {name x y input {cell ""}} {
    global block dbu trunk_cell trunk_insts trunk_nets fences
    set master [[ord::get_db] findMaster [expr {$cell eq "" ? $trunk_cell : $cell}]]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
    foreach fence $fences {
        lassign $fence group lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} {
            $group addInst $inst
        }
    }
    lappend trunk_insts $inst
    lappend trunk_nets $output
    return $output
}

# Inverters along a branch from (x0, y0) to (x1, y1), first along y and then along x; the first stands at the
# start. The last inverter drives the cells at the branch's end (end_load, in pF), the others one inverter each,
# so the last piece is shorter by the difference and every inverter of the branch drives the same load: at the
# tap splits, where two clkinv_16 and two clkinv_8 stand, equal steps gave the last net 0.207 pF and 0.247 to
# 0.266 ns of slew at ss after routing. Returns the net that the last one drives to (x1, y1).
proc piece_count {length} {
    global piece
    return [expr {max(1, int(ceil($length / $piece - 1e-6)))}]
}
proc trunk_branch {name input x0 y0 x1 y1 count end_load {first_cell ""}} {
    global wire_cap trunk_input_cap
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set step_length [expr {min($length, ($length + ($end_load - $trunk_input_cap) / $wire_cap) / double($count))}]
    set net $input
    for {set step 0} {$step < $count} {incr step} {
        set along [expr {$step_length * $step}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set y $y1
            set rest [expr {$along - abs($y1 - $y0)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
        }
        set net [trunk_buffer "${name}_$step" $x $y $net [expr {$step == 0 ? $first_cell : ""}]]
    }
    return $net
}

# SINKS
# Every pin that the clock port's clkbuf_16 drives (flow/cts.tcl, CLOCK PORTS): register, clock-gate and gate-copy
# clock pins and the SRAM clock drivers.
set port_net $port_output(clk_core)
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# TRUNK
# The clock port's clkbuf_16 at the row nearest the pin is the trunk's foot; it drives the first inverter of the
# feed, which climbs the channel's middle to the root.
# The SRAM clock drivers are held with dont_touch, which is lifted for the move alone.
set held {}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
    $iterm disconnect
}
set foot_y [expr {$core_ly + 4.0}]
set feed_count [piece_count [expr {abs($root_y - $foot_y) + abs($root_x - $channel_x)}]]
set side_count [piece_count [expr {max($strip_high - $root_y, $root_y - $strip_low)}]]
set half_count [piece_count $quarter]
set end_count [piece_count $eighth]
if {($feed_count + $side_count + $half_count + $end_count) % 2} {
    incr feed_count
}
set split_load [expr {2 * $trunk_input_cap}]
set tap_split_load [expr {2 * $trunk_input_cap + 2 * ($end_count > 1 ? $trunk_input_cap : $gate_input_cap)}]
set root [trunk_branch clock_trunk_feed $port_net $channel_x $foot_y $root_x $root_y $feed_count $split_load]
set taps {}
foreach {side y} [list south $strip_low north $strip_high] {
    set middle [trunk_branch clock_trunk_$side $root $root_x $root_y $root_x $y $side_count $split_load]
    foreach {half x} [list west [expr {$root_x - $quarter}] east [expr {$root_x + $quarter}]] {
        set branch [trunk_branch clock_trunk_${side}_$half $middle $root_x $y $x $y $half_count $tap_split_load]
        foreach {end tap_x} [list 0 [expr {$x - $eighth}] 1 [expr {$x + $eighth}]] {
            set tap [trunk_branch clock_trunk_${side}_${half}_$end $branch $x $y $tap_x $y $end_count $trunk_input_cap]
            set gate_tap [trunk_branch clock_trunk_${side}_${half}_${end}_gates $branch $x $y $tap_x $y $end_count \
                $trunk_input_cap sky130_fd_sc_hd__clkinv_8]
            lappend taps [list $tap $tap_x $y $gate_tap]
        }
    }
}

# TAPS
# Each tap has two nets from one branch point: one for the registers and SRAM clock drivers, one for the clock
# gates and their copies (flow/gate_clones.tcl), each of which stands amid its own registers. The gates' net
# starts with a clkinv_8: with four clkinv_16 inputs the branch point read 0.266 ns at ss after routing, and a
# clkinv_8 takes half the load of a clkinv_16. A gated register sees the clock after the gate and the gate's own tree (about 0.9 ns at ss); with the
# gates on a net of their own, the tree builder reaches them in a few levels, and that time runs beside the
# deeper tree of the ungated registers instead of after it. Every sink joins its nearest tap.
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [center_of $inst] x y
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y gate_net
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [expr {[regexp {dlclkp} [[$inst getMaster] getName]] ? $gate_net : $net}]
            set best_distance $distance
        }
    }
    $iterm connect $best
}
foreach inst $held {
    $inst setDoNotTouch 1
}
foreach tap $taps {
    lassign $tap net x y gate_net
    foreach leaf [list $net $gate_net] {
        set count 0
        foreach iterm [$leaf getITerms] {
            if {[$iterm isInputSignal]} {
                incr count
            }
        }
        puts [format "clock tap %-40s at %7.1f %7.1f: %5d sinks" [$leaf getName] $x $y $count]
    }
}

detailed_placement
# The tree builder balances every sink behind the trunk, the gated ones included, but would buffer the trunk's
# own nets too: they and the foot's net are held, and the tap nets are left to it.
foreach inst $trunk_insts {
    set_dont_touch [get_cells [$inst getName]]
}
set leaf_nets [concat {*}[lmap tap $taps {list [lindex $tap 0] [lindex $tap 3]}]]
set held_nets {}
foreach net [concat [list $port_net] $trunk_nets] {
    if {[lsearch -exact $leaf_nets $net] < 0} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_nets $held_nets]
set_net_routing -layers met3-met4 [get_nets $held_nets]
puts "clk_core trunk: [llength $trunk_insts] cells, [llength $taps] taps, inverters from the foot to a tap: feed $feed_count, side $side_count, half $half_count, end $end_count"
