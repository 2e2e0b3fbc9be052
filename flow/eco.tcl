source flow/corners.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
set stage_start [clock seconds]

# ROUTED PARASITICS
set in_stem [file rootname $::env(IN_DB)]
read_constraints_on_routed $::env(FUNC_SDC) $in_stem
set out_name [file tail [file rootname $::env(OUT_DB)]]
set report_file $::env(REPORT_DIR)/$out_name.rpt
file delete $report_file
report_corner_slack $report_file "before the ECO, extracted parasitics"
set report [open $report_file a]
puts $report "slew, capacitance and fanout misses before the ECO: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
close $report

# Every cell's place and master before the changes
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# ANTENNA DIODES
# Each gate pin that the antenna check (scripts/antenna_check.tcl) finds over its ratio gets a diode at the row
# point nearest to the pin. The layout tool's own check credits the driver's diffusion and passes these nets.
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set diodes 0
set antenna_buffers 0
set pairs [open $in_stem.antenna]
while {[gets $pairs line] >= 0} {
    lassign $line net_name pin_name
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL"} {
        error "antenna pair '$line' names no net or pin of the database"
    }
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set x [expr {max([$row_box xMin], min($pin_x, [$row_box xMax] - 2000))}]
        set y [$row_box yMin]
        set distance [expr {abs($x - $pin_x) + abs($y + [$row_box dy] / 2 - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    # A pin that an earlier round already gave a diode gets a buffer beside it instead, since one diode per pin
    # was not enough on some SRAM inputs: the long wire then ends at the buffer's larger input gate.
    set has_diode 0
    foreach net_iterm [$net getITerms] {
        if {[[$net_iterm getInst] getMaster] eq $diode_master} {
            set has_diode 1
        }
    }
    if {$has_diode} {
        set dbu [$block getDefUnits]
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [list [get_pins $pin_name]] \
            -location [list [expr {[lindex $best 1] / double($dbu)}] [expr {[lindex $best 2] / double($dbu)}]] \
            -buffer_name antenna_buffer_${out_name} -net_name antenna_net_${out_name}
        incr antenna_buffers
        continue
    }
    set diode [odb::dbInst_create $block $diode_master "antenna_diode_${out_name}_$diodes"]
    [$diode findITerm DIODE] connect $net
    $diode setLocation [lindex $best 1] [lindex $best 2]
    $diode setPlacementStatus PLACED
    incr diodes
}
close $pairs
global_connect

# SLEW AND TIMING ON THE ROUTED WIRES
# Under case analysis the scan_en and test_mode trees carry a constant, so the timer gives their nets no slew and
# repair_design passes over their long upper wires (1.18 ns at ss on the scan_en tree's top net, over the SDC's
# 1.0 ns). They are free during this repair and held again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -case_ports
set_case_analysis 0 [get_ports {scan_en test_mode}]

# CLOCK-PATH SLEW
# The SDC holds every pin of the clock trees to 0.250 ns. On the routed wires at ss some of the tree builder's nets
# read up to 0.31 ns; their drivers get larger cells (flow/clock_network.tcl) to 0.230 ns, which leaves 20 ps for the
# new wires of the resized cells. Setup and hold are repaired after it, on the changed tree.
source flow/clock_network.tcl
lassign [clock_slew_repair 0.230] clock_resized clock_held
dict for {name master} $clock_held {
    puts "clock-path slew: $name ($master) drives a net over 0.230 ns and is held or the largest of its family"
}
set clock_split [clock_net_split $clock_held]

# LAUNCH REGISTERS
# The repair sizes gates but leaves registers at the size that synthesis chose. A register of size 1 that launches a
# path within the setup margin with more than 0.3 ns of slew at its output takes the next size of its kind:
# u_tracker.start_position[5] (sedfxtp_1, 0.038 pF, 0.557 ns) took 1.11 ns from clock to Q on the tracker's paths to
# left[1] at ss. The larger scan flop has the same pins, so the chains and the netlist's function stay as they are.
proc next_size_master {master_name} {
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

proc size_launch_registers {margin slew_limit} {
    global block
    set sized {}
    foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $margin -group_path_count 200 -endpoint_path_count 1] {
        # The path's pins run from the endpoint back through the data path to the launch register's Q and on
        # into the clock tree.
        set pin ""
        foreach path_pin [[$path_end path] pins] {
            if {[regexp {/Q(_N)?$} [get_full_name $path_pin]]} {
                set pin $path_pin
                break
            }
        }
        if {$pin eq ""} {
            continue
        }
        set inst [$block findInst [get_full_name [$pin instance]]]
        if {$inst eq "NULL" || [dict exists $sized [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        set master_name [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__s?e?df[a-z]*_1$} $master_name]} {
            continue
        }
        set slew 0.0
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
            set slew [expr {max($slew, [get_property $output slew_max])}]
        }
        set larger [next_size_master $master_name]
        if {$slew > $slew_limit && $larger ne "NULL"} {
            $inst swapMaster $larger
            dict set sized [$inst getName] [$larger getName]
        }
    }
    return $sized
}
set launch_sized [size_launch_registers 0.05 0.3]
dict for {name master} $launch_sized {
    puts "launch register $name: $master"
}
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05

# SLEW BUFFERS
# Each net over the slew limit in OpenROAD's timer (scripts/slew_check.tcl) gets a buf_8 after its driver, since
# this tool's timer gives no slew to nets that no timed path crosses. A stronger driver would load the net before it,
# which then went over the limit in its turn. This comes after the repairs, so that they keep these buffers.
# A driver of the smallest size, or one whose only load is already a slew buffer, is itself too weak for even a
# short net (an o311ai_0 of a transform twiddle table read 1.6 ns at ss into its buffer's input 39 um away), so it
# takes the next size of its kind, and a driver that already drives a slew buffer gets no further buffer.

set buffered 0
set upsized 0
set drivers [open $in_stem.slew]
while {[gets $drivers name] >= 0} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "slew driver '$name' is no instance of the database"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set loads {}
            foreach load [[$iterm getNet] getITerms] {
                if {[$load getInst] ne $inst} {
                    lappend loads [[$load getInst] getName]
                }
            }
            set master_name [[$inst getMaster] getName]
            set larger [next_size_master $master_name]
            set buffered_before [expr {[llength $loads] == 1 && [string match slew_buffer* [lindex $loads 0]]}]
            if {$larger ne "NULL" && ($buffered_before || [string match *_0 $master_name])} {
                puts "slew driver $name: $master_name to [$larger getName]"
                $inst swapMaster $larger
                incr upsized
            }
            if {$buffered_before} {
                continue
            }
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets [[$iterm getNet] getName]] \
                -buffer_name slew_buffer -net_name slew_net
            incr buffered
        }
    }
}
close $drivers
# The slew buffers add delay on timed paths, so setup is repaired again around them.
if {$buffered + $upsized > 0} {
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
}

