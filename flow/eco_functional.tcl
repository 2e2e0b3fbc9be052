source flow/corners.tcl
source flow/extraction.tcl
source flow/fanout_tree.tcl
# The tree builder also drives clock branches with bufbuf_16, which the base's repeater pattern leaves out; a walk
# down the clock tree from clk_core stopped there and missed every leaf below, so new flops joined leaves 600 um away.
proc is_repeater {master_name} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|bufinv|inv|clkinv)_\d+$} $master_name]
}
set ::clock_tree_built 1
set stage_start [clock seconds]

# ROUTED PARASITICS
set in_stem [file rootname $::env(IN_DB)]
read_constraints_on_routed $::env(FUNC_SDC) $in_stem
set out_stem [file rootname $::env(OUT_DB)]
set report_file $out_stem.rpt
file delete $report_file
report_corner_slack $report_file "before the change, extracted parasitics"

# Every cell's place and master before the change
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# NAMES
# The change list holds netlist names; the database escapes the brackets of a name that is no bus bit.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [[ord::get_db_block] findInst $name]
    }
    return $inst
}

proc is_plain_repeater {inst} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

proc is_diode {iterm} {
    return [regexp {__diode_} [[[$iterm getInst] getMaster] getName]]
}

# The net at the root of a reference: the output of the old driver, a port's net, a new net, or an old net by its
# name alone (a spliced net, whose copies behind buffers may carry another function after the change)
set new_nets {}
proc root_net {reference} {
    global new_nets block
    lassign $reference kind name pin net_name
    switch $kind {
        net {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            if {$net eq "NULL"} {
                set net [$block findNet $name]
            }
            if {$net eq "NULL"} {
                error "net $name is not in the database"
            }
            return $net
        }
        new {
            if {![dict exists $new_nets $name]} {
                dict set new_nets $name [odb::dbNet_create $block $name]
            }
            return [dict get $new_nets $name]
        }
        port {
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "port $name has no net in the database"
            }
            return [$bterm getNet]
        }
        old {
            set inst [find_inst $name]
            if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
                return [[$inst findITerm $pin] getNet]
            }
            set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
            if {$net eq "NULL"} {
                set net [$block findNet $net_name]
            }
            if {$net eq "NULL"} {
                error "neither $name/$pin nor net $net_name is in the database"
            }
            return $net
        }
    }
    error "unknown net reference '$reference'"
}

# The copies of a net behind its buffers and inverter pairs (repair buffers, reset, scan-enable and clock trees),
# each with its tap points: its driver, unless that is the port, and its other loads. A copy behind an odd number
# of inverters is passed through only. For a flop's clock, reset or scan-enable pin, the tap points are the same
# pins of other flops, so the pin joins a leaf and not a trunk net that feeds clock gates or tree buffers.
proc copies_of {net {leaf_pin ""}} {
    set copies {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        set points {}
        set driver [driver_of $net]
        if {$driver ne "NULL" && $leaf_pin eq ""} {
            lappend points [center_of [$driver getInst]]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || [is_diode $iterm]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set output [output_of $inst]
            if {[is_repeater $master_name] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {($inversions + [regexp {inv_} $master_name]) % 2}]]
            } elseif {$leaf_pin eq "" || ([[$iterm getMTerm] getName] eq $leaf_pin && [regexp {__s?e?df} $master_name])} {
                lappend points [center_of $inst]
            }
        }
        if {$inversions == 0 && [llength $points] > 0} {
            lappend copies [list $net $points]
        }
    }
    return $copies
}

# The copy with the tap point closest to the place
proc nearest_copy {net x y {leaf_pin ""}} {
    set best [list $net 1e30]
    foreach copy [copies_of $net $leaf_pin] {
        lassign $copy candidate points
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < [lindex $best 1]} {
                set best [list $candidate $distance]
            }
        }
    }
    return [lindex $best 0]
}

