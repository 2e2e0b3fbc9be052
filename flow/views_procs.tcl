# PORT DELAYS
# The block's port budgets are replaced by 0 ns on the same clocks, so that each arc stands alone.
# Inputs take the clocks of their arrivals and outputs the clocks of their required times; ports without either stay
# unclocked, as the resets are.
proc zero_port_delays {} {
    set delays {}
    foreach port [all_inputs -no_clocks] {
        set clocks [lsort -unique [lmap clock [get_property $port clock_domains] {get_name $clock}]]
        if {[llength $clocks]} {
            dict set delays [get_full_name $port] [list input $clocks]
        }
    }
    foreach port [all_outputs] {
        with_output_to_variable text {report_required -digits 6 $port}
        set clocks {}
        foreach line [split $text "\n"] {
            if {[regexp {^\((\S+) (\S)\) } [string trim $line] -> clock edge]} {
                if {$edge ne "^"} {
                    error "[get_full_name $port] is required at the falling edge of $clock, which the views do not handle"
                }
                lappend clocks $clock
            }
        }
        if {[llength $clocks]} {
            dict set delays [get_full_name $port] [list output [lsort -unique $clocks]]
        }
    }
    dict for {name setting} $delays {
        lassign $setting direction clocks
        foreach clock $clocks {
            unset_${direction}_delay -clock [get_clocks $clock] [get_ports $name]
        }
        foreach clock $clocks {
            set_${direction}_delay 0.0 -clock [get_clocks $clock] -add_delay [get_ports $name]
        }
    }
    return $delays
}

# PORT SLACKS
# Worst setup (max) and hold (min) slack of each port at each clock for each edge at the port, as
# {port {clock {max {rise slack fall slack} min {...}}}}. An edge, check or clock with no path is left out.
proc port_slacks {} {
    set slacks {}
    foreach port [all_inputs -no_clocks] {
        foreach clock [all_clocks] {
            foreach delay {max min} {
                foreach edge {rise fall} {
                    set slack [worst_slack [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay]]
                    if {$slack ne ""} {
                        dict set slacks [get_full_name $port] [get_name $clock] $delay $edge $slack
                    }
                }
            }
        }
    }
    foreach port [all_outputs] {
        # sta has no clock_domains property, and the model in it is small enough to try every clock
        if {[catch {get_property $port clock_domains} clocks]} {
            set clocks [all_clocks]
        }
        foreach clock $clocks {
            foreach delay {max min} {
                foreach edge {rise fall} {
                    set slack [worst_slack [find_timing_paths -from $clock -${edge}_to $port -path_delay $delay]]
                    if {$slack ne ""} {
                        dict set slacks [get_full_name $port] [get_name $clock] $delay $edge $slack
                    }
                }
            }
        }
    }
    return $slacks
}

# find_timing_paths gives the worst path of each path group, and a port can reach one clock in several: a reset
# input reaches a synchronizer's D pin in the path delay group and a clear pin's recovery check in the asynchronous
# group. The worst of them is the port's slack, as in the model's setup arc, which holds both. "" where none.
proc worst_slack {paths} {
    set worst ""
    foreach path $paths {
        set slack [finite_slack $path]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc finite_slack {path} {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "path from [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]] has no finite slack ($slack)"
    }
    return $slack
}

# Bus name of a port: the port's name without its bit index
proc port_group {port} {
    regsub {\[\d+\]$} $port ""
}

# CLOCK TREE LATENCY
# From the clock pin to the register clock pins of the clock: earliest rise, earliest fall, latest rise, latest fall
proc tree_latency {clock} {
    set source [get_ports $clock]
    set sinks [all_registers -clock_pins -clock [get_clocks $clock]]
    if {![llength $sinks]} {
        error "clock $clock reaches no register"
    }
    set latencies {}
    foreach delay {min max} {
        foreach transition {rise fall} {
            set value [expr {$delay eq "min" ? 1e9 : -1e9}]
            foreach pin $sinks {
                set value [tcl::mathfunc::$delay $value [get_property $pin arrival_${delay}_$transition]]
            }
            lappend latencies [expr {$value - [get_property $source arrival_${delay}_$transition]}]
        }
    }
    return $latencies
}

# FUNCTIONAL CONSTRAINTS
# A driving cell would count into every arc of a model, so set_driving_cell does nothing while the functional
# constraints are read, also in a file that they source. Constraints with no driving cell to leave out fail the read.
proc read_functional_sdc {file} {
    rename set_driving_cell views_set_driving_cell
    proc set_driving_cell {args} {
        incr ::views_driving_cells
    }
    set ::views_driving_cells 0
    try {
        read_sdc $file
    } finally {
        rename set_driving_cell ""
        rename views_set_driving_cell set_driving_cell
    }
    if {!$::views_driving_cells} {
        error "$file sets no driving cell to leave out"
    }
}
