proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_repeater {master_name} {
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|bufinv|inv|clkinv)_\d+$} $master_name]
}

# Loads of a net behind its repeaters: a list of {iterm inversions}, and the repeaters passed.
proc fanout_of {net} {
    set loads {}
    set repeaters {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            set output [output_of $inst]
            if {[is_repeater $master_name] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                lappend repeaters $inst
                lappend pending [list [$output getNet] [expr {$inversions + [regexp {inv_} $master_name]}]]
            } else {
                lappend loads [list $iterm $inversions]
            }
        }
    }
    return [list $loads $repeaters]
}

# Clusters are cut in two across their longer side until each fits one driver.
proc clusters {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

# Replaces the repeaters behind a net by a tree of buffers placed at the middle of their clusters:
# buf_4 for 24 loads at the leaves, buf_16 for 4 buffers above, so that no upper wire spans more than a
# quarter of its subtree; with buf_8 for 12, slew repair split the upper wires into chains of small buffers.
# A load that sees the net inverted gets an inv_2 of its own beside it, fed by the tree: the lane clock gates'
# enables take the core reset inverted, so that each gate is open while rst_n is low.
# Returns the buffer count of each level from the leaves.
proc rebuild_fanout_tree {net prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    lassign [fanout_of $net] loads repeaters
    foreach inst $repeaters {
        set output_net [[output_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
    }
    set items {}
    set inverters 0
    foreach entry $loads {
        lassign $entry iterm inversions
        $iterm disconnect
        lassign [center_of [$iterm getInst]] x y
        if {$inversions % 2} {
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__inv_2] "${prefix}_inv_$inverters"]
            set inverted [odb::dbNet_create $block "${prefix}_inv_$inverters"]
            [$inverter findITerm Y] connect $inverted
            $iterm connect $inverted
            $inverter setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inverter setPlacementStatus PLACED
            set iterm [$inverter findITerm A]
            incr inverters
        }
        lappend items [list $iterm $x $y]
    }
    set root_x ""
    set root_y ""
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
        lassign [center_of [$driver getInst]] root_x root_y
    }
    set level 0
    set level_counts {}
    while {[llength $items] > 1} {
        set limit [expr {$level == 0 ? 24 : 4}]
        set cell [expr {$level == 0 ? "sky130_fd_sc_hd__buf_4" : "sky130_fd_sc_hd__buf_16"}]
        set next {}
        set index 0
        foreach cluster [clusters $items $limit] {
            set sum_x 0.0
            set sum_y 0.0
            foreach item $cluster {
                set sum_x [expr {$sum_x + [lindex $item 1]}]
                set sum_y [expr {$sum_y + [lindex $item 2]}]
            }
            set x [expr {$sum_x / [llength $cluster]}]
            set y [expr {$sum_y / [llength $cluster]}]
            # The root buffer stands beside the net's driver. At the middle of all loads it stood 770 um east of
            # the core reset's bypass mux, and the recovery path to the transform ran there and back.
            if {[llength $items] <= $limit && $root_x ne ""} {
                set x $root_x
                set y $root_y
            }
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "${prefix}_buf_${level}_$index"]
            set branch [odb::dbNet_create $block "${prefix}_${level}_$index"]
            [$buffer findITerm X] connect $branch
            foreach item $cluster {
                [lindex $item 0] connect $branch
            }
            $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $buffer setPlacementStatus PLACED
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
        lappend level_counts [llength $next]
        set items $next
        incr level
    }
    [lindex $items 0 0] connect $net
    return [list [llength $loads] [llength $repeaters] $level_counts]
}
