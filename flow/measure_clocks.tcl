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

# PARASITICS
# Extracted wires by default; PARASITICS=placement judges a database before routing on estimated wires
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
    set spef [file rootname $::env(IN_DB)].$corner.spef
    if {![file exists $spef]} {
        error "$spef is missing"
    }
    set report_file $::env(REPORT_DIR)/clocks_$corner.rpt
} elseif {$parasitics eq "placement"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    source flow/rc.tcl
    set_routing_layers -signal met1-met4 -clock met3-met4
    set report_file $::env(REPORT_DIR)/clocks_${corner}_[file rootname [file tail $::env(IN_DB)]].rpt
} else {
    error "PARASITICS is $parasitics; extracted or placement"
}

source flow/clock_network.tcl

# Setup skew of one clock as report_clock_skew prints it, less the clock's setup uncertainty
proc clock_skew {clock} {
    sta::redirect_string_begin
    report_clock_skew -clock $clock -digits 3
    set text [sta::redirect_string_end]
    if {![regexp {([-0-9.]+)\s+setup skew} $text -> skew]} {
        error "report_clock_skew gave no setup skew for $clock"
    }
    set uncertainty 0.0
    regexp {([-0-9.]+)\s+clock uncertainty} $text -> uncertainty
    return [expr {$skew - $uncertainty}]
}

# Every pin of a tree is held to the SDC's clock-path slew limit, or to its design-wide one if it sets none.
# An SDC that sources another one beside it (constraints/eco_func.sdc) is read with it.
proc tree_slew_limit {sdc_files} {
    foreach file_name $sdc_files {
        set handle [open $file_name]
        set text [read $handle]
        close $handle
        foreach {match sourced} [regexp -all -inline {source\s+[^\n]*?(\w+\.sdc)} $text] {
            lappend sdc_files [file join [file dirname $file_name] $sourced]
        }
    }
    foreach pattern {{set_max_transition\s+([0-9.]+)\s+-clock_path} {set_max_transition\s+([0-9.]+)\s+\[current_design\]}} {
        foreach file_name $sdc_files {
            set handle [open $file_name]
            set text [read $handle]
            close $handle
            if {[regexp -lineanchor "^\[^\n#\]*$pattern\[^\n\]*" $text line value]} {
                return [list $value "[string trim $line] in $file_name"]
            }
        }
    }
    error "no set_max_transition in $sdc_files"
}
# Register and SRAM clock pins are held to sign-off's 150 ps at every corner, since the tree is built to meet it at ss
set sink_limit 0.150

set report [open $report_file w]
set failures 0
foreach mode {func shift} {
    set ::clock_tree_built 1
    set sdc [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]
    read_sdc $sdc
    if {$parasitics eq "extracted"} {
        read_spef $spef
    } else {
        estimate_parasitics -placement
    }
    lassign [tree_slew_limit [list $sdc $::env(FUNC_SDC)]] limit source
    puts $report "MODE $mode, CORNER $corner, $parasitics parasitics"
    puts $report "slew limit on every tree pin: [format %.3f $limit] ns ($source)"
    puts $report "slew limit on register and SRAM clock pins: [format %.3f $sink_limit] ns"
    puts $report "Latency and skew in ns at the register and SRAM clock pins, gated registers included; SRAM is the SRAM pins' widest distance from the mean register latency."
    puts $report "STA skew is report_clock_skew's with the clock gates' enable checks, reg skew without them; both count derates and CRPR, not the uncertainty."
    puts $report [format "%-9s %6s %6s %9s %9s %9s %9s %9s %9s %9s %10s %10s %6s" clock sinks gated "min lat" "mean lat" "max lat" \
        skew SRAM "STA skew" "reg skew" "tree slew" "sink slew" over]
    foreach clock {clk_core clk_ft clk_cfg} {
        lassign [network_pins $clock] pins sinks
        set latencies {}
        set register_sum 0.0
        set register_count 0
        set gated 0
        foreach entry $sinks {
            lassign $entry sink gate
            set latency [get_property [get_pins $sink] arrival_max_rise]
            lappend latencies [list $latency $sink]
            if {![string match *u_macro/* $sink]} {
                set register_sum [expr {$register_sum + $latency}]
                incr register_count
            }
            if {$gate ne ""} {
                incr gated
            }
        }
        set register_mean [expr {$register_sum / $register_count}]
        set sram_offset {}
        foreach entry $latencies {
            lassign $entry latency sink
            if {[string match *u_macro/* $sink] && ($sram_offset eq {} || abs($latency - $register_mean) > abs($sram_offset))} {
                set sram_offset [expr {$latency - $register_mean}]
            }
        }
        set sram_offset [expr {$sram_offset eq {} ? "none" : [format %+.3f $sram_offset]}]
        array unset is_sink
        foreach entry $sinks {
            set is_sink([lindex $entry 0]) 1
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
            if {$slew > $worst_sink && [info exists is_sink($pin)]} {
                set worst_sink $slew
            }
            if {$slew > $limit || ($slew > $sink_limit && [info exists is_sink($pin)])} {
                lappend over [list $pin $slew]
            }
        }
        set sta_skew [clock_skew $clock]
        foreach cell [get_lib_cells */sky130_fd_sc_hd__sdlclkp_*] {
            set_disable_timing $cell -from CLK -to GATE
            set_disable_timing $cell -from CLK -to SCE
        }
        set register_skew [clock_skew $clock]
        foreach cell [get_lib_cells */sky130_fd_sc_hd__sdlclkp_*] {
            unset_disable_timing $cell -from CLK -to GATE
            unset_disable_timing $cell -from CLK -to SCE
        }
        puts $report [format "%-9s %6d %6d %9.3f %9.3f %9.3f %9.3f %9s %9.3f %9.3f %10.3f %10.3f %6d" $clock [llength $sinks] $gated \
            [lindex $latencies 0] [expr {$sum / [llength $latencies]}] [lindex $latencies end] \
            [expr {[lindex $latencies end] - [lindex $latencies 0]}] $sram_offset $sta_skew $register_skew \
            $worst $worst_sink [llength $over]]
        puts $report "          slowest edge at $worst_pin, earliest sink $earliest, latest sink $latest"
        # The 20 slowest pins over their limit, slowest first
        foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 19] {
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
