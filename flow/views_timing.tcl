if {[info commands set_thread_count] ne ""} {
    set_thread_count $::env(THREADS)
}
source flow/views_procs.tcl
set corner $::env(CORNER)
set view $::env(VIEW)

# Each port is timed at 0 ns against its own clocks on the flat block, with the functional constraints and their
# derates and exceptions, and on its timing model, with the top's exceptions file. For every port group (a bus or a
# single port, at one clock) the bit with the worst flat slack is compared, for setup and for hold, at each edge of
# the port.
if {$view eq "flat"} {
    read_liberty [dict get [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)] $corner]
    foreach lib $::env(MACRO_LIBS) {
        read_liberty $lib
    }
    read_db $::env(IN_DB)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_functional_sdc $::env(FUNC_SDC)
    zero_port_delays
    set slacks [port_slacks]

    # ARCS OF THE FLAT BLOCK
    set table [open $::env(TABLE_FILE) w]
    dict for {port clocks} $slacks {
        dict for {clock checks} $clocks {
            dict for {delay edges} $checks {
                dict for {edge found} $edges {
                    puts $table [list port $port $clock $delay $edge $found]
                }
            }
        }
    }
    foreach clock [all_clocks] {
        foreach value [tree_latency [get_name $clock]] {delay transition} {min rise min fall max rise max fall} {
            puts $table [list latency [get_name $clock] $transition $delay $value]
        }
    }
    close $table

    # CONSTRAINTS OF THE MODEL'S CHECK
    # Clocks, uncertainty, loads and the port delays above, as the timer writes them. Derates stay out, since the
    # model carries them; case analysis, since the model has no arcs from scan_en and test_mode; exceptions, since
    # the model's check reads the top's exceptions file instead.
    set written $::env(PORTS_SDC).all
    write_sdc -no_timestamp -digits 6 $written
    set handle [open $written]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set kept {create_clock set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay set_load \
        set_input_transition}
    set ports_sdc [open $::env(PORTS_SDC) w]
    foreach line [split $text "\n"] {
        if {[lindex [split [string trim $line]] 0] in $kept} {
            puts $ports_sdc $line
        }
    }
    close $ports_sdc
    file delete $written

    # Top cell for the model's read-back, with every port of the block
    set widths {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set port [$bterm getName]
        set base [port_group $port]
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
    exit
}
if {$view ne "model"} {
    error "VIEW is $view; flat or model"
}

# MODEL
# A message while the model is read fails the check
with_output_to_variable messages {read_liberty $::env(MODEL_FILE)}
if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
    error "reading $::env(MODEL_FILE) gave: $messages"
}
read_verilog $::env(WRAPPER_FILE)
link_design gibsons_chan_model_top
read_sdc $::env(PORTS_SDC)
# The top's exceptions, with the block's clocks named as in the top cell
source $::env(EXCEPTIONS_FILE)
gibsons_chan_exceptions u_block $corner [concat {*}[lmap clock [all_clocks] {list [get_name $clock] [get_name $clock]}]]
set slacks [port_slacks]

# The model's clock tree latency, as OpenSTA reads it from the clock tree arcs
set latencies {}
foreach clock [all_clocks] {
    # sta's with_output_to_variable does not see this script's variables, so the clock goes in by name
    with_output_to_variable text "report_clock_latency -include_internal_latency -digits 6 -clocks [get_name $clock]"
    set transition ""
    foreach line [split $text "\n"] {
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            set transition $edge
        } elseif {[regexp {^\s*(\S+)\s+(\S+)\s+internal clock latency} $line -> low high] && $transition ne ""} {
            dict set latencies [get_name $clock] $transition min $low
            dict set latencies [get_name $clock] $transition max $high
        }
    }
}

