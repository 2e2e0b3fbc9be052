set_thread_count $::env(THREADS)

# CORNERS
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# VIEWS
# The netlist, parasitics and constraints of the views folder, with the kit's LEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_verilog $::env(NETLIST_VIEW)
link_design gibsons_chan
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)

# READ-BACK
# Any message while the file is read, an unmatched object among them, fails the check.
with_output_to_variable messages {read_sdc $::env(IN_SDC)}
set report [open $::env(REPORT_FILE) w]
puts $report "read-back of $::env(IN_SDC) on $::env(NETLIST_VIEW)"
set failures 0
foreach line [split [string trim $messages] "\n"] {
    if {[regexp {WARNING|ERROR|not found|unmatched|no match} $line]} {
        puts $report "message: $line"
        incr failures
    }
}
puts $report "messages while reading: $failures"

# SLACK
# The expanded file must give the slack that the mode's own SDC gave on the final database
set setup [list [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
set hold [list [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
set handle [open $::env(SLACK_FILE)]
foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line check worst total
    lassign [set $check] read_worst read_total
    set match [expr {abs($read_worst - $worst) <= 0.001 && abs($read_total - $total) <= 0.001}]
    puts $report [format "%-6s WNS %.3f TNS %.3f from the mode's SDC; WNS %.3f TNS %.3f read back; %s" $check $worst $total \
        $read_worst $read_total [expr {$match ? "equal" : "DIFFERENT"}]]
    if {!$match} {
        incr failures
    }
}
close $handle
puts $report [expr {$failures ? "FAIL" : "PASS"}]
close $report
if {$failures} {
    error "read-back of $::env(IN_SDC) failed; see $::env(REPORT_FILE)"
}
