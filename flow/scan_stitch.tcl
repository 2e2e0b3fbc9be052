source flow/setup.tcl
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

source flow/fanout_tree.tcl

# Follows a clock pin back through repeaters and clock gates to its clock port.
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "[[$iterm getInst] getName]: clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[is_repeater $master_name]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            error "[[$iterm getInst] getName]: clock comes from [$inst getName] ($master_name)"
        }
    }
    error "[[$iterm getInst] getName]: clock path deeper than 64 cells"
}

# SCAN FLOPS BY CLOCK DOMAIN
set chain_sets {clk_core {0 1 2 3 4 5} clk_ft {6} clk_cfg {7}}
array set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL"} {
        continue
    }
    if {[$master findMTerm CLK] eq "NULL"} {
        error "[$inst getName]: [$master getName] has no rising-edge clock pin"
    }
    set clock [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $chain_sets $clock]} {
        error "[$inst getName]: clocked by $clock, which has no chain"
    }
    lassign [center_of $inst] x y
    lappend flops($clock) [list $inst $x $y]
}

# ORDER BY LOCATION
# Flops are taken in horizontal strips, west to east and east to west in turn, so each link joins near neighbours.
# The strip height is twice the mean flop spacing of the domain.
proc serpentine {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set span_x [expr {max([lindex $xs end] - [lindex $xs 0], 1.0)}]
    set span_y [expr {max([lindex $ys end] - [lindex $ys 0], 1.0)}]
    set strip [expr {max(2.0 * sqrt($span_x * $span_y / [llength $items]), 2.72)}]
    set keyed {}
    foreach item $items {
        lassign $item inst x y
        set band [expr {int(($y - [lindex $ys 0]) / $strip)}]
        set key [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list $band $key $item]
    }
    set ordered {}
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

proc is_sync_first_stage {inst} {
    return [regexp {(^|[./])stage1(\$|$)} [$inst getName]]
}

set chains {}
dict for {clock numbers} $chain_sets {
    if {![info exists flops($clock)]} {
        error "no scan flop is clocked by $clock"
    }
    set ordered [serpentine $flops($clock)]
    set count [llength $ordered]
    set parts [llength $numbers]
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        # The first count mod parts chains take one flop more, so lengths differ by one at most
        set length [expr {$count / $parts + ($part < $count % $parts ? 1 : 0)}]
        set chain [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length
        # A synchronizer's first stage never drives scan_out: the last non-first-stage flop moves to the end
        set last [expr {[llength $chain] - 1}]
        for {set index $last} {$index >= 0} {incr index -1} {
            if {![is_sync_first_stage [lindex $chain $index 0]]} {
                break
            }
        }
        if {$index < 0} {
            error "chain [lindex $numbers $part] holds only synchronizer first stages"
        }
        if {$index != $last} {
            set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]
        }
        dict set chains [lindex $numbers $part] [list $clock $chain]
    }
}

# STITCHING
# SCD leaves the flop's own D net; the first flop takes scan_in, each next one its predecessor's Q.
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $q connect $net
    }
    return $net
}

# Ties and repeaters left without loads are removed, back to the first cell that still has another load.
proc remove_unloaded {net} {
    set removed 0
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {[llength [$net getITerms]] > ($driver eq "NULL" ? 0 : 1)} {
            break
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        set next NULL
        if {[is_repeater $master_name]} {
            set next [[$inst findITerm A] getNet]
        } elseif {[regexp {__conb_} $master_name]} {
            set loaded 0
            foreach iterm [$inst getITerms] {
                set other [$iterm getNet]
                if {[$iterm isOutputSignal] && $other ne "NULL" && $other ne $net} {
                    set loaded 1
                }
            }
            if {$loaded} {
                $driver disconnect
                odb::dbNet_destroy $net
                break
            }
        } else {
            # A register or gate keeps its output net, now without loads
            break
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $next
    }
    return $removed
}

set removed_cells 0
set link_length 0.0
dict for {number entry} $chains {
    lassign $entry clock chain
    set previous_net [[$block findBTerm "scan_in\[$number\]"] getNet]
    set previous_place {}
    foreach item $chain {
        lassign $item inst x y
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous_net
        if {$previous_place ne {}} {
            set link_length [expr {$link_length + abs($x - [lindex $previous_place 0]) + abs($y - [lindex $previous_place 1])}]
        }
        set previous_net [output_net $inst]
        set previous_place [list $x $y]
    }

    # scan_out: the port's own buffer takes the last Q; any other driver (the RTL's tie, or a constant net
    # that placement repair shared with the tie) moves off the port, and a new buffer takes its place.
    set port_net [[$block findBTerm "scan_out\[$number\]"] getNet]
    set driver [driver_of $port_net]
    if {$driver eq "NULL"} {
        error "scan_out\[$number\] has no driver"
    }
    set driver_inst [$driver getInst]
    if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$driver_inst getMaster] getName]] && [llength [$port_net getITerms]] == 1} {
        set input [$driver_inst findITerm A]
        set old_net [$input getNet]
        $input disconnect
        $input connect $previous_net
    } else {
        $driver disconnect
        set old_net [odb::dbNet_create $block "scan_out_old_$number"]
        $driver connect $old_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buf_$number"]
        [$buffer findITerm A] connect $previous_net
        [$buffer findITerm X] connect $port_net
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
    }
    incr removed_cells [remove_unloaded $old_net]
}

# SCAN ENABLE TREE
# The enable buffers that placement made give way to a tree built by location; scan_en may reach SCE pins only.
set enable_net [[$block findBTerm scan_en] getNet]
foreach entry [lindex [fanout_of $enable_net] 0] {
    set iterm [lindex $entry 0]
    if {[[$iterm getMTerm] getName] ne "SCE"} {
        error "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}
lassign [rebuild_fanout_tree $enable_net scan_en] enable_pins old_repeaters level_counts
global_connect

detailed_placement
check_placement -verbose

# REPORT
set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
puts $report [format "%-5s %-8s %6s  %-44s %-44s" chain clock length "first flop" "last flop"]
set flop_total 0
dict for {number entry} $chains {
    lassign $entry clock chain
    puts $report [format "%-5s %-8s %6d  %-44s %-44s" $number $clock [llength $chain] \
        [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
    incr flop_total [llength $chain]
}
puts $report ""
puts $report "scan flops: $flop_total"
puts $report [format "chain links, sum of Manhattan lengths: %.0f um" $link_length]
puts $report "lockup latches: 0 (every chain stays in one clock domain)"
puts $report "ties and repeaters removed from the old scan_out drivers: $removed_cells"
puts $report "scan_en SCE pins: $enable_pins"
puts $report "scan_en repeaters removed: $old_repeaters"
puts $report "scan_en tree buffers per level from the leaves: [join $level_counts { }]"
close $report

# The flush test reads each chain's order from this file
set order [open [file rootname $::env(OUT_DB)].chains w]
dict for {number entry} $chains {
    lassign $entry clock chain
    foreach item $chain {
        puts $order "$number [[lindex $item 0] getName]"
    }
}
close $order

write_db $::env(OUT_DB)