# PLACEMENT
# Only new and changed cells move: the others are locked while the placer legalizes.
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
check_placement -verbose

# ROUTING
# Nets on a new, moved or resized cell lose their wires, and the router takes them again.
set changed_nets {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] $net
        }
    }
}
dict for {name net} $changed_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
# As in stage 5_route, the contacts drawn and not in LEF of every instance of their cells are obstructed while the
# router works (flow/drawn_cuts.tcl), whichever nets it takes.
source flow/drawn_cuts.tcl
set drawn_cut_obstructions [obstruct_drawn_cuts [drawn_cut_insts]]
# The router's result depends on its thread count, so it always runs on eight
set_thread_count 8
detailed_route -output_drc $::env(REPORT_DIR)/${out_name}_drc.rpt -verbose 1
set_thread_count $::env(THREADS)
release_drawn_cuts $drawn_cut_obstructions $report_file
check_antennas -report_file $::env(REPORT_DIR)/${out_name}_antenna.rpt
set report [open $report_file a]
puts $report "antenna diodes added: $diodes; antenna buffers added: $antenna_buffers; slew buffers added: $buffered; slew drivers resized: $upsized; clock drivers resized: $clock_resized, held or largest: [dict size $clock_held]; clock nets split: $clock_split; cells new, moved or resized: $changed_cells; nets routed again: [dict size $changed_nets]"
close $report

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# EXTRACTED TIMING
set spef_stem [file rootname $::env(OUT_DB)]
extract_corners $spef_stem.def $spef_stem {ss ff}
read_corner_spefs $spef_stem
report_corner_slack $report_file "after the ECO, extracted parasitics"
set report [open $report_file a]
puts $report "slew, capacitance and fanout misses after the ECO: [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]"
puts $report [format "ECO stage wall time: %d s" [expr {[clock seconds] - $stage_start}]]
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