# A new flop's clock pin joins the leaf of the nearest clock sink, unless that leaf's driver stands more than
# 250 um away: a leaf can span 700 um, and four margin copies at its far end took its sinks to 206 ps of slew at
# tt, over the 150 ps clock-pin limit. Such a flop joins the leaf whose driver is nearest instead, each new flop
# already on a leaf counting as 100 um more.
set ::new_clock_loads {}
# Of the leaves with a sink within 60 um of the nearest clock sink, the one with the fastest edges at its sinks,
# each new flop already on it counting 20 ps: the four margin copies of one pipeline on one leaf took its sinks to
# 170 ps of slew at ss, and one copy each on the nearest leaves still left two of them at 160 ps.
# Each um from the flop to the leaf's nearest sink counts 0.5 ps: in run 22 the margin[3] copy of g_memory[1]
# joined a leaf at 121 ps whose nearest sink stood 73 um away, in place of one at 123 ps with a sink 4 um away,
# and the leaf's sinks reached 156 ps at ss.
proc nearest_spread_leaf {net x y} {
    set candidates {}
    set nearest 1e30
    foreach copy [copies_of $net CLK] {
        lassign $copy candidate points
        set distance 1e30
        foreach point $points {
            set distance [expr {min($distance, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
        }
        set nearest [expr {min($nearest, $distance)}]
        lappend candidates [list $candidate $distance]
    }
    set best ""
    foreach entry $candidates {
        lassign $entry candidate distance
        if {$distance > $nearest + 60.0} {
            continue
        }
        set added 0
        if {[dict exists $::new_clock_loads [$candidate getName]]} {
            set added [dict get $::new_clock_loads [$candidate getName]]
        }
        # The leaf's present worst slew at its flops' clock pins, on the routed parasitics read above, each new flop
        # counting 20 ps
        set slew 0.0
        foreach sink [$candidate getITerms] {
            if {![$sink isOutputSignal]} {
                set pin [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"]
                set slew [expr {max($slew, [get_property $pin slew_max])}]
            }
        }
        set score [expr {$slew + 0.020 * $added + 0.0005 * $distance}]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $candidate $score]
        }
    }
    return [lindex $best 0]
}

proc nearest_leaf_driver {net x y} {
    set best ""
    foreach copy [copies_of $net CLK] {
        set candidate [lindex $copy 0]
        set driver [driver_of $candidate]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [center_of [$driver getInst]] driver_x driver_y
        set added 0
        if {[dict exists $::new_clock_loads [$candidate getName]]} {
            set added [dict get $::new_clock_loads [$candidate getName]]
        }
        set score [expr {abs($driver_x - $x) + abs($driver_y - $y) + 100.0 * $added}]
        if {$best eq "" || $score < [lindex $best 1]} {
            set best [list $candidate $score]
        }
    }
    set chosen [lindex $best 0]
    dict incr ::new_clock_loads [$chosen getName]
    return $chosen
}

# CHANGE LIST
set changes [open $::env(ECO_CHANGES)]
set lines {}
while {[gets $changes line] >= 0} {
    lappend lines $line
}
close $changes

set touched_nets {}
proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        dict set touched_nets [$net getName] 1
    }
}

# Pins wait for their connection until the new cells have places: {iterm reference}
set pending_pins {}
set rewired_insts {}
set new_insts {}
set new_registers {}
set changed_registers {}
set old_cone {}
set removed_registers {}
set scan_enable_root [[$block findBTerm scan_en] getNet]

# The module instance of a netlist name: all before its last dot
set unit_of {}
proc unit_of_name {name} {
    if {[regexp {^(.*)\.[^.]*$} [string map {\\ {}} $name] -> unit]} {
        return $unit
    }
    return ""
}

proc scan_master_of {master_name} {
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $master_name -> flop]} {
        error "$master_name is no flop with a scan twin"
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "$master_name has no scan twin"
    }
    return $twin
}

foreach line $lines {
    set kind [lindex $line 0]
    switch $kind {
        cell {
            lassign $line kind name master_name netlist_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            dict set new_insts $name $inst
            dict set unit_of $name [unit_of_name $netlist_name]
        }
        pin {
            lassign $line kind name pin reference
            lappend pending_pins [list [[dict get $new_insts $name] findITerm $pin] $reference]
        }
        register {
            # A register keeps its scan pins, clock and outputs; its changed inputs take the new cone
            lassign $line kind name master_name old_name
            set inst [find_inst $old_name]
            if {$inst eq "NULL"} {
                error "register $old_name is not in the database"
            }
            set twin [scan_master_of $master_name]
            regsub {_\d+$} [$twin getName] {} twin_family
            regsub {_\d+$} [[$inst getMaster] getName] {} old_family
            if {$twin_family ne $old_family || $name ne $old_name} {
                # A new flop kind: the register is built again under its new name, on its old scan and clock nets
                set connections {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
                        touch [$iterm getNet]
                    }
                }
                set location [$inst getLocation]
                odb::dbInst_destroy $inst
                set inst [odb::dbInst_create $block $twin [string map {[ \\[ ] \\]} $name]]
                $inst setLocation {*}$location
                $inst setPlacementStatus PLACED
                foreach pin {CLK SCD SCE Q Q_N} {
                    if {[dict exists $connections $pin] && [$inst findITerm $pin] ne "NULL"} {
                        [$inst findITerm $pin] connect [dict get $connections $pin]
                    }
                }
                dict set renamed_registers $old_name $inst
            }
            dict set changed_registers $name $inst
        }
        added {
            lassign $line kind name master_name
            set inst [odb::dbInst_create $block [scan_master_of $master_name] [string map {[ \\[ ] \\]} $name]]
            dict set new_insts $name $inst
            dict set unit_of [$inst getName] [unit_of_name $name]
            dict set new_registers $name $inst
        }
        register_pin {
            lassign $line kind name pin reference
            if {[dict exists $new_registers $name]} {
                set inst [dict get $new_registers $name]
            } else {
                set inst [dict get $changed_registers $name]
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "$name has no pin $pin"
            }
            lappend pending_pins [list $iterm $reference]
        }
        rewire {
            # A spliced change: an old cell's input pin moves to another net; the cell keeps its place
            lassign $line kind name pin reference
            set inst [find_inst $name]
            if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
                error "$name/$pin is not in the database"
            }
            dict set rewired_insts [$inst getName] $inst
            lappend pending_pins [list [$inst findITerm $pin] $reference]
        }
        removed {
            lassign $line kind name master_name
            if {$master_name eq "port"} {
                error "output port $name leaves the netlist"
            }
            set inst [find_inst $name]
            if {$inst ne "NULL"} {
                lappend removed_registers $inst
                dict set old_cone [$inst getName] 1
            }
        }
        old_cone {
            set inst [find_inst [lindex $line 1]]
            if {$inst ne "NULL"} {
                dict set old_cone [$inst getName] 1
            }
        }
        port {
            error "a changed output port ([lindex $line 1]) is not taken by this script"
        }
        default {
            error "unknown change '$line'"
        }
    }
}

