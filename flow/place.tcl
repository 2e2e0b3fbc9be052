source flow/setup.tcl
read_sdc $::env(SDC_FILE)

# Writes the local density map: cell area over the row area of each 200 um bin; macros and blockages have no rows.
proc density_map {file_name} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set bin 200.0
    set bin_dbu [expr {round($bin * $dbu)}]
    set die [$block getDieArea]
    set columns [expr {int(ceil([$die xMax] / double($bin_dbu)))}]
    set lines [expr {int(ceil([$die yMax] / double($bin_dbu)))}]
    array set row_area {}
    array set cell_area {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x / $bin_dbu + 1) * $bin_dbu}]} {
            set column [expr {$x / $bin_dbu}]
            set key $column,[expr {[$box yMin] / $bin_dbu}]
            set end [expr {min([$box xMax], ($column + 1) * $bin_dbu)}]
            set row_area($key) [expr {([info exists row_area($key)] ? $row_area($key) : 0.0) + double($end - $x) * [$box dy]}]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        set box [$inst getBBox]
        set key [expr {([$box xMin] + [$box xMax]) / 2 / $bin_dbu}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin_dbu}]
        set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0.0) + double([$box dx]) * [$box dy]}]
    }
    set densest 0.0
    set densest_bin ""
    set report [open $file_name w]
    puts $report "Cell area over row area in percent, 200 um bins; north at the top, '-' for bins under a quarter rows."
    for {set line [expr {$lines - 1}]} {$line >= 0} {incr line -1} {
        set text [format "%5.0f |" [expr {$line * $bin}]]
        for {set column 0} {$column < $columns} {incr column} {
            set key $column,$line
            set rows [expr {[info exists row_area($key)] ? $row_area($key) : 0.0}]
            if {$rows < 0.25 * $bin_dbu * $bin_dbu} {
                append text "   -"
                continue
            }
            set density [expr {100.0 * ([info exists cell_area($key)] ? $cell_area($key) : 0.0) / $rows}]
            append text [format " %3.0f" $density]
            if {$density > $densest} {
                set densest $density
                set densest_bin [format "x %.0f-%.0f um, y %.0f-%.0f um" [expr {$column * $bin}] [expr {($column + 1) * $bin}] [expr {$line * $bin}] [expr {($line + 1) * $bin}]]
            }
        }
        puts $report $text
    }
    puts $report [format "largest local density: %.1f%% at %s" $densest $densest_bin]
    close $report
}

# SETTINGS
set_dont_use {*__probe_p_* *__probec_p_* *__lpflow_* *__sdf*_* *__sedf*_* *__dlygate* *__clkdlybuf*}
set_routing_layers -signal met1-met4 -clock met3-met4
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# FEED-THROUGH REGISTERS
# The two register stages of the feed-through sit in the channel inside the rows, ft_in's at row N and ft_out's at row S.
# The channel's rows there hold those registers alone, so that the bus and the side pins' wires keep its tracks.
# The channel is the widest gap between neighbours in row N, and the rows' inner edges bound it.
set core [$block getCoreArea]
set north_row {}
set row_n_ly [$core yMax]
set row_s_uy [$core yMin]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$core yMax] - [$box yMax] < 7 * $dbu} {
        lappend north_row [list [$box xMin] [$box xMax]]
        set row_n_ly [expr {min($row_n_ly, [$box yMin])}]
    } elseif {[$box yMin] - [$core yMin] < 7 * $dbu} {
        set row_s_uy [expr {max($row_s_uy, [$box yMax])}]
    }
}
set channel {0 0}
set previous_ux ""
foreach span [lsort -integer -index 0 $north_row] {
    lassign $span lx ux
    if {$previous_ux ne "" && $lx - $previous_ux > [lindex $channel 1] - [lindex $channel 0]} {
        set channel [list $previous_ux $lx]
    }
    set previous_ux $ux
}
set region [odb::dbRegion_create $block feed_through]
$region setRegionType EXCLUSIVE
# The fence leaves 8 um free at each side, where the clock drivers of the neighbouring SRAMs stand.
set fence_lx [expr {[lindex $channel 0] + 8 * $dbu}]
set fence_ux [expr {[lindex $channel 1] - 8 * $dbu}]
odb::dbBox_create $region $fence_lx [$core yMin] $fence_ux $row_s_uy
odb::dbBox_create $region $fence_lx $row_n_ly $fence_ux [$core yMax]
set group [odb::dbGroup_create $region feed_through]
foreach inst [$block getInsts] {
    if {[string match {u_ft[./]*} [$inst getName]]} {
        $group addInst $inst
    }
}
puts "feed-through region: [llength [$group getInsts]] cells"

# MULTIPLIER PADDING
# The complex multipliers (u_cmul) of the transform's input stage and rotators have the most pins per area in the
# bands between the SRAM rows. At the bands' 65% cell density their wires took more tracks than a band has, and the
# global-route overflow followed them wherever the placer put them. Their cells keep one site free on each side, so
# that the placer gives them more area and the other cells less.
set padded_units {*.u_cmul.*}
set padded {}
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach unit $padded_units {
        if {[string match $unit $name]} {
            lappend padded [$inst getName]
            break
        }
    }
}
if {![llength $padded]} {
    error "no cell matches $padded_units"
}
set_placement_padding -instances [get_cells $padded] -left 1 -right 1
puts "multiplier padding: [llength $padded] cells"

# GLOBAL PLACEMENT
# Cells fill 52% of the core less the macros after the swap, and 55% of the rows that taps, halos and blockages leave.
# The target of 0.62 leaves room for the repairs that the placer makes on the way.
# Routability may not raise the target, so that congestion spreads cells rather than packing the rest: raised to
# 0.64 or 0.65, the target let the band reach 66 to 67% after the placement repairs, over the 65% aim.
global_placement -timing_driven -density 0.62 -routability_max_density 0.62 -random_seed 1
density_map $::env(REPORT_DIR)/density_global.rpt

# PORT BUFFERS
# The buffers go in after global placement, whose timing-driven repair took out 33 of the ft_in buffers.
# buffer_ports leaves out the inputs under case analysis; scan_en and test_mode get theirs from repair_design -case_ports.
# Setup repair here and after the tree takes out no buffer either.
# After global route it may, since the slew repair there leaves chains of buffers on the long reset nets.
buffer_ports -buffer_cell sky130_fd_sc_hd__buf_4
estimate_parasitics -placement
# Slew is repaired to 20% under the SDC's 1.0 ns limit, since sign-off's extraction read up to 0.14 ns more than the flow's.
# The later stages repair to the limit itself: with the margin there, the reset trees grew chains of 40 buffers.
repair_design -case_ports -slew_margin 20
detailed_placement
improve_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -skip_buffer_removal
detailed_placement
check_placement -verbose

density_map $::env(REPORT_DIR)/density.rpt

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report_file $::env(REPORT_DIR)/3_place_timing.rpt
report_worst_slack -max > $report_file
report_tns >> $report_file
report_wns >> $report_file
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area > $::env(REPORT_DIR)/3_place_area.rpt

# PARTIAL BLOCKAGES
# The row gaps' density bound (flow/macros.tcl) has served placement. OpenROAD's DEF reader refuses a blockage that is
# both soft and partial, and sign-off and extraction read the DEF, so the gaps keep a plain soft blockage from here on.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
        $blockage setMaxDensity 0
    }
}

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
