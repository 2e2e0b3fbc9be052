read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures {}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

proc check {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
    }
}

set core [$block getCoreArea]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {[microns [$core dx]] * [microns [$core dy]] - $macro_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]

# OUTLINE AND UTILIZATION
check {abs($die_width / $die_height - 2.0) < 0.01} [format "die is %.1f x %.1f um, not 2:1" $die_width $die_height]
check {[llength $macros] == 14} "[llength $macros] macros, not 14"
# STAGE start is the database after the scan-flop swap, STAGE placed the one after scan stitching
if {$::env(STAGE) eq "start"} {
    check {$utilization >= 50.0 && $utilization <= 54.0} [format "starting utilization %.1f%%, outside 50 to 54%%" $utilization]
    puts [format "starting utilization %.1f%%" $utilization]
} else {
    # Placement repair may add buffers, but the placed cells stay under the 65% local density aim on average
    check {$utilization <= 65.0} [format "placed utilization %.1f%%, over 65%%" $utilization]
    puts [format "placed utilization %.1f%%" $utilization]
}

# MACROS
# Row N macros are mirrored in y (MX), so port 1 faces the band. TRK0 (R180) and TRK1 (MY) turn their port-0 corner
# to the east edge, and FRM (MY) its port-0 pins to FFT512. All others stand R0.
set orientations {
    u_fft?u_fft256a?u_macro MX u_banks?u_bank[0-3]?u_macro MX
    u_tracker?u_trk0?u_macro R180 u_tracker?u_trk1?u_macro MY u_framer?u_frm?u_macro MY
}
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    check {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]} \
        "$name lies outside the core"
    set expected R0
    foreach {pattern orientation} $orientations {
        if {[string match $pattern $name]} {
            set expected $orientation
        }
    }
    check {[$inst getOrient] eq $expected} "$name is [$inst getOrient], not $expected"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is [$inst getPlacementStatus], not fixed"
    lappend boxes [list $name [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach first $boxes {
    lassign $first a a_lx a_ly a_ux a_uy
    foreach second $boxes {
        lassign $second b b_lx b_ly b_ux b_uy
        if {$a eq $b || $b_lx < $a_ux || $b_ly >= $a_uy || $b_uy <= $a_ly} {
            continue
        }
        # Side pins of neighbours in a row need a channel of at least 30 um
        check {$b_lx - $a_ux >= 30.0 - 0.01} [format "%s and %s stand %.1f um apart, under 30 um" $a $b [expr {$b_lx - $a_ux}]]
    }
}

# KEEP-OUTS
# No standard cell overlaps a macro or a hard placement blockage.
set keep_outs {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keep_outs [[$blockage getBBox] getBox]
    }
}
foreach inst $macros {
    lappend keep_outs [[$inst getBBox] getBox]
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        if {[$box xMin] < [$keep_out xMax] && [$box xMax] > [$keep_out xMin] && [$box yMin] < [$keep_out yMax] && [$box yMax] > [$keep_out yMin]} {
            incr intruders
            if {$intruders <= 5} {
                lappend failures "[$inst getName] lies in a keep-out"
            }
        }
    }
}
check {$intruders == 0} "$intruders cells in keep-outs"

# PINS
# Sides of the interface's pin table; feed-through pins in the middle third, bit 0 westmost, ft_out under ft_in.
set sides {
    smp_* west cfg_* west scan_* west test_mode west rst_core_n west clk_cfg west rst_cfg_n west
    rpt_* east out_* east
    ft_in* north clk_ft north rst_ft_n north
    ft_out* south clk_core south
}
set signal_layers {met1 met2 met3 met4}
array set pin_x {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend failures "$name has no pin shape"
        continue
    }
    set box [[lindex $bpins 0] getBBox]
    set layer [[[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer] getName]
    check {$layer in $signal_layers} "$name is on $layer, not met1 to met4"
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distances [list west $x east [expr {$die_width - $x}] south $y north [expr {$die_height - $y}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set expected ""
    foreach {pattern edge} $sides {
        if {[string match $pattern $name]} {
            set expected $edge
            break
        }
    }
    check {$expected ne ""} "$name has no side in the check's table"
    check {$expected eq "" || $side eq $expected} "$name is on the $side edge, not $expected"
    set pin_x($name) $x
}
foreach bus {ft_in ft_out} {
    set previous -1.0
    for {set bit 0} {$bit < 129} {incr bit} {
        set name "$bus\[$bit\]"
        if {![info exists pin_x($name)]} {
            lappend failures "$name is missing"
            continue
        }
        set x $pin_x($name)
        check {$x >= $die_width / 3.0 && $x <= 2.0 * $die_width / 3.0} [format "%s at x %.2f um, outside the middle third" $name $x]
        check {$x > $previous} "$name is not east of bit [expr {$bit - 1}]"
        set previous $x
    }
}
for {set bit 0} {$bit < 129} {incr bit} {
    if {[info exists pin_x(ft_in\[$bit\])] && [info exists pin_x(ft_out\[$bit\])]} {
        check {abs($pin_x(ft_in\[$bit\]) - $pin_x(ft_out\[$bit\])) < 0.01} "ft_in\[$bit\] and ft_out\[$bit\] stand at different x"
    }
}

# ROUTING LAYERS
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
set tech [[ord::get_db] getTech]
if {$::env(STAGE) ne "start"} {
    check {$high > 0 && [[$tech findRoutingLayer $high] getName] eq "met4"} "signal routing stops at layer $high, not met4"
    check {$low > 0 && [[$tech findRoutingLayer $low] getName] eq "met1"} "signal routing starts at layer $low, not met1"
}

# SCAN CHAINS
# Each chain is traced from scan_in through repeaters to a SCD pin, flop by flop, to the repeater or port of scan_out.
proc next_scan_pins {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $iterm
            } elseif {[regexp {__(buf|clkbuf|dlygate\w*|clkdlybuf\w*)_\d+$} $master_name]} {
                lappend pending [[$inst findITerm X] getNet]
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match "scan_out*" [$bterm getName]]} {
                lappend found $bterm
            }
        }
    }
    return $found
}
if {$::env(STAGE) ne "start"} {
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
            incr scan_flops
        }
    }
    set total 0
    set core_lengths {}
    for {set chain 0} {$chain < 8} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set length 0
        set end ""
        while {1} {
            set next [next_scan_pins $net]
            if {[llength $next] != 1} {
                lappend failures "chain $chain: [llength $next] loads after $length flops"
                break
            }
            set target [lindex $next 0]
            if {[string match "*dbBTerm*" $target]} {
                set end [$target getName]
                break
            }
            incr length
            set net [[[$target getInst] findITerm Q] getNet]
            if {$length > $scan_flops} {
                lappend failures "chain $chain loops"
                break
            }
        }
        check {$end eq "scan_out\[$chain\]"} "chain $chain ends at '$end', not scan_out\[$chain\]"
        puts "chain $chain: $length flops"
        incr total $length
        if {$chain < 6} {
            lappend core_lengths $length
        }
    }
    check {$total == $scan_flops} "chains hold $total of $scan_flops scan flops"
    set core_lengths [lsort -integer $core_lengths]
    check {[lindex $core_lengths end] - [lindex $core_lengths 0] <= 1} "clk_core chains range from [lindex $core_lengths 0] to [lindex $core_lengths end] flops"
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    error "floorplan check: [llength $failures] failures in $::env(IN_DB)"
}
puts "floorplan check passed: $::env(IN_DB) ($::env(STAGE))"