# PLACES OF NEW CELLS
# Each new cell starts at the middle of the old cells of its own module instance and then moves to the mean place
# of the cells that it connects: old nets and ports, changed registers, and new cells of the same module instance.
# A net between two module instances (HYST from chan_regs to the margin copies of both update pipelines) pulls
# neither end, since it is long by design and takes a repeater below. Clock, reset and scan nets do not pull,
# since they reach every region.

# Middle of each module instance's old cells, and of all old cells under the name ""
set unit_sums {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [center_of $inst] x y
    foreach unit [lsort -unique [list "" [unit_of_name [$inst getName]]]] {
        if {[dict exists $unit_sums $unit]} {
            lassign [dict get $unit_sums $unit] sum_x sum_y count
            dict set unit_sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        } else {
            dict set unit_sums $unit [list $x $y 1]
        }
    }
}
proc unit_middle {unit} {
    global unit_sums
    while {![dict exists $unit_sums $unit]} {
        set unit [unit_of_name $unit]
    }
    lassign [dict get $unit_sums $unit] sum_x sum_y count
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc unit_of_inst {inst} {
    global unit_of
    if {[dict exists $unit_of [$inst getName]]} {
        return [dict get $unit_of [$inst getName]]
    }
    return [unit_of_name [$inst getName]]
}

set anchor_pins {CLK SCD SCE RESET_B SET_B}
set anchors {}
set neighbours {}
foreach entry $pending_pins {
    lassign $entry iterm reference
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[[$iterm getMTerm] getName] in $anchor_pins} {
        continue
    }
    if {[lindex $reference 0] eq "new"} {
        dict lappend neighbours [lindex $reference 1] $inst
        continue
    }
    # An old net or a port pulls from the tap point of its copies nearest the cell's module instance, which is where
    # the pin will join it. A port's only tap can stand at the edge (the cfg_addr decode of u_regs), and a cell far
    # from it would stretch the input buffer's short net across the block.
    if {[lindex $reference 0] in {old port net}} {
        lassign [unit_middle [unit_of_inst $inst]] unit_x unit_y
        set best ""
        foreach copy [copies_of [root_net $reference]] {
            foreach point [lindex $copy 1] {
                set distance [expr {abs([lindex $point 0] - $unit_x) + abs([lindex $point 1] - $unit_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $point
                    set best_distance $distance
                }
            }
        }
        if {$best ne ""} {
            dict lappend anchors $name $best
        }
    }
}

array set place {}
dict for {name inst} $new_insts {
    set place($inst) [unit_middle [dict get $unit_of [$inst getName]]]
}
dict for {name inst} $changed_registers {
    set place($inst) [center_of $inst]
}
dict for {name inst} $rewired_insts {
    set place($inst) [center_of $inst]
}
for {set round 0} {$round < 50} {incr round} {
    dict for {name inst} $new_insts {
        set unit [unit_of_inst $inst]
        set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
        dict for {net_name members} $neighbours {
            if {$inst in $members} {
                foreach other $members {
                    if {$other ne $inst && [unit_of_inst $other] eq $unit} {
                        lappend points $place($other)
                    }
                }
            }
        }
        if {[llength $points] == 0} {
            continue
        }
        set x 0.0
        set y 0.0
        foreach point $points {
            set x [expr {$x + [lindex $point 0]}]
            set y [expr {$y + [lindex $point 1]}]
        }
        set place($inst) [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
}
set place_report {}
dict for {name inst} $new_insts {
    lassign $place($inst) x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend place_report [format "place: %s (%s) at %.1f %.1f" $name [unit_of_inst $inst] $x $y]
}

# CONNECTIONS
# A pin on an old net joins the copy of that net nearest to it: a new flop's clock pin joins a clock-tree leaf
# of its clock, its reset pin a leaf of the reset tree, and no clock or reset buffer is added.
# A data pin more than 300 um from every tap of its net is fed by one buf_8 placed at the nearest tap: the old
# net then keeps its length, and the old paths through it their delay. Without it, repair buffered an old net at its
# driver, and the old paths through it lost 0.4 ns.
proc nearest_tap {net x y} {
    set best ""
    foreach copy [copies_of $net] {
        lassign $copy candidate points
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 2]} {
                set best [list $candidate $point $distance]
            }
        }
    }
    return $best
}

set leaf_nets {}
set tap_buffers {}
# The root net of each new flop's clock and reset pins, for a choice of leaf again after legalization
set pin_roots {}
foreach entry $pending_pins {
    lassign $entry iterm reference
    set net [root_net $reference]
    if {[lindex $reference 0] ni {new net}} {
        set pin [[$iterm getMTerm] getName]
        if {$pin in {CLK RESET_B SET_B}} {
            dict set pin_roots "[[$iterm getInst] getName]/$pin" $net
        }
        if {$pin eq "CLK"} {
            set clock_root $net
            set net [nearest_spread_leaf $clock_root {*}$place([$iterm getInst])]
            lassign [center_of [[driver_of $net] getInst]] driver_x driver_y
            lassign $place([$iterm getInst]) flop_x flop_y
            if {abs($driver_x - $flop_x) + abs($driver_y - $flop_y) > 250.0} {
                set net [nearest_leaf_driver $clock_root $flop_x $flop_y]
            } else {
                dict incr ::new_clock_loads [$net getName]
            }
            dict set leaf_nets [$net getName] 1
        } elseif {$pin in {RESET_B SET_B}} {
            set net [nearest_copy $net {*}$place([$iterm getInst]) $pin]
            dict set leaf_nets [$net getName] 1
        } else {
            set tap [nearest_tap $net {*}$place([$iterm getInst])]
            if {$tap ne ""} {
                lassign $tap net point distance
                if {$distance > 300.0} {
                    if {![dict exists $tap_buffers [$net getName]]} {
                        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] \
                            "[string map {\\ {} [ _ ] _} [$net getName]]_tap"]
                        [$buffer findITerm A] connect $net
                        set tap_net [odb::dbNet_create $block "[$buffer getName]_out"]
                        [$buffer findITerm X] connect $tap_net
                        $buffer setLocation [expr {round([lindex $point 0] * $dbu)}] [expr {round([lindex $point 1] * $dbu)}]
                        $buffer setPlacementStatus PLACED
                        touch $net
                        dict set tap_buffers [$net getName] [list $buffer $tap_net $distance]
                    }
                    set net [lindex [dict get $tap_buffers [$net getName]] 1]
                }
            }
        }
    }
    if {[$iterm getNet] ne "NULL"} {
        if {[$iterm getNet] eq $net} {
            continue
        }
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# REPEATERS
# A new net from one module instance to another (HYST from u_regs to the margin copies) is long by design.
# Its new driver takes the _4 cell of its kind, and buf_8 repeaters split the way from the driver to the middle of
# the far loads into equal segments of at most 450 um, the last one driving the far loads. Nets under 200 um are
# left to repair.
# On extracted wires at ss a buf_4 drives 585 um (0.157 pF) within the repair's 20% slew margin and misses it at
# 980 um (run 44).
set repeater_segment 450.0
set repeaters {}
dict for {net_name net} $new_nets {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [info exists before([[$driver getInst] getName])]} {
        continue
    }
    set driver_inst [$driver getInst]
    set far {}
    set far_x 0.0
    set far_y 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [unit_of_inst [$iterm getInst]] ne [unit_of_inst $driver_inst]} {
            lappend far $iterm
            lassign [center_of [$iterm getInst]] x y
            set far_x [expr {$far_x + $x}]
            set far_y [expr {$far_y + $y}]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set far_x [expr {$far_x / [llength $far]}]
    set far_y [expr {$far_y / [llength $far]}]
    lassign [center_of $driver_inst] x y
    set distance [expr {abs($far_x - $x) + abs($far_y - $y)}]
    if {$distance < 200.0} {
        continue
    }
    regsub {_\d+$} [[$driver_inst getMaster] getName] {_4} strong_name
    set strong [[ord::get_db] findMaster $strong_name]
    if {$strong ne "NULL"} {
        $driver_inst swapMaster $strong
    }
    set segments [expr {max(1, int(ceil($distance / $repeater_segment)))}]
    set input_net $net
    for {set index 1} {$index < $segments} {incr index} {
        set fraction [expr {double($index) / $segments}]
        set repeater_x [expr {$x + ($far_x - $x) * $fraction}]
        set repeater_y [expr {$y + ($far_y - $y) * $fraction}]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] ${net_name}_repeater_$index]
        set output_net [odb::dbNet_create $block ${net_name}_far_$index]
        [$repeater findITerm A] connect $input_net
        [$repeater findITerm X] connect $output_net
        $repeater setLocation [expr {round($repeater_x * $dbu)}] [expr {round($repeater_y * $dbu)}]
        $repeater setPlacementStatus PLACED
        touch $input_net
        touch $output_net
        lappend repeaters [format "repeater: %s on %s at %.1f %.1f, segment %d of %d, %.1f um from the driver to the far loads" \
            [$repeater getName] $net_name $repeater_x $repeater_y $index $segments $distance]
        set input_net $output_net
    }
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $input_net
    }
    touch $input_net
    lappend repeaters [format "repeated net: %s drives %d far loads at %.1f %.1f through %d repeaters; driver %s" \
        $net_name [llength $far] $far_x $far_y [expr {$segments - 1}] [[$driver_inst getMaster] getName]]
}

