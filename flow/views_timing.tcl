if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}
set corner $::env(CORNER)
set view $::env(VIEW)

# ARCS
# Each arc is timed from an input at 0 ns or to an output at 0 ns against its clock at the port, on the flat block
# and on its timing model, so the two slacks differ only by what the model leaves out.
set arcs {
    {smp_data[0]   clk_core input}
    {smp_valid     clk_core input}
    {rpt_data[0]   clk_core input}
    {out_ready     clk_core input}
    {ft_in[0]      clk_ft   input}
    {cfg_wdata[0]  clk_core input}
    {out_data[0]   clk_core output}
    {out_valid     clk_core output}
    {rpt_ready     clk_core output}
    {ft_out[0]     clk_ft   output}
    {cfg_ack       clk_cfg  output}
}
set periods {clk_core 9.615 clk_ft 10.0 clk_cfg 40.0}

# DESIGN
if {$view eq "flat"} {
    read_liberty [dict get [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)] $corner]
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $::env(IN_DB)
    read_spef $::env(SPEF_FILE)
} elseif {$view eq "model"} {
    # A message while the model is read fails the check
    with_output_to_variable messages {read_liberty $::env(MODEL_FILE)}
    if {[regexp {WARNING|ERROR} $messages]} {
        error "reading $::env(MODEL_FILE) gave: $messages"
    }
    read_verilog $::env(WRAPPER_FILE)
    link_design gibsons_chan_model_top
} else {
    error "VIEW is $view; flat or model"
}

# CONSTRAINTS
# The functional clocks, uncertainty and loads; port budgets are left out so that each arc stands alone
foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup [expr {ceil(30.0 * $period) / 1000.0}] [get_clocks $clock]
    set_clock_uncertainty -hold 0.05 [get_clocks $clock]
}
set_load 0.010 [all_outputs]
# The model's arcs count the block's clock tree only under propagated clocks
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}
foreach arc $arcs {
    lassign $arc port clock kind
    if {$kind eq "input"} {
        set_input_delay 0.0 -clock $clock [get_ports $port]
    } else {
        set_output_delay 0.0 -clock $clock [get_ports $port]
    }
}

# Worst setup and hold slack of each arc, in ns; a missing path fails the run
proc arc_slacks {arcs} {
    set slacks {}
    foreach arc $arcs {
        lassign $arc port clock kind
        set side [expr {$kind eq "input" ? "-from" : "-to"}]
        foreach delay {max min} {
            set paths [find_timing_paths $side [get_ports $port] -path_delay $delay]
            if {[llength $paths] == 0} {
                error "no $delay path [string range $side 1 end] $port"
            }
            set slack [get_property [lindex $paths 0] slack]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                error "$delay path [string range $side 1 end] $port has no finite slack ($slack)"
            }
            dict set slacks $port $delay $slack
        }
    }
    return $slacks
}

proc report_arcs {arcs} {
    foreach arc $arcs {
        lassign $arc port clock kind
        set side [expr {$kind eq "input" ? "-from" : "-to"}]
        report_checks $side [get_ports $port] -path_delay min_max -format full_clock_expanded -digits 3
    }
}

# TIMING
set table [open $::env(TABLE_FILE) w]
if {$view eq "flat"} {
    # The block's own timing counts the SDC's derates; the model is written without them, so both are listed
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]
    set derated [arc_slacks $arcs]
    report_arcs $arcs
    unset_timing_derate
    set plain [arc_slacks $arcs]
    foreach arc $arcs {
        lassign $arc port clock kind
        foreach delay {max min} {
            puts $table [format "%s %s %s %s %.4f %.4f" $port $clock $kind $delay \
                [dict get $derated $port $delay] [dict get $plain $port $delay]]
        }
    }

    # Top cell for the model's read-back, with every port of the block
    set widths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$bterm getName]
        set base [regsub {\[\d+\]$} $port ""]
        set bit [expr {[regexp {\[(\d+)\]$} $port -> index] ? $index : -1}]
        set high [expr {[dict exists $widths $base] ? max([dict get $widths $base], $bit) : $bit}]
        dict set widths $base $high
        dict set directions $base [string tolower [$bterm getIoType]]
    }
    set widths [dict create {*}[concat {*}[lsort -index 0 [lmap {base high} $widths {list $base $high}]]]]
    set wrapper [open $::env(WRAPPER_FILE) w]
    puts $wrapper "module gibsons_chan_model_top ([join [dict keys $widths] {, }]);"
    dict for {base high} $widths {
        set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
        puts $wrapper "  [dict get $directions $base] $range$base;"
    }
    puts $wrapper "  gibsons_chan u_block ([join [lmap base [dict keys $widths] {string cat ".$base" "($base)"}] {, }]);"
    puts $wrapper "endmodule"
    close $wrapper
} else {
    set model [arc_slacks $arcs]
    report_arcs $arcs
    foreach arc $arcs {
        lassign $arc port clock kind
        foreach delay {max min} {
            puts $table [format "%s %s %s %s %.4f" $port $clock $kind $delay [dict get $model $port $delay]]
        }
    }

    # COMPARISON
    # The model must lie between the flat slack with and without the derates, to 5 ps; the difference from the
    # derated flat slack, which sign-off judges, is listed for each arc.
    set handle [open $::env(FLAT_TABLE)]
    set flat [split [string trim [read $handle]] "\n"]
    close $handle
    set failures 0
    set lines [list "Timing model gibsons_chan_$corner against the flat block at $corner, slack in ns" \
        "Each arc is timed from an input at 0 ns or to an output at 0 ns against its clock at the port." \
        "model - flat is the model's slack less the derated flat slack; a negative figure makes the model pessimistic." \
        [format "%-14s %-9s %-7s %-5s %10s %10s %10s %12s %s" port clock kind check "flat" "flat, no" model "model - flat" result] \
        [format "%-14s %-9s %-7s %-5s %10s %10s %10s %12s" "" "" "" "" derated derates "" ""]]
    foreach row $flat {
        lassign $row port clock kind delay derated plain
        if {![dict exists $model $port $delay]} {
            error "the flat table names $port, which the model check did not time"
        }
        set value [dict get $model $port $delay]
        set inside [expr {$value >= min($derated, $plain) - 0.005 && $value <= max($derated, $plain) + 0.005}]
        if {!$inside} {
            incr failures
        }
        lappend lines [format "%-14s %-9s %-7s %-5s %10.3f %10.3f %10.3f %12.3f %s" $port $clock $kind \
            [expr {$delay eq "max" ? "setup" : "hold"}] $derated $plain $value [expr {$value - $derated}] \
            [expr {$inside ? "within" : "OUTSIDE"}]]
    }
    if {[llength $flat] != 2 * [llength $arcs]} {
        error "the flat table has [llength $flat] rows for [llength $arcs] arcs"
    }
    lappend lines [expr {$failures ? "FAIL: $failures arcs outside the flat slacks" : "PASS"}]
    set compare [open $::env(COMPARE_FILE) w]
    puts $compare [join $lines "\n"]
    close $compare
    puts [join $lines "\n"]
    if {$failures} {
        error "timing model $::env(MODEL_FILE) differs from the flat block"
    }
}
close $table
