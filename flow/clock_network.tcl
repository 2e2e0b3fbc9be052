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