# SCAN
# A new flop's SCE joins the nearest scan-enable leaf. It enters the scan chain just before the nearest chain
# flop on its own clock net, so the chain stays in one clock domain and the order file follows.
set chain_order {}
set chain_file [open $::env(IN_CHAINS)]
while {[gets $chain_file line] >= 0} {
    # Names keep their backslashes, so the line is split, not read as a list
    if {![regexp {^(\d+)\s+(\S+)$} $line -> chain name]} {
        error "$::env(IN_CHAINS): unparsed line '$line'"
    }
    lappend chain_order [list $chain $name]
}
close $chain_file

dict for {old_name inst} [expr {[info exists renamed_registers] ? $renamed_registers : {}}] {
    set position [lsearch -exact -index 1 $chain_order [string map {[ \\[ ] \\]} $old_name]]
    if {$position < 0} {
        error "$old_name is on no scan chain"
    }
    lset chain_order $position 1 [$inst getName]
}

foreach inst $removed_registers {
    set position [lsearch -exact -index 1 $chain_order [$inst getName]]
    if {$position < 0} {
        error "[$inst getName] is on no scan chain"
    }
    set chain [lindex $chain_order $position 0]
    set next [lindex $chain_order [expr {$position + 1}]]
    if {$next eq "" || [lindex $next 0] ne $chain} {
        error "[$inst getName] ends chain $chain"
    }
    set next_data [[find_inst [lindex $next 1]] findITerm SCD]
    touch [$next_data getNet]
    $next_data disconnect
    $next_data connect [[$inst findITerm SCD] getNet]
    set chain_order [lreplace $chain_order $position $position]
}

