# Writes the setup paths at ss to given endpoints on a final layout, in the flow's timer, for
# scripts/flow_timing_compare.py (runs/flow_timing.rst).
# IN_DB: final layout; SPEF_STEM: STEM.ss.spef and STEM.ff.spef; SDC: the functional constraints;
# ORDER: sdc_first (flow/finish.tcl up to commit f3bbf1a) or spef_sdc_spef (flow/extraction.tcl);
# ENDPOINTS_FILE: one pin a line, or empty to take the COUNT worst endpoints and write their pins to ENDPOINTS_OUT;
# PATHS_FILE: the paths.
source flow/corners.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
if {$::env(ORDER) eq "sdc_first"} {
    read_sdc $::env(SDC)
    read_corner_spefs $::env(SPEF_STEM)
} elseif {$::env(ORDER) eq "spef_sdc_spef"} {
    read_constraints_on_routed $::env(SDC) $::env(SPEF_STEM)
} else {
    error "ORDER is $::env(ORDER); sdc_first or spef_sdc_spef"
}
set endpoints {}
if {$::env(ENDPOINTS_FILE) ne ""} {
    set handle [open $::env(ENDPOINTS_FILE)]
    foreach line [split [string trim [read $handle]] \n] {
        lappend endpoints [string trim $line]
    }
    close $handle
} else {
    foreach end [sta::find_timing_paths -path_delay max -corner ss -group_path_count $::env(COUNT) -endpoint_path_count 1 \
            -sort_by_slack] {
        lappend endpoints [get_full_name [$end pin]]
        if {[llength $endpoints] == $::env(COUNT)} break
    }
    set handle [open $::env(ENDPOINTS_OUT) w]
    puts $handle [join $endpoints \n]
    close $handle
}
file delete $::env(PATHS_FILE)
foreach pin $endpoints {
    report_checks -path_delay max -corner ss -to [get_pins $pin] -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 >> $::env(PATHS_FILE)
}
puts "worst setup slack at ss: [worst_slack -max -corner ss]"
