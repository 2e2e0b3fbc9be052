set_thread_count $::env(THREADS)
source flow/views_procs.tcl

# DESIGN
set corner $::env(CORNER)
read_liberty [dict get [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)] $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_functional_sdc $::env(FUNC_SDC)
zero_port_delays
set reference [port_slacks]

# EXCEPTIONS OF THE BLOCK
# As the timer holds them, with helper procs and patterns resolved into ports, pins and clocks
set written $::env(FRAGMENT).sdc
write_sdc -no_timestamp -digits 6 $written
set handle [open $written]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
file delete $written

# Words of a command, with bracketed and braced words kept whole
proc command_words {line} {
    set words {}
    set word ""
    set depth 0
    foreach char [split [string trim $line] ""] {
        if {$char in {[ \{}} {
            incr depth
        } elseif {$char in {] \}}} {
            incr depth -1
        }
        if {$depth == 0 && [string is space $char]} {
            if {$word ne ""} {
                lappend words $word
            }
            set word ""
        } else {
            append word $char
        }
    }
    if {$word ne ""} {
        lappend words $word
    }
    return $words
}

set exceptions {}
foreach line [split $text "\n"] {
    set words [command_words $line]
    if {[lindex $words 0] ni {set_false_path set_max_delay set_min_delay set_multicycle_path}} {
        continue
    }
    set points {}
    set flags {}
    set value ""
    for {set index 1} {$index < [llength $words]} {incr index} {
        set word [lindex $words $index]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $word]} {
            lappend points $word [lindex $words [incr index]]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            set value $word
        }
    }
    lappend exceptions [dict create line $line command [lindex $words 0] points $points flags $flags value $value]
}

# PORTS THAT EACH EXCEPTION GOVERNS
# An exception governs a port at a clock, for setup or hold, where taking it away changes that port's worst path at
# either edge.
proc changed {before after} {
    set found {}
    foreach slacks [list $before $after] {
        dict for {port clocks} $slacks {
            dict for {clock checks} $clocks {
                dict for {delay edges} $checks {
                    dict for {edge value} $edges {
                        if {![dict exists $before $port $clock $delay $edge] ||
                            ![dict exists $after $port $clock $delay $edge] ||
                            abs([dict get $before $port $clock $delay $edge] -
                                [dict get $after $port $clock $delay $edge]) > 1e-6} {
                            dict set found [list $port $clock $delay] 1
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

set governed {}
foreach exception $exceptions {
    set command [dict get $exception command]
    set flags [dict get $exception flags]
    set scope {}
    if {$command eq "set_max_delay" || "-setup" in $flags} {
        lappend scope -setup
    } elseif {$command eq "set_min_delay" || "-hold" in $flags} {
        lappend scope -hold
    }
    uplevel #0 "unset_path_exceptions $scope [join [dict get $exception points]]"
    set pairs [changed $reference [port_slacks]]
    uplevel #0 [dict get $exception line]
    foreach pair $pairs {
        if {[dict exists $governed $pair]} {
            error "two exceptions govern $pair:\n[dict get $governed $pair line]\n[dict get $exception line]"
        }
        dict set governed $pair $exception
    }
}
if {[changed $reference [port_slacks]] ne ""} {
    error "the exceptions, taken away and put back, do not give the timing that the block's constraints give"
}

# CONSTRAINTS FOR THE TOP
# A bound with -ignore_clock_latency counts from the port to a register, while the model's setup arc is the worst path
# to a register less that register's clock latency. The top's bound is the block's less the latency that the arc
# takes off: the worst path to a register, less the worst path to a register less its latency.
proc arc_latency {port clock bound} {
    set source [get_ports $clock]
    set worst -1e9
    set arc -1e9
    foreach path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max \
            -group_path_count 100000 -endpoint_path_count 1] {
        set path_delay [expr {$bound - [finite_slack $path]}]
        set pin [get_property $path endpoint_clock_pin]
        set latency [expr {[get_property $pin arrival_min_rise] - [get_property $source arrival_min_rise]}]
        set worst [expr {max($worst, $path_delay)}]
        set arc [expr {max($arc, $path_delay - $latency)}]
    }
    return [expr {$worst - $arc}]
}

set fragment [open $::env(FRAGMENT) w]
foreach pair [lsort -dictionary [dict keys $governed]] {
    lassign $pair port clock delay
    set exception [dict get $governed $pair]
    set command [dict get $exception command]
    set flags [dict get $exception flags]
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    if {[get_property [get_ports $port] direction] ne "input"} {
        error "$command governs output $port, which the top's exceptions do not handle:\n[dict get $exception line]"
    }
    if {$command eq "set_false_path"} {
        puts $fragment [list $port $clock $check set_false_path - - -]
    } elseif {$command eq "set_max_delay" && $delay eq "max"} {
        set bound [dict get $exception value]
        if {"-ignore_clock_latency" in $flags} {
            set latency [arc_latency $port $clock $bound]
            puts $fragment [list $port $clock $check set_max_delay [format %.3f [expr {$bound - $latency}]] \
                [format %.3f $bound] [format %.3f $latency]]
        } else {
            puts $fragment [list $port $clock $check set_max_delay [format %.3f $bound] [format %.3f $bound] -]
        }
    } else {
        error "$command governs $port at $clock for $check, which the top's exceptions do not handle:\n[dict get $exception line]"
    }
}
close $fragment