set spliced {}
# A new flop enters its chain just before the nearest chain flop on its own clock leaf.
proc splice_scan {name inst} {
    global chain_order spliced block
    lassign [center_of $inst] x y
    set clock_net [[$inst findITerm CLK] getNet]
    set best ""
    foreach iterm [$clock_net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || [$other findITerm SCD] eq "NULL"} {
            continue
        }
        set position [lsearch -exact -index 1 $chain_order [$other getName]]
        if {$position < 0} {
            continue
        }
        lassign [center_of $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $other $position]
        }
    }
    if {$best eq ""} {
        error "$name: no chain flop shares its clock net [$clock_net getName]"
    }
    lassign $best distance next position
    set next_data [$next findITerm SCD]
    set chain_net [$next_data getNet]
    touch $chain_net
    $next_data disconnect
    [$inst findITerm SCD] connect $chain_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    $next_data connect [$q getNet]
    touch [$q getNet]
    set chain [lindex $chain_order $position 0]
    set chain_order [linsert $chain_order $position [list $chain [$inst getName]]]
    lappend spliced [list $name $chain [$next getName] [format %.1f $distance]]
}

# A new flop leaves its chain: the next chain flop takes the flop's scan input again.
proc unsplice_scan {name inst} {
    global chain_order spliced
    set position [lsearch -exact -index 1 $chain_order [$inst getName]]
    set next [lindex $chain_order [expr {$position + 1}]]
    if {$position < 0 || $next eq "" || [lindex $next 0] ne [lindex $chain_order $position 0]} {
        error "$name: not spliced before a chain flop"
    }
    set next_data [[find_inst [lindex $next 1]] findITerm SCD]
    set data [$inst findITerm SCD]
    set chain_net [$data getNet]
    touch [$next_data getNet]
    $next_data disconnect
    $data disconnect
    $next_data connect $chain_net
    touch $chain_net
    set chain_order [lreplace $chain_order $position $position]
    set spliced [lsearch -all -inline -not -exact -index 0 $spliced $name]
}

dict for {name inst} $new_registers {
    lassign $place($inst) x y
    set sce [$inst findITerm SCE]
    set enable [nearest_copy $scan_enable_root $x $y SCE]
    $sce connect $enable
    touch $enable
    dict set leaf_nets [$enable getName] 1
    splice_scan $name $inst
}


# DEAD CELLS
# Cells of the old cones, removed registers and buffers left without loads go, back to the first cell that
# still has a load; antenna diodes on their nets go with them.
set removed_cells 0
set pending_nets [dict keys $touched_nets]
while {[llength $pending_nets] > 0} {
    set net [$block findNet [lindex $pending_nets 0]]
    set pending_nets [lrange $pending_nets 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set loaded 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![is_diode $iterm]} {
            set loaded 1
        }
    }
    if {$loaded} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        continue
    }
    set inst [$driver getInst]
    if {![dict exists $old_cone [$inst getName]] && ![is_plain_repeater $inst]} {
        continue
    }
    set other_loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isOutputSignal] && ![is_diode $load]} {
                    set other_loads 1
                }
            }
        }
    }
    if {$other_loads} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            odb::dbInst_destroy [$iterm getInst]
            incr removed_cells
        }
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
            lappend inputs [$iterm getNet]
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
    foreach output $outputs {
        dict unset touched_nets [$output getName]
        odb::dbNet_destroy $output
    }
    foreach input $inputs {
        touch $input
        lappend pending_nets [$input getName]
    }
}
global_connect

