set_thread_count $::env(THREADS)
source flow/views_procs.tcl

# LIBRARIES
# One corner a session: with several corners loaded, the fast model takes the slow corner's clock-to-output.
set corner $::env(CORNER)
read_liberty [dict get [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)] $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DESIGN
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
# The clocks are propagated, so every arc carries the latency of the built tree.
set ::clock_tree_built 1
read_functional_sdc $::env(FUNC_SDC)

# MODEL
# write_timing_model leaves the derates out of the clock-to-output and clock tree arcs, so its file is corrected below.
write_timing_model -library_name gibsons_chan_$corner -cell_name gibsons_chan $::env(RAW_MODEL)

# CLOCK SLEWS AND OUTPUT LOADS OF THE ARCS TO CORRECT
set slews {}
set outputs {}
foreach line [split [exec $::env(PYTHON) scripts/views_model_derates.py points $::env(RAW_MODEL)] "\n"] {
    switch [lindex $line 0] {
        clock {
            dict set slews [lindex $line 1] [lrange $line 2 end]
        }
        output {
            lappend outputs [lrange $line 1 end]
        }
        default {
            error "views_model_derates.py points gave: $line"
        }
    }
}
if {![dict size $slews] || ![llength $outputs]} {
    error "$::env(RAW_MODEL) has no clock-to-output or clock tree arcs"
}

# Arrival at an output from one edge of a clock: early rise, early fall, late rise, late fall ("-" where none)
proc output_arrival {pin clock edge} {
    with_output_to_variable text {report_arrival -digits 6 [get_ports $pin]}
    foreach line [split $text "\n"] {
        if {[regexp {^\((\S+) (\S)\) r (\S+):(\S+) f (\S+):(\S+)$} [string trim $line] -> name from \
                early_rise late_rise early_fall late_fall] && $name eq $clock && $from eq $edge} {
            return [lmap value [list $early_rise $early_fall $late_rise $late_fall] {
                expr {[string is double -strict $value] ? $value : "-"}
            }]
        }
    }
    error "report_arrival of $pin has no line for ($clock $edge):\n$text"
}

# Each point is timed with the derates of the functional constraints, then without them.
set measured [open $::env(MEASURED) w]
set positions [tcl::mathfunc::max {*}[lmap output $outputs {expr {[llength $output] - 3}}]]
foreach run {derated plain} {
    if {$run eq "plain"} {
        unset_timing_derate
    }
    foreach slew [lsort -real -unique [concat {*}[dict values $slews]]] {
        dict for {clock clock_slews} $slews {
            set_input_transition $slew [get_ports $clock]
        }
        dict for {clock clock_slews} $slews {
            if {$slew in $clock_slews} {
                puts $measured "tree $run $clock $slew [tree_latency $clock]"
            }
        }
        for {set position 0} {$position < $positions} {incr position} {
            foreach output $outputs {
                set loads [lrange $output 3 end]
                if {$position < [llength $loads]} {
                    set_load [lindex $loads $position] [get_ports [lindex $output 0]]
                }
            }
            foreach output $outputs {
                lassign $output pin clock edge
                if {$position < [llength $output] - 3 && $slew in [dict get $slews $clock]} {
                    puts $measured "output $run $pin $clock $edge $slew $position [output_arrival $pin $clock $edge]"
                }
            }
        }
    }
}
close $measured

# CLOCK PIN LIMITS
# The clock pins are the ports that are clock sources. Each takes as its max_transition the transition that the top
# must keep at this corner (CLOCK_TRANSITION: corner and limit in ns, from flow/views.mk).
set limits $::env(CLOCK_TRANSITION)
if {[llength $limits] % 2 || ![dict exists $limits $corner] || ![string is double -strict [dict get $limits $corner]]} {
    error "CLOCK_TRANSITION ($limits) gives no limit for corner $corner"
}
set clock_pins {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} {
            lappend clock_pins [get_full_name $source]
        }
    }
}
set clock_pins [lsort -unique $clock_pins]
if {![llength $clock_pins]} {
    error "no clock has a port as its source"
}

exec $::env(PYTHON) scripts/views_model_derates.py apply $::env(RAW_MODEL) $::env(MEASURED) $::env(MODEL_FILE) \
    $::env(DERATE_REPORT) [dict get $limits $corner] {*}$clock_pins