set table [open $::env(TABLE_FILE) w]
dict for {port clocks} $slacks {
    dict for {clock checks} $clocks {
        dict for {delay edges} $checks {
            dict for {edge found} $edges {
                puts $table [list port $port $clock $delay $edge $found]
            }
        }
    }
}
dict for {clock transitions} $latencies {
    dict for {transition delays} $transitions {
        dict for {delay value} $delays {
            puts $table [list latency $clock $transition $delay $value]
        }
    }
}
close $table

# COMPARISON
# Worst bit of each group, check and edge on the flat block, and the same bit on the model
set handle [open $::env(FLAT_TABLE)]
set flat_rows [split [string trim [read $handle]] "\n"]
close $handle
set flat {}
set worst {}
set flat_latencies {}
foreach row $flat_rows {
    if {[lindex $row 0] eq "latency"} {
        lassign $row - clock transition delay value
        dict set flat_latencies $clock $transition $delay $value
        continue
    }
    lassign $row - port clock delay edge slack
    dict set flat $port $clock $delay $edge $slack
    set key [list [port_group $port] $clock $delay $edge]
    if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 1]} {
        dict set worst $key [list $port $slack]
    }
}
if {![dict size $worst]} {
    error "$::env(FLAT_TABLE) names no port"
}
foreach clock [all_clocks] {
    if {![dict exists $flat_latencies [get_name $clock] rise] || ![dict exists $flat_latencies [get_name $clock] fall]} {
        error "$::env(FLAT_TABLE) has no clock tree latency of [get_name $clock]"
    }
}
set failures 0
set group_largest 0.0
set lines [list "Timing model gibsons_chan_$corner against the flat block at $corner, slack in ns" \
    "Each port is timed at 0 ns against its own clocks. The flat block has the functional constraints with their derates" \
    "and exceptions; the model has the top's exceptions file. A group is a bus or a single port at one clock. For setup" \
    "and hold, and for a rising and a falling edge at the port, the group's worst bit on the flat block is timed on the" \
    "model, which must lie within 5 ps. A setup slack is the worst over all path groups, so a reset's recovery check at a" \
    "clear pin and its setup check at a D pin count together, as in the model's setup arc. The clock tree latency to the" \
    "registers must lie within 5 ps of the model's clock tree arcs. Each clock pin, a port that is a clock's source, must" \
    "have as its max_transition the transition that the top must keep at this corner (flow/views.mk," \
    "VIEW_CLOCK_TRANSITION)." \
    [format "%-12s %-9s %-5s %-4s %-14s %10s %10s %10s  %s" group clock check edge "worst bit" flat model "model-flat" \
        result]]
foreach key [lsort -dictionary [dict keys $worst]] {
    lassign $key group clock delay edge
    lassign [dict get $worst $key] port slack
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[dict exists $slacks $port $clock $delay $edge]} {
        set model [dict get $slacks $port $clock $delay $edge]
        set group_largest [expr {max($group_largest, abs($model - $slack))}]
        set within [expr {abs($model - $slack) <= 0.005}]
        lappend lines [format "%-12s %-9s %-5s %-4s %-14s %10.3f %10.3f %10.3f  %s" $group $clock $check $edge $port \
            $slack $model [expr {$model - $slack}] [expr {$within ? "within" : "OUTSIDE"}]]
    } else {
        set within 0
        lappend lines [format "%-12s %-9s %-5s %-4s %-14s %10.3f %10s %10s  %s" $group $clock $check $edge $port $slack \
            "no path" "" OUTSIDE]
    }
    if {!$within} {
        incr failures
    }
}

# A check that the model times and the flat block does not fails as well
set extra {}
dict for {port clocks} $slacks {
    dict for {clock checks} $clocks {
        dict for {delay edges} $checks {
            dict for {edge found} $edges {
                if {![dict exists $flat $port $clock $delay $edge]} {
                    lappend extra "$port $clock [expr {$delay eq "max" ? "setup" : "hold"}] $edge"
                }
            }
        }
    }
}
foreach item [lsort -dictionary $extra] {
    lappend lines "timed on the model only: $item"
    incr failures
}