# PLACEMENT AND REPAIR
# Only new and changed cells move: the others are locked while the placer legalizes.
proc legalize {} {
    global block before
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && $before($name) eq [list {*}[$inst getLocation] [[$inst getMaster] getName]] \
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize

# CLOCK LEAVES AT THE LEGAL PLACE
# The leaves were chosen for each new flop's first place. Legalization moves a flop where that place is full:
# in run 22 it moved u_regs.hyst_margin[0] by 114.6 um, and the leaf chosen for its first place reached 155 ps
# of slew at ss. A new flop that moved more than 20 um joins the clock, reset and scan-enable leaves nearest its
# legal place, and its chain before the nearest chain flop on its new clock leaf.
dict for {name inst} $new_registers {
    lassign $place($inst) first_x first_y
    lassign [$inst getLocation] x y
    if {abs($x / $dbu - $first_x) + abs($y / $dbu - $first_y) <= 20.0} {
        continue
    }
    set moved [expr {abs($x / $dbu - $first_x) + abs($y / $dbu - $first_y)}]
    lassign [center_of $inst] x y
    set clock [$inst findITerm CLK]
    set old_leaf [$clock getNet]
    if {[dict exists $::new_clock_loads [$old_leaf getName]]} {
        dict incr ::new_clock_loads [$old_leaf getName] -1
    }
    touch $old_leaf
    $clock disconnect
    set clock_root [dict get $pin_roots [$inst getName]/CLK]
    set leaf [nearest_spread_leaf $clock_root $x $y]
    lassign [center_of [[driver_of $leaf] getInst]] driver_x driver_y
    if {abs($driver_x - $x) + abs($driver_y - $y) > 250.0} {
        set leaf [nearest_leaf_driver $clock_root $x $y]
    } else {
        dict incr ::new_clock_loads [$leaf getName]
    }
    $clock connect $leaf
    touch $leaf
    dict set leaf_nets [$leaf getName] 1
    foreach pin {RESET_B SET_B SCE} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        # A pin on a net that the step builds (step 2 builds its own copy of the core reset's bypass mux, since it
        # joins register, port and macro outputs only) has no old root, and keeps the step's net.
        if {$pin ne "SCE" && ![dict exists $pin_roots [$inst getName]/$pin]} {
            continue
        }
        set root [expr {$pin eq "SCE" ? $scan_enable_root : [dict get $pin_roots [$inst getName]/$pin]}]
        touch [$iterm getNet]
        $iterm disconnect
        set copy [nearest_copy $root $x $y $pin]
        $iterm connect $copy
        touch $copy
        dict set leaf_nets [$copy getName] 1
    }
    lappend place_report [format "leaves again: %s moved %.1f um to %.1f %.1f, clock leaf %s (was %s)" $name \
        $moved $x $y [$leaf getName] [$old_leaf getName]]
    if {$leaf ne $old_leaf} {
        unsplice_scan $name $inst
        splice_scan $name $inst
    }
}
set order [open $::env(OUT_CHAINS) w]
foreach entry $chain_order {
    puts $order "[lindex $entry 0] [lindex $entry 1]"
}
close $order

# Nets whose pins changed lose their extracted parasitics and are estimated from placement; the others keep theirs.
# Slew and load repair buffers the new long nets. Timing repair runs only where a path fails, and only sizes cells:
# its buffering pass and its last steps resize and buffer across the whole block and change the clock tree.
# Every other net is held, since the layout tool's repair also buffers unchanged nets against crosstalk
# (it buffered rst_ft_n, whose reset bound then failed).
# Old cells are held as well: an old cell that repair upsizes no longer fits its site and moves when legalized
# (19 of them in the first trial), and every such move counts against the step's cell limit.
set eco_nets {}
set held_before {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        dict set held_before [$inst getName] 1
    }
}
# The clock, reset and scan-enable leaves that new flops join are held in the first repair as well: its estimate
# takes the whole leaf anew from placement, and it buffered leaves whose extracted slew was 0.39 ns of 1.0 ns.
# The later rounds repair them if the extracted wires miss.
set hold_leaves 1
proc hold_other_nets {hold} {
    global block touched_nets eco_nets hold_leaves leaf_nets held_before before
    foreach net [$block getNets] {
        $net setDoNotTouch $hold
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists before($name)] && ![dict exists $held_before $name]} {
            $inst setDoNotTouch $hold
        }
    }
    if {$hold} {
        set eco_nets [dict merge $eco_nets $touched_nets]
        foreach name [dict keys $eco_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL" && !($hold_leaves && [dict exists $leaf_nets $name])} {
                $net setDoNotTouch 0
                # An old cell that drives a changed net may be resized: new loads on an old fa_1 took 1.4 ns of a
                # tracker update path that missed by 0.1 ns at ss. Legalization may move it; it then counts as moved.
                set driver [$net getFirstOutput]
                if {$driver ne "NULL"} {
                    set inst [$driver getInst]
                    if {![dict exists $held_before [$inst getName]] && ![[$inst getMaster] isBlock]} {
                        $inst setDoNotTouch 0
                    }
                }
            }
        }
    }
}

