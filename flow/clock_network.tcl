# CLOCK NETWORK
# Every pin from each clock port through buffers, inverters and clock gates to the register and SRAM clock pins.
# Those last are the sinks; diodes and antenna load gates (a buffer or inverter with an open output) count as
# pins of the tree, not as sinks. A pin of any other kind stops the
# measurement, so that no sink behind it is left out. Each sink is returned with the clock gate it is behind.
proc network_pins {port} {
    set pins {}
    set sinks {}
    set pending [list [list [[[ord::get_db_block] findBTerm $port] getNet] ""]]
    while {[llength $pending] > 0} {
        lassign [lindex $pending 0] net gate
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin_name [[$iterm getMTerm] getName]
            set name "[$inst getName]/$pin_name"
            lappend pins $name
            if {[$iterm isOutputSignal]} {
                continue
            }
            set outputs {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    lappend outputs $candidate
                }
            }
            if {[$master isBlock] || ($pin_name eq "CLK" && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL"))} {
                lappend sinks [list $name $gate]
            } elseif {[regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} [$master getName]] && $pin_name eq "CLK"} {
                set output [lindex $outputs 0]
                lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                lappend pending [list [$output getNet] [$inst getName]]
            } elseif {[llength $outputs] == 1 &&
                      [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv|bufbuf|bufinv|invlp|dlybuf4s\d\d|dlygate4sd\d)_\d+$} [$master getName]]} {
                set output [lindex $outputs 0]
                lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                lappend pending [list [$output getNet] $gate]
            } elseif {[llength $outputs] == 0 && [regexp {^sky130_fd_sc_hd__diode_\d+$} [$master getName]]} {
                continue
            } elseif {[llength $outputs] == 0 && [regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$} [$master getName]]} {
                # a load gate of antenna repair, whose output is open
                continue
            } else {
                error "$name ([$master getName]) is in the tree of $port and is no buffer, inverter, clock gate or sink"
            }
        }
    }
    return [list $pins $sinks]
}


# CLOCK-PATH SLEW REPAIR
# A tree net with a pin over the limit gets its driver at least doubled within the driver's family, where the family
# has such a size and the driver is not held. A larger driver loads the net before it, so the timer is brought up
# to date and the trees are read again, up to eight passes. Returns the count of resized cells and a dict of the
# drivers that stayed (held, or the largest of their family).
proc clock_slew_over {limit} {
    set over {}
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    foreach port [lsort -unique $ports] {
        foreach name [lsort -unique [lindex [network_pins $port] 0]] {
            if {[get_property [get_pins $name] slew_max] > $limit} {
                lappend over $name
            }
        }
    }
    return $over
}
proc clock_slew_repair {limit} {
    set sizes {clkbuf {1 2 4 8 16} clkinv {1 2 4 8 16} buf {1 2 4 6 8 12 16} inv {1 2 4 6 8 12 16}
        bufbuf {8 16} bufinv {8 16} clkinvlp {2 4} sdlclkp {1 2 4} dlclkp {1 2 4}}
    set block [ord::get_db_block]
    set resized 0
    set held {}
    for {set pass 1} {$pass <= 8} {incr pass} {
        set drivers {}
        foreach name [clock_slew_over $limit] {
            set driver [[[$block findITerm $name] getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] 1
            }
        }
        set changed 0
        foreach name [dict keys $drivers] {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[$inst isDoNotTouch] || ![regexp {^sky130_fd_sc_hd__([a-z]+)_(\d+)$} $master -> family size]
                    || ![dict exists $sizes $family]} {
                dict set held $name $master
                continue
            }
            set next [lindex [dict get $sizes $family] end]
            foreach candidate [dict get $sizes $family] {
                if {$candidate >= 2 * $size} {
                    set next $candidate
                    break
                }
            }
            if {$next == $size} {
                dict set held $name $master
                continue
            }
            replace_cell $name sky130_fd_sc_hd__${family}_$next
            incr resized
            incr changed
        }
        puts "clock-path slew, pass $pass: [dict size $drivers] drivers of nets over [format %.3f $limit] ns, $changed resized"
        if {$changed == 0} {
            break
        }
    }
    return [list $resized $held]
}

# CLOCK NET SPLIT
# A tree net still over the limit whose driver is the largest of its family is split. Its loads are halved by place
# across the longer side of their box, and each half gets a clkbuf_16 beside the driver, so that every sink behind
# the net gains the same buffer delay. In run 46 the tree builder's third level of clk_ft (an inv_16 at y = 987 um)
# drove one load 457 um south and two 240 um north, 0.258 ns at ss on every pin of the net.
# Returns the count of nets split.
proc clock_net_split {held} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
    set split 0
    dict for {name master} $held {
        set inst [$block findInst $name]
        if {[$inst isDoNotTouch]} {
            continue
        }
        set net [$inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]]
        set net [$net getNet]
        set loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
            }
        }
        if {[llength $loads] < 2} {
            continue
        }
        set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
        set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
        set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set driver_box [$inst getBBox]
        set index 0
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set buffer [odb::dbInst_create $block $buffer_master "clock_split_${index}_$name"]
            set branch [odb::dbNet_create $block "clock_split_${index}_[$net getName]"]
            $branch setSigType CLOCK
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $branch
            $buffer setLocation [$driver_box xMin] [$driver_box yMin]
            $buffer setPlacementStatus PLACED
            incr index
        }
        puts "clock-path slew: [$net getName] split in two halves of $half and [expr {[llength $sorted] - $half}] loads"
        incr split
    }
    return $split
}
