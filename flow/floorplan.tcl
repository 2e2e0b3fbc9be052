source flow/setup.tcl

# CELL AREA AFTER THE SCAN-FLOP SWAP
# Every flop is counted at the area of its scan twin (dfxtp to sdfxtp, edfxtp to sedfxtp), as the swap before placement makes it.
set cell_area 0.0
set flop_area 0.0
set twin_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        continue
    }
    set area [get_property [get_lib_cells */$name] area]
    if {[regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> flop]} {
        set twin [get_property [get_lib_cells */sky130_fd_sc_hd__s$flop] area]
        set flop_area [expr {$flop_area + $area}]
        set twin_area [expr {$twin_area + $twin}]
        set area $twin
        incr flop_count
    }
    set cell_area [expr {$cell_area + $area}]
}

# OUTLINE
# The die is a 2:1 rectangle.
# The core keeps an edge channel on every side, which carries the transform's write bus past the macro rows.
set utilization 0.52
set edge_channel 45.0
set core_needed [expr {$macro_area + $cell_area / $utilization}]
set m $edge_channel
set die_height [expr {(6.0 * $m + sqrt(36.0 * $m * $m - 8.0 * (4.0 * $m * $m - $core_needed))) / 4.0}]

# The macro rows set a least size: five 256x32, one 512x32, four 30 um gaps and the feed-through channel in each row.
set sram_256 [[ord::get_db] findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set sram_512 [[ord::get_db] findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set width_256 [expr {[$sram_256 getWidth] / double($dbu)}]
set width_512 [expr {[$sram_512 getWidth] / double($dbu)}]
set height_256 [expr {[$sram_256 getHeight] / double($dbu)}]
set height_512 [expr {[$sram_512 getHeight] / double($dbu)}]
set least_core_width [expr {5 * $width_256 + $width_512 + 4 * 30.0 + 130 * 0.92 + 6.0}]
set least_core_height [expr {3 * $height_512 + 2 * 60.0 + 20.0}]
set least_die_height [expr {max(($least_core_width + 2 * $m) / 2.0, $least_core_height + 2 * $m)}]
set bound "utilization"
if {$least_die_height > $die_height} {
    set die_height $least_die_height
    set bound "macro rows"
}

# Rows are 2.72 um and sites 0.46 um, and the core's corner lies on that grid.
# The lower core edge is the row line nearest above the edge channel that puts a 256x32 top edge 0.8 um above a multiple of 6.9 um,
# and the upper edge the row line that puts a row N top edge there; macros are then lifted or lowered by under 0.2 um.
proc misalignment {top} {
    set offset [expr {fmod($top - 0.8 + 69.0, 6.9)}]
    return [expr {min($offset, 6.9 - $offset)}]
}
# Snapping to rows and to the alignment takes some core area, so the die grows in 0.92 um steps until the target holds.
# The outline is frozen at RTL freeze at 3,426.08 x 1,713.04 um, which the frozen netlist reached at 52%: the
# locked limits hold the die to at most 5.87 mm2. The die grows no further for a netlist of a later change to rtl/,
# which then starts above 52%.
set frozen_height 1713.04
set die_height [expr {min(ceil($die_height / 0.92) * 0.92 - 0.92, $frozen_height - 0.92)}]
set achieved 1.0
while {$achieved > $utilization && $die_height + 0.92 <= $frozen_height + 0.001} {
    set die_height [expr {$die_height + 0.92}]
    set die_width [expr {2.0 * $die_height}]
    set core_lx [expr {ceil($m / 0.46) * 0.46}]
    set core_ux [expr {$core_lx + floor(($die_width - 2.0 * $core_lx) / 0.46) * 0.46}]
    set first_row [expr {int(ceil($m / 2.72))}]
    set core_ly [expr {$first_row * 2.72}]
    for {set row $first_row} {$row < $first_row + 5} {incr row} {
        if {[misalignment [expr {$row * 2.72 + $height_256}]] < [misalignment [expr {$core_ly + $height_256}]]} {
            set core_ly [expr {$row * 2.72}]
        }
    }
    set rows [expr {int(floor(($die_height - $core_ly - $m) / 2.72))}]
    set core_uy [expr {$core_ly + $rows * 2.72}]
    for {set count $rows} {$count > $rows - 5} {incr count -1} {
        if {[misalignment [expr {$core_ly + $count * 2.72}]] < [misalignment $core_uy]} {
            set core_uy [expr {$core_ly + $count * 2.72}]
        }
    }
    set achieved [expr {$cell_area / (($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area)}]
}
if {$achieved > $utilization} {
    set bound "frozen outline"
}
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy] -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# REPORT
set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
set report [open $::env(REPORT_DIR)/floorplan.rpt w]
puts $report [format "%-34s %12s" "figure" "value"]
puts $report [format "%-34s %12d" "flops" $flop_count]
puts $report [format "%-34s %12.0f" "flop area before swap (um2)" $flop_area]
puts $report [format "%-34s %12.0f" "flop area after swap (um2)" $twin_area]
puts $report [format "%-34s %12.0f" "cell area after swap (um2)" $cell_area]
puts $report [format "%-34s %12.0f" "macro area (um2)" $macro_area]
puts $report [format "%-34s %12.2f x %.2f" "die (um)" $die_width $die_height]
puts $report [format "%-34s %12.2f x %.2f" "core (um)" [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
puts $report [format "%-34s %12.2f %.2f %.2f %.2f" "core box (um)" $core_lx $core_ly $core_ux $core_uy]
puts $report [format "%-34s %12.0f" "core area (um2)" $core_area]
puts $report [format "%-34s %12.1f" "utilization (%)" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $report [format "%-34s %12s" "size set by" $bound]
close $report

write_db $::env(OUT_DB)
