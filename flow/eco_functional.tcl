source flow/corners.tcl
source flow/fanout_tree.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set stage_start [clock seconds]

# ROUTED PARASITICS
set in_stem [file rootname $::env(IN_DB)]
read_spef -corner ss $in_stem.ss.spef
read_spef -corner ff $in_stem.ff.spef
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

# The net at the root of a reference: the output of the old driver, a port's net, or a new net
set new_nets {}
proc root_net {reference} {
    global new_nets block
    lassign $reference kind name pin net_name
    switch $kind {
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
# of inverters is passed through only.
proc copies_of {net} {
    set copies {}
    set pending [list [list $net 0]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        set points {}
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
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
            } else {
                lappend points [center_of $inst]
            }
        }
        if {$inversions == 0} {
            lappend copies [list $net $points]
        }
    }
    return $copies
}

# The copy with the tap point closest to the place
proc nearest_copy {net x y} {
    set best [list $net 1e30]
    foreach copy [copies_of $net] {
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
set new_insts {}
set new_registers {}
set changed_registers {}
set old_cone {}
set removed_registers {}
set scan_enable_root [[$block findBTerm scan_en] getNet]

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
# Each new cell starts at the mean place of the cells that it connects, old drivers and old loads first, and
# then of its new neighbours; clock, reset, scan and port nets do not pull, since they reach every region.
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
    # An input port's buffer stands at the edge, and its net reaches the logic anyway
    set net [root_net $reference]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [lindex $reference 0] eq "old"} {
        dict lappend anchors $name [center_of [$driver getInst]]
    }
}

array set place {}
set all_x 0.0
set all_y 0.0
set count 0
dict for {name points} $anchors {
    foreach point $points {
        set all_x [expr {$all_x + [lindex $point 0]}]
        set all_y [expr {$all_y + [lindex $point 1]}]
        incr count
    }
}
dict for {name inst} $changed_registers {
    lassign [center_of $inst] x y
    set all_x [expr {$all_x + $x}]
    set all_y [expr {$all_y + $y}]
    incr count
}
if {$count == 0} {
    error "the new cells connect to no placed cell"
}
set middle [list [expr {$all_x / $count}] [expr {$all_y / $count}]]
dict for {name inst} $new_insts {
    set place($inst) $middle
}
dict for {name inst} $changed_registers {
    set place($inst) [center_of $inst]
}
for {set round 0} {$round < 20} {incr round} {
    dict for {name inst} $new_insts {
        set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
        dict for {net_name members} $neighbours {
            if {$inst in $members} {
                foreach other $members {
                    if {$other ne $inst} {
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
dict for {name inst} $new_insts {
    lassign $place($inst) x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# CONNECTIONS
# A pin on an old net joins the copy of that net nearest to it: a new flop's clock pin joins a clock-tree leaf
# of its clock, its reset pin a leaf of the reset tree, and no clock or reset buffer is added.
foreach entry $pending_pins {
    lassign $entry iterm reference
    set net [root_net $reference]
    if {[lindex $reference 0] ne "new"} {
        set net [nearest_copy $net {*}$place([$iterm getInst])]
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
dict for {name inst} $new_registers {
    lassign $place($inst) x y
    set sce [$inst findITerm SCE]
    set enable [nearest_copy $scan_enable_root $x $y]
    $sce connect $enable
    touch $enable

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

set order [open $::env(OUT_CHAINS) w]
foreach entry $chain_order {
    puts $order "[lindex $entry 0] [lindex $entry 1]"
}
close $order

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

# Nets whose pins changed lose their extracted parasitics and are estimated from placement; the others keep theirs.
# Slew and load repair buffers the new long nets. Timing repair runs only where a path fails, and only sizes cells:
# its buffering pass and its last steps resize and buffer across the whole block and change the clock tree.
# Every other net is held, since the layout tool's repair also buffers unchanged nets against crosstalk
# (it buffered rst_ft_n, whose reset bound then failed).
set eco_nets {}
proc hold_other_nets {hold} {
    global block touched_nets eco_nets
    foreach net [$block getNets] {
        $net setDoNotTouch $hold
    }
    if {$hold} {
        set eco_nets [dict merge $eco_nets $touched_nets]
        foreach name [dict keys $eco_nets] {
            set net [$block findNet $name]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
            }
        }
    }
}

hold_other_nets 1
repair_design
if {[worst_slack -max -corner ss] < 0} {
    repair_timing -setup -setup_margin 0 -sequence size -skip_size_down -skip_last_gasp
}
if {[worst_slack -min -corner ff] < 0} {
    repair_timing -hold -hold_margin 0 -hold_missed_only
}
hold_other_nets 0
legalize
check_placement -verbose

# ROUTING
# Nets on a new, moved or resized cell, and nets whose pins changed, lose their wires, and the router takes them again.
proc route_changes {reference_name} {
    global block touched_nets out_stem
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
    # The router's result depends on its thread count, which stays fixed here
    set_thread_count 4
    detailed_route -output_drc ${out_stem}_drc.rpt -verbose 1
    set_thread_count $::env(THREADS)
    return [list $changed_cells $routed_again]
}

proc extract_routed {} {
    global out_stem
    extract_parasitics -ext_model_file $::env(RCX_MAX)
    write_spef $out_stem.ss.spef
    extract_parasitics -ext_model_file $::env(RCX_MIN)
    write_spef $out_stem.ff.spef
    read_spef -corner ss $out_stem.ss.spef
    read_spef -corner ff $out_stem.ff.spef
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
close $report
extract_routed
report_misses "after route 1, extracted parasitics"

# REPAIR ON THE EXTRACTED WIRES
# Routed wires are longer than the estimates. Where slew, load or timing still fail, the same repair runs on the
# extracted parasitics, and the cells that it changes are routed again.
# At most three rounds: each reroutes only what the one before it changed.
for {set round 2} {$round <= 4} {incr round} {
    if {[sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0 \
            && [worst_slack -max -corner ss] >= 0 && [worst_slack -min -corner ff] >= 0} {
        break
    }
    array unset routed
    array set routed {}
    foreach inst [$block getInsts] {
        set routed([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    global_route -start_incremental
    hold_other_nets 1
    set touched_nets {}
    repair_design
    if {[worst_slack -max -corner ss] < 0} {
        repair_timing -setup -setup_margin 0 -sequence size -skip_size_down -skip_last_gasp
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