# Old cells on the data paths of the worst failing setup paths at ss, released from the hold: the path's pins after
# its launch register's output, up to its capture register
proc release_failing_path_cells {} {
    global block held_before
    set released 0
    foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max 0.0 -group_path_count 50 -endpoint_path_count 4] {
        set pins [[$path_end path] pins]
        set collecting 0
        foreach pin [lrange $pins 0 end-1] {
            set name [get_full_name $pin]
            if {$collecting} {
                set inst [$block findInst [get_full_name [$pin instance]]]
                if {$inst ne "NULL" && [$inst isDoNotTouch] && ![dict exists $held_before [$inst getName]] \
                        && ![[$inst getMaster] isBlock]} {
                    $inst setDoNotTouch 0
                    incr released
                }
            }
            if {[regexp {/Q(_N)?$} $name]} {
                set collecting 1
            }
        }
    }
    return $released
}

# NEW DRIVERS SIZED FOR THEIR WIRES
# A new gate comes with the size that synthesis chose without its wire. Where the worst slew on its net is over
# the threshold, it takes the next size of its kind, up to three sizes, before repair buffers the net: each size
# adds no cell, and each buffer counts against the step's 300 cells.
proc pin_of_iterm {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc worst_slew_of {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[is_diode $iterm]} {
            continue
        }
        set worst [expr {max($worst, [get_property [pin_of_iterm $iterm] slew_max])}]
    }
    return $worst
}

proc larger_master {master_name} {
    if {![regexp {^(.*)_(\d+)$} $master_name -> family size]} {
        return NULL
    }
    foreach next {1 2 4 8} {
        if {$next > $size} {
            set master [[ord::get_db] findMaster ${family}_$next]
            if {$master ne "NULL"} {
                return $master
            }
        }
    }
    return NULL
}

set sized_report {}
proc size_new_drivers {threshold title} {
    global new_insts sized_report
    set sized 0
    dict for {name inst} $new_insts {
        if {[$inst isDoNotTouch] || [regexp {__s?e?df} [[$inst getMaster] getName]]} {
            continue
        }
        set output [output_of $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set first [[$inst getMaster] getName]
        for {set step 0} {$step < 3} {incr step} {
            set slew [worst_slew_of [$output getNet]]
            if {$slew <= $threshold} {
                break
            }
            set larger [larger_master [[$inst getMaster] getName]]
            if {$larger eq "NULL"} {
                break
            }
            $inst swapMaster $larger
        }
        if {[[$inst getMaster] getName] ne $first} {
            incr sized
            lappend sized_report [format "sized %s: %s %s to %s, worst slew on its net %.3f ns" $title $name \
                [regsub {^sky130_fd_sc_hd__} $first {}] [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}] \
                [worst_slew_of [$output getNet]]]
        }
    }
    return $sized
}

# PRICE OF SPEED
# A step's cells are a few hundred of the block's 93,000, so their area counts for little. Sizing may give up to 20%
# of area for 1% of the period, where the repair's default price of 1.2% ended its rounds on ECO 1's update path with
# slack left unclosed ("room was not short: further steps gained less than they cost", RSZ-9933).
set_opt_config -area_per_period 20

# SETUP MARGIN
# The changed paths keep 50 ps of setup slack at ss. The repair sizes cells only: each step may add or move at most
# 300 cells, and its new logic takes most of that.
set setup_margin 0.05
# On the placement estimate new drivers are sized to 0.6 ns, since the extracted wires read more slew and the
# later rounds keep 20% under the 1.0 ns limit
size_new_drivers 0.6 "on estimates"
hold_other_nets 1
repair_design
if {[worst_slack -max -corner ss] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin -sequence size -skip_size_down -skip_last_gasp
}
if {[worst_slack -min -corner ff] < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only
}
hold_other_nets 0
set hold_leaves 0
legalize
check_placement -verbose

# ROUTING
# While the router works, the contacts that a cell's drawn layout holds and its LEF view leaves out are obstructed
# on the cells of the nets that it routes again (flow/drawn_cuts.tcl).
source flow/drawn_cuts.tcl

# Nets on a new, moved or resized cell, and nets whose pins changed, lose their wires, and the router takes them again.
proc route_changes {reference_name} {
    global block touched_nets out_stem report_file
    upvar #0 $reference_name reference
    set changed_cells 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists reference($name)] && $reference($name) eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        incr changed_cells
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                touch $net
            }
        }
    }
    set routed_again 0
    foreach name [dict keys $touched_nets] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr routed_again
    }
    global_route -end_incremental
    set obstructions [obstruct_drawn_cuts [drawn_cut_insts_on_nets [dict keys $touched_nets]]]
    # The router's result depends on its thread count, which stays fixed here
    set_thread_count 4
    detailed_route -output_drc ${out_stem}_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    release_drawn_cuts $obstructions $report_file
    return [list $changed_cells $routed_again]
}

# Each round's routed layout is written as DEF and extracted as sign-off extracts it (flow/extraction.tcl)
proc extract_routed {} {
    global out_stem
    write_def $out_stem.def
    extract_corners $out_stem.def $out_stem {ss ff}
    read_corner_spefs $out_stem
}

