source flow/setup.tcl

# Finds one macro instance by its RTL path; the netlist may join the levels with '.' or '/'.
proc find_macro {path} {
    set pattern "^[join $path {[./]}]\[./\]u_macro$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "macro [join $path .]: [llength $found] instances match"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc width_of {inst} {
    return [microns [[$inst getMaster] getWidth]]
}

proc height_of {inst} {
    return [microns [[$inst getMaster] getHeight]]
}

# Lowest y at or above y_min whose top edge lies 0.8 um above a multiple of 6.9 um, or highest at or below y_max.
proc aligned_above {y_min height} {
    set top [expr {$y_min + $height}]
    return [expr {$y_min + fmod(0.8 - fmod($top, 6.9) + 13.8, 6.9)}]
}
proc aligned_below {y_max height} {
    return [expr {$y_max - $height - fmod(fmod($y_max, 6.9) - 0.8 + 13.8, 6.9)}]
}

set placed {}
proc place_at {inst x y orientation} {
    global placed
    set dbu [[ord::get_db_block] getDefUnits]
    set x [expr {round($x * 200.0) / 200.0}]
    set y [expr {round($y * 200.0) / 200.0}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list $inst $x $y [expr {$x + [width_of $inst]}] [expr {$y + [height_of $inst]}]]
}

# MACROS BY UNIT
set frm [find_macro {u_framer u_frm}]
set fft512 [find_macro {u_fft u_fft512}]
set fft256a [find_macro {u_fft u_fft256a}]
set fft256b [find_macro {u_fft u_fft256b}]
for {set bank 0} {$bank < 8} {incr bank} {
    set banks($bank) [find_macro [list u_banks u_bank$bank]]
}
set trk0 [find_macro {u_tracker u_trk0}]
set trk1 [find_macro {u_tracker u_trk1}]

