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