# Nets over the slew limit join the nets that the repair may change, whichever step made them: a load that a repair
# sizes up can push the net that feeds it over the limit while that net is held (run 25, ECO 2: five pins at 1.002 ns
# after round 4, on nets of ECO 1 and of the scan chain). Their drivers stay held; the repair buffers such a net.
proc free_slew_nets {} {
    global eco_nets block
    with_output_to_variable text {report_check_types -max_slew -violators -no_line_splits}
    set freed 0
    foreach line [split $text \n] {
        if {![regexp {^\s*(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        # A violator without a slash is a port: its net is the port's net.
        set slash [string last / $pin_name]
        if {$slash < 0} {
            set bterm [$block findBTerm $pin_name]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "slew violator '$pin_name' names no connected port of the database"
            }
            set name [[$bterm getNet] getName]
        } else {
            set inst [find_inst [string range $pin_name 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                error "slew violator '$pin_name' names no pin of the database"
            }
            set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                error "slew violator '$pin_name' names no connected pin of the database"
            }
            set name [[$iterm getNet] getName]
        }
        if {![dict exists $eco_nets $name]} {
            dict set eco_nets $name 1
            incr freed
        }
    }
    if {[sta::max_slew_violation_count] > 0 && ![regexp {VIOLATED} $text]} {
        error "the timer counts slew misses that report_check_types does not list"
    }
    return $freed
}

proc report_misses {title} {
    global report_file
    report_corner_slack $report_file $title
    set report [open $report_file a]
    puts $report "slew, capacitance and fanout misses: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
    close $report
}

lassign [route_changes before] changed_cells routed_again
set report [open $report_file a]
puts $report "cells created: [dict size $new_insts] ([dict size $new_registers] registers); registers rewired: [dict size $changed_registers]; cells removed: $removed_cells"
puts $report "route 1: cells new, moved or resized against the input: $changed_cells; nets routed again: $routed_again"
foreach entry $spliced {
    lassign $entry name chain next distance
    puts $report "scan: $name enters chain $chain before $next ($distance um)"
}
foreach line [concat $place_report $repeaters $sized_report] {
    puts $report $line
}
dict for {name tap} $tap_buffers {
    lassign $tap buffer tap_net distance
    puts $report [format "tap buffer: %s on %s, %.1f um from its first far pin" [$buffer getName] $name $distance]
}
close $report
extract_routed
report_misses "after route 1, extracted parasitics"

# REPAIR ON THE EXTRACTED WIRES
# Routed wires are longer than the estimates. Where slew, load, hold or the setup margin still fail, the same repair runs on the
# extracted parasitics, and the cells that it changes are routed again.
# At most five rounds: each reroutes only what the one before it changed. Three left one slew miss on run 38's base.
for {set round 2} {$round <= 6} {incr round} {
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 \
            && [worst_slack -max -corner ss] >= $setup_margin && [worst_slack -min -corner ff] >= 0} {
        break
    }
    array unset routed
    array set routed {}
    foreach inst [$block getInsts] {
        set routed([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    free_slew_nets
    hold_other_nets 1
    set touched_nets {}
    set sized_report {}
    size_new_drivers 0.8 "in round $round"
    # The repair sees the new wires by their global routes, which read less slew than their extraction: on run 38's
    # base step 1 left one load at 1.10 ns of 1.0 ns after three rounds without a margin. It keeps 20% under the limit,
    # as the base's route stage does.
    repair_design -slew_margin 20
    if {[worst_slack -max -corner ss] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin -sequence size -skip_size_down -skip_last_gasp
    }
    # A changed path that sizing leaves failing may have its old cells sized, and then swap pins and take buffers on
    # the changed nets. Sizing adds no cell, so it goes first: on the base of commit 54131b7 ECO 1's update path kept
    # -0.208 ns at ss through its last two rounds, with 2.1 ns of it in two old full adders before the new compare.
    # A sized old cell that legalization moves counts against the step's limit.
    if {[worst_slack -max -corner ss] < 0} {
        set released [release_failing_path_cells]
        puts "round $round: old cells of failing paths released for sizing: $released"
        repair_timing -setup -setup_margin 0 -sequence size -skip_size_down -skip_last_gasp
    }
    # Buffers count against the step's limit, so this repair pays the default price for speed: at 20% of area for
    # 1% of the period it put 207 buffers on ECO 3's next_base paths in one round (461 cells in all).
    if {[worst_slack -max -corner ss] < 0} {
        set_opt_config -area_per_period 1.2
        repair_timing -setup -setup_margin 0 -sequence "size swap buffer" -skip_size_down -skip_last_gasp
        set_opt_config -area_per_period 20
    }
    if {[worst_slack -min -corner ff] < 0} {
        repair_timing -hold -hold_margin 0 -hold_missed_only
    }
    hold_other_nets 0
    legalize
    check_placement -verbose
    lassign [route_changes routed] changed_cells routed_again
    set report [open $report_file a]
    puts $report "route $round: cells new, moved or resized against the route before: $changed_cells; nets routed again: $routed_again"
    foreach line $sized_report {
        puts $report $line
    }
    close $report
    extract_routed
    report_misses "after route $round, extracted parasitics"
}
check_antennas -report_file ${out_stem}_antenna.rpt

write_db $::env(OUT_DB)
write_def $out_stem.def
set report [open $report_file a]
puts $report [format "stage wall time: %d s" [expr {[clock seconds] - $stage_start}]]
close $report