# Clock tree latency from each clock pin to the registers, earliest and latest
lappend lines "" [format "%-12s %-9s %-5s %-14s %10s %10s %10s  %s" "tree" clock edge latency flat model "model-flat" result]
set trees 0
dict for {clock transitions} $flat_latencies {
    dict for {transition delays} $transitions {
        dict for {delay value} $delays {
            incr trees
            set label [expr {$delay eq "min" ? "earliest" : "latest"}]
            if {![dict exists $latencies $clock $transition $delay]} {
                lappend lines [format "%-12s %-9s %-5s %-14s %10.3f %10s %10s  %s" "" $clock $transition $label $value \
                    "none" "" OUTSIDE]
                incr failures
                continue
            }
            set model [dict get $latencies $clock $transition $delay]
            set within [expr {abs($model - $value) <= 0.005}]
            lappend lines [format "%-12s %-9s %-5s %-14s %10.3f %10.3f %10.3f  %s" "" $clock $transition $label $value \
                $model [expr {$model - $value}] [expr {$within ? "within" : "OUTSIDE"}]]
            if {!$within} {
                incr failures
            }
        }
    }
}

# Transition limit at each clock pin, as the timer reads it from the model on the pin of the block's instance
set limits $::env(CLOCK_TRANSITION)
if {[llength $limits] % 2 || ![dict exists $limits $corner] || ![string is double -strict [dict get $limits $corner]]} {
    error "CLOCK_TRANSITION ($limits) gives no limit for corner $corner"
}
set limit [dict get $limits $corner]
lappend lines "" [format "%-12s %-9s %-14s %10s %10s %10s  %s" "clock pin" clock check limit model "model-limit" result]
set clock_pins 0
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {![get_property $source is_port]} {
            continue
        }
        incr clock_pins
        set port [get_full_name $source]
        with_output_to_variable text [list report_check_types -max_slew -net $port -digits 6]
        set model ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)\s*$} $line -> name found] && \
                    $name eq "u_block/$port"} {
                set model $found
            }
        }
        if {$model eq ""} {
            lappend lines [format "%-12s %-9s %-14s %10.3f %10s %10s  %s" $port [get_name $clock] max_transition $limit \
                none "" DIFFERS]
            incr failures
            continue
        }
        set equal [expr {abs($model - $limit) <= 0.0005}]
        lappend lines [format "%-12s %-9s %-14s %10.3f %10.3f %10.3f  %s" $port [get_name $clock] max_transition $limit \
            $model [expr {$model - $limit}] [expr {$equal ? "equal" : "DIFFERS"}]]
        if {!$equal} {
            incr failures
        }
    }
}
if {!$clock_pins} {
    error "no clock of $::env(PORTS_SDC) has a port as its source"
}

# Every bit, as a figure beside the check
set largest 0.0
set bits 0
dict for {port clocks} $flat {
    dict for {clock checks} $clocks {
        dict for {delay edges} $checks {
            dict for {edge slack} $edges {
                if {[dict exists $slacks $port $clock $delay $edge]} {
                    set largest [expr {max($largest, abs([dict get $slacks $port $clock $delay $edge] - $slack))}]
                    incr bits
                }
            }
        }
    }
}
set groups [llength [lsort -unique [lmap key [dict keys $worst] {lrange $key 0 1}]]]
lappend lines "" [format "%d port groups, %d setup and hold checks of their worst bits at each edge, %d clock tree latencies\
    and %d clock pin limits checked" \
    $groups [dict size $worst] $trees $clock_pins] \
    [format "largest difference: %.3f ns at the groups' worst bits, %.3f ns over all %d bit checks" $group_largest \
        $largest $bits]
lappend lines [expr {$failures ? "FAIL: $failures groups or checks differ" : "PASS"}]
set compare [open $::env(COMPARE_FILE) w]
puts $compare [join $lines "\n"]
close $compare
puts [join $lines "\n"]
if {$failures} {
    error "timing model $::env(MODEL_FILE) differs from the flat block; see $::env(COMPARE_FILE)"
}
