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

# Each clkinv_16 drives one piece of met3 or met4 of at most this length into the next one's input (0.09 pF,
# 0.12 ns of slew at ss). Every branch holds an even number of inverters, the first at its start, so that every
# split keeps the clock's polarity and two branches from one split have the same stages.
set piece 240.0
set trunk_cell sky130_fd_sc_hd__clkinv_16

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

# Inverters along a branch from (x0, y0) to (x1, y1), first along y and then along x, at equal steps of at most
# one piece; the first stands at the start. Returns the net that the last one drives to (x1, y1).
proc trunk_branch {name input x0 y0 x1 y1} {
    global piece
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set count [expr {2 * max(1, int(ceil($length / (2.0 * $piece) - 1e-6)))}]
    set net $input
    for {set step 0} {$step < $count} {incr step} {
        set along [expr {$length * $step / double($count)}]
        if {$along <= abs($y1 - $y0)} {
            set x $x0
            set y [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]
        } else {
            set y $y1
            set rest [expr {$along - abs($y1 - $y0)}]
            set x [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}]
        }
        set net [trunk_buffer "${name}_$step" $x $y $net]
    }
    return $net
}

# SINKS
# Every pin that the port drives: register and clock-gate clock pins and the SRAM clock drivers.
set port_net [[$block findBTerm clk_core] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# LANE CLOCK GATES
# Each lane's registers spread over most of the band east of the channel, so the tree behind a lane gate is the
# deepest of the clock (about 2 ns at ss), and the lane gates get the clock first. They move side by side to the
# middle of all lane registers and take their clock from a branch of their own.
set lane_gates {}
set sum_x 0.0
set sum_y 0.0
set lane_registers 0
foreach pin [get_pins -hierarchical g_lane*.u_gate.u_cell/CLK] {
    set gate [[$block findITerm [get_full_name $pin]] getInst]
    lappend lane_gates $gate
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [center_of [$iterm getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr lane_registers
        }
    }
}
set gates_x [expr {$sum_x / $lane_registers}]
set gates_y [expr {$sum_y / $lane_registers}]
set index 0
foreach gate $lane_gates {
    set master [$gate getMaster]
    set x [expr {$gates_x + ($index - ([llength $lane_gates] - 1) / 2.0) * 6.0}]
    $gate setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($gates_y * $dbu)}]
    incr index
}

# TRUNK
# A clkbuf_16 stands at the channel's foot inside the feed-through fence, a few microns from the pin: the port's
# driver gave the first clkinv_16 a 0.53 ns edge, and the buffer's input takes a fifth of that load.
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
set foot [trunk_buffer clock_trunk_foot $channel_x $foot_y $port_net sky130_fd_sc_hd__clkbuf_16]
set root [trunk_branch clock_trunk_feed $foot $channel_x $foot_y $root_x $root_y]
set gate_net [trunk_branch clock_trunk_gates $root $root_x $root_y $gates_x $gates_y]
set taps {}
foreach {side y} [list south $strip_low north $strip_high] {
    set middle [trunk_branch clock_trunk_$side $root $root_x $root_y $root_x $y]
    foreach {half x} [list west [expr {$root_x - $quarter}] east [expr {$root_x + $quarter}]] {
        set branch [trunk_branch clock_trunk_${side}_$half $middle $root_x $y $x $y]
        foreach {end tap_x} [list 0 [expr {$x - $eighth}] 1 [expr {$x + $eighth}]] {
            set tap [trunk_branch clock_trunk_${side}_${half}_$end $branch $x $y $tap_x $y]
            lappend taps [list $tap $tap_x $y]
        }
    }
}

# TAPS
# The lane gates take the gate branch; every other sink, the transform's delay-line gates among them, joins its
# nearest tap, and a gate's registers follow the gate.
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[lsearch -exact $lane_gates $inst] >= 0} {
        $iterm connect $gate_net
        continue
    }
    lassign [center_of $inst] x y
    set best ""
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm connect $best
}
foreach inst $held {
    $inst setDoNotTouch 1
}
foreach tap $taps {
    lassign $tap net x y
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    puts [format "clock tap %-34s at %7.1f %7.1f: %5d sinks" [$net getName] $x $y $count]
}

detailed_placement
# The tree builder balances every sink behind the trunk, the gated ones included, but would buffer the trunk's
# own nets too: they and the port's net are held, the tap nets and the gate branch's last net are left to it.
foreach inst $trunk_insts {
    set_dont_touch [get_cells [$inst getName]]
}
set leaf_nets [concat [list $gate_net] [lmap tap $taps {lindex $tap 0}]]
set held_nets {}
foreach net [concat [list $port_net] $trunk_nets] {
    if {[lsearch -exact $leaf_nets $net] < 0} {
        lappend held_nets [$net getName]
    }
}
set_dont_touch [get_nets $held_nets]
set_net_routing -layers met3-met4 [get_nets $held_nets]
puts "clk_core trunk: [llength $trunk_insts] cells, [llength $taps] taps, lane gates at [format {%.1f %.1f} $gates_x $gates_y]"