set core [$block getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set die [$block getDieArea]
set die_width [microns [$die xMax]]

# ROW SPACING
# Each edge row holds three 256x32, the feed-through channel, two 256x32 and one 512x32 at the east end.
# The channel takes the feed-through pins (131 at 0.92 um) with 3 um to spare on each side;
# the four gaps between neighbours share what is left, and each needs at least 30 um for the side pins.
# With the pins on adjacent tracks the gaps grew to 46.9 um, but the channel overflowed and global route worsened.
set channel_width [expr {130 * 0.92 + 6.0}]
set row_width 0.0
foreach inst [list $fft256a $banks(3) $banks(0) $banks(1) $banks(2) $trk0] {
    set row_width [expr {$row_width + [width_of $inst]}]
}
set row_gap [expr {($core_ux - $core_lx - $row_width - $channel_width) / 4.0}]
if {$row_gap < 30.0} {
    error [format "macro rows leave gaps of %.1f um, under 30 um" $row_gap]
}
set row_gap [expr {floor($row_gap / 0.46) * 0.46}]
set channel_lx [expr {$core_lx + 3 * [width_of $fft256a] + 2 * $row_gap}]
set channel_ux [expr {$core_ux - 2 * [width_of $banks(1)] - [width_of $trk0] - 2 * $row_gap}]

# Spreads macros evenly between two x edges, the first flush with the left edge and the last with the right.
proc place_row {insts lx ux y_of orientation} {
    set total 0.0
    foreach inst $insts {
        set total [expr {$total + [width_of $inst]}]
    }
    set gap [expr {[llength $insts] > 1 ? ($ux - $lx - $total) / ([llength $insts] - 1) : 0.0}]
    if {[llength $insts] > 1 && $gap < 30.0} {
        error "row of [llength $insts] macros between $lx and $ux um leaves gaps of $gap um"
    }
    set x $lx
    foreach inst $insts {
        place_at $inst $x [apply $y_of $inst] $orientation
        set x [expr {$x + [width_of $inst] + $gap}]
    }
}

# ROW N
# Each row holds one of the transform's 256x32 at its west end and four banks, so that each of the strips
# beside FFT512 carries the read data of the two banks west of the channel to the crossbar. With FFT256A and
# FFT256B both in row N, the south strip carried those of three banks and overflowed in global route.
# Mirrored in y, so that port 1 (read data on the LEF's top edge) faces south into the band and port 0
# (write data) faces the north edge channel, which carries the transform's write bus.
# TRK0 takes the east end, next to the report pins, turned by 180 degrees: its read port still faces the band,
# and its port-0 pins, which sit in one corner, face the east edge, whose die margin carries the write wires
# past the macro. Mirrored in y alone, those wires took the 30 um gap to B2 and overflowed it.
set north_y {{inst} {aligned_below $::core_uy [height_of $inst]}}
place_row [list $fft256a $banks(3) $banks(0)] $core_lx $channel_lx $north_y MX
place_row [list $banks(1) $banks(2)] $channel_ux [expr {$core_ux - [width_of $trk0] - $row_gap}] $north_y MX
place_at $trk0 [expr {$core_ux - [width_of $trk0]}] [apply $north_y $trk0] R180

# ROW S
# As drawn: port 1 faces north into the band and port 0 the south edge channel.
# TRK1 takes the east end, mirrored in x so that its port-0 corner faces the east edge, as TRK0's does.
set south_y {{inst} {aligned_above $::core_ly [height_of $inst]}}
place_row [list $fft256b $banks(4) $banks(5)] $core_lx $channel_lx $south_y R0
place_row [list $banks(6) $banks(7)] $channel_ux [expr {$core_ux - [width_of $trk1] - $row_gap}] $south_y R0
place_at $trk1 [expr {$core_ux - [width_of $trk1]}] [apply $south_y $trk1] MY

# MIDDLE BAND
# FRM and FFT512 sit at the west end with the transform, beside the sample pins, so the band east of them
# is free for the crossbar, the lanes and the output towards the east pins.
# FRM uses port 0 alone; mirrored in x, its port-0 pins face FFT512 across a 60 um gap, where FFT512's own
# port-0 pins face them. FFT512's port 1 reads from the top edge, towards FFT256A.
set band_ly 0.0
set band_uy $core_uy
foreach box $placed {
    lassign $box inst lx ly ux uy
    if {$ly < ($core_ly + $core_uy) / 2.0} {
        set band_ly [expr {max($band_ly, $uy)}]
    } else {
        set band_uy [expr {min($band_uy, $ly)}]
    }
}
set band_middle [expr {($band_ly + $band_uy) / 2.0}]
set band_gap 60.0
set band_y [aligned_below [expr {$band_middle + [height_of $fft512] / 2.0}] [height_of $fft512]]
place_at $frm $core_lx $band_y MY
place_at $fft512 [expr {$core_lx + [width_of $frm] + $band_gap}] $band_y R0

# BLOCKAGES
# A soft blockage with a density below 100% is partial: the placer fills its area to that density at most.
proc blockage {lx ly ux uy soft {density 100}} {
    set dbu [[ord::get_db_block] getDefUnits]
    set area [odb::dbBlockage_create [ord::get_db_block] [expr {round($lx * $dbu)}] [expr {round($ly * $dbu)}] \
        [expr {round($ux * $dbu)}] [expr {round($uy * $dbu)}]]
    if {$soft} {
        $area setSoft
        if {$density < 100} {
            $area setMaxDensity $density
        }
    }
}

# Slivers under 14 um between a macro and the core edge hold rows that get no tap, so they are closed to cells.
foreach box $placed {
    lassign $box inst lx ly ux uy
    if {$ly - $core_ly > 0.0 && $ly - $core_ly < 14.0} {
        blockage $lx $core_ly $ux $ly 0
    }
    if {$core_uy - $uy > 0.0 && $core_uy - $uy < 14.0} {
        blockage $lx $uy $ux $core_uy 0
    }
}

# Gaps between neighbours in an edge row carry the side pins' wires between the band and the edge channel.
# A partial blockage over each gap's whole length holds its cells to 30% of its area. The cells that belong there
# are the write registers at the port-0 pins of the two macros beside it (about 40 flops each) and the SRAM clock
# drivers, about 2,500 um2 of the gap's 12,600. Run 40's gaps held 1,521 cells, lane and transform logic among
# them, and global route overflowed by 4,394 tracks, most of it on met2 along the gaps.
set gap_density 30
foreach first $placed {
    lassign $first a a_lx a_ly a_ux a_uy
    foreach second $placed {
        lassign $second b b_lx b_ly b_ux b_uy
        set gap [expr {$b_lx - $a_ux}]
        set overlap_ly [expr {max($a_ly, $b_ly)}]
        set overlap_uy [expr {min($a_uy, $b_uy)}]
        if {$gap <= 0.0 || $gap > $row_gap + 1.0 || $overlap_uy <= $overlap_ly} {
            continue
        }
        if {$overlap_ly > $band_uy - 1.0 || $overlap_uy < $band_ly + 1.0} {
            blockage $a_ux $overlap_ly $b_lx $overlap_uy 1 $gap_density
        }
    }
}

# The 60 um gap between FRM and FFT512 takes both macros' port-0 wires and is kept free of cells too.
blockage [expr {$core_lx + [width_of $frm]}] $band_y [expr {$core_lx + [width_of $frm] + $band_gap}] [expr {$band_y + [height_of $fft512]}] 0

# REPORT
set report [open $::env(REPORT_DIR)/macros.rpt w]
puts $report [format "%-28s %-34s %10s %10s %10s %10s %6s" instance master lx ly ux uy orient]
foreach box $placed {
    lassign $box inst lx ly ux uy
    puts $report [format "%-28s %-34s %10.2f %10.2f %10.2f %10.2f %6s" [$inst getName] [[$inst getMaster] getName] $lx $ly $ux $uy [$inst getOrient]]
}
puts $report [format "feed-through channel x %.2f to %.2f um; middle third %.2f to %.2f um; row gaps %.2f um" $channel_lx $channel_ux [expr {$die_width / 3.0}] [expr {2.0 * $die_width / 3.0}] $row_gap]
puts $report [format "band y %.2f to %.2f um" $band_ly $band_uy]
close $report

write_db $::env(OUT_DB)
