set_thread_count $::env(THREADS)
# One corner a session, as sign-off times it
set corner $::env(CORNER)
set library [dict get [list ss $::env(SLOW_LIB) ff $::env(FAST_LIB) tt $::env(TYPICAL_LIB)] $corner]
read_liberty $library
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set spef [file rootname $::env(IN_DB)].$corner.spef
if {![file exists $spef]} {
    error "$spef is missing"
}

# CLOCK NETWORK
# Every pin from each clock port through buffers, inverters and clock gates to the register and SRAM clock pins.
# Those last are the sinks; diodes and the antenna loads of the tree count as its pins, not as sinks.
proc network_pins {port} {
    set pins {}
    set sinks {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set name "[$inst getName]/[[$iterm getMTerm] getName]"
            lappend pins $name
            if {[$iterm isOutputSignal]} {
                continue
            }
            set output {}
            foreach candidate [$inst getITerms] {
                if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
                    set output $candidate
                }
            }
            if {[regexp {^sky130_fd_sc_hd__(clkbuf|buf|bufinv|clkinv|inv|s?dlclkp)_\d+$} [$master getName]] && $output ne {}} {
                lappend pins "[$inst getName]/[[$output getMTerm] getName]"
                lappend pending [$output getNet]
            } elseif {[$master isBlock] || ([[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm Q] ne "NULL")} {
                lappend sinks $name
            }
        }
    }
    return [list $pins $sinks]
}

# Every pin of a tree is held to the SDC's clock-path slew limit, or to its design-wide one if it sets none.
proc tree_slew_limit {sdc_files} {
    foreach pattern {{set_max_transition\s+([0-9.]+)\s+-clock_path} {set_max_transition\s+([0-9.]+)\s+\[current_design\]}} {
        foreach file_name $sdc_files {
            set handle [open $file_name]
            set text [read $handle]
            close $handle
            if {[regexp $pattern $text -> value]} {
                return [list $value "[lindex [regexp -inline {set_max_transition\s+\S+\s+\S+} $text] 0] in $file_name"]
            }
        }
    }
    error "no set_max_transition in $sdc_files"
}
# Register and SRAM clock pins are held to sign-off's 150 ps at every corner, since the tree is built to meet it at ss
set sink_limit 0.150

set report_file $::env(REPORT_DIR)/clocks_$corner.rpt
set report [open $report_file w]
set failures 0
foreach mode {func shift} {
    set ::clock_tree_built 1
    set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
    read_sdc $sdc
    read_spef $spef
    lassign [tree_slew_limit [list $sdc $::env(FUNC_SDC)]] limit source
    puts $report "MODE $mode, CORNER $corner"
    puts $report "slew limit on every tree pin: [format %.3f $limit] ns ($source)"
    puts $report "slew limit on register and SRAM clock pins: [format %.3f $sink_limit] ns"
    puts $report "Latency and skew in ns at the register and SRAM clock pins; STA skew is report_clock_skew's, clock gate checks included."
    puts $report [format "%-9s %6s %9s %9s %9s %9s %10s %10s %10s %6s" clock sinks "min lat" "mean lat" "max lat" "skew" "STA skew" "tree slew" "sink slew" over]
    foreach clock {clk_core clk_ft clk_cfg} {
        lassign [network_pins $clock] pins sinks
        set latencies {}
        foreach sink $sinks {
            lappend latencies [list [get_property [get_pins $sink] arrival_max_rise] $sink]
        }
        set latest [lindex [lsort -real -index 0 $latencies] end 1]
        set earliest [lindex [lsort -real -index 0 $latencies] 0 1]
        set latencies [lsort -real [lmap entry $latencies {lindex $entry 0}]]
        set sum 0.0
        foreach value $latencies {
            set sum [expr {$sum + $value}]
        }
        set worst 0.0
        set worst_pin ""
        set worst_sink 0.0
        set over {}
        foreach pin $pins {
            set slew [get_property [get_pins $pin] slew_max]
            if {$slew > $worst} {
                set worst $slew
                set worst_pin $pin
            }
            if {$slew > $worst_sink && [lsearch -exact $sinks $pin] >= 0} {
                set worst_sink $slew
            }
            if {$slew > $limit || ($slew > $sink_limit && [lsearch -exact $sinks $pin] >= 0)} {
                lappend over [list $pin $slew]
            }
        }
        sta::redirect_string_begin
        report_clock_skew -clock $clock -digits 3
        set skew_text [sta::redirect_string_end]
        set sta_skew nan
        regexp {([-0-9.]+)\s+setup skew} $skew_text -> sta_skew
        puts $report [format "%-9s %6d %9.3f %9.3f %9.3f %9.3f %10.3f %10.3f %10.3f %6d" $clock [llength $sinks] \
            [lindex $latencies 0] [expr {$sum / [llength $latencies]}] [lindex $latencies end] \
            [expr {[lindex $latencies end] - [lindex $latencies 0]}] $sta_skew $worst $worst_sink [llength $over]]
        puts $report "          slowest edge at $worst_pin, earliest sink $earliest, latest sink $latest"
        foreach entry [lrange $over 0 19] {
            puts $report [format "          over: %-60s %.3f ns" {*}$entry]
        }
        incr failures [llength $over]
    }
    puts $report ""
}
close $report
if {$failures > 0} {
    error "$failures clock-tree pins over the slew limit at $corner; see $report_file"
}
