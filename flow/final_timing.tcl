# FINAL TIMING
# Times the final layout in one mode (MODE func or shift), in a session of its own, as sign-off times each mode:
# the extracted parasitics of finish.tcl are read before and after the mode's constraints alone.
# Writes REPORT_FILE: worst and total slack at ss and ff, the worst paths, and slew, load and fanout misses.
source flow/corners.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
set mode $::env(MODE)
set mode_sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set stem [file rootname $::env(IN_DB)]
read_constraints_on_routed $mode_sdc $stem

set report_file $::env(REPORT_FILE)
file delete $report_file
report_corner_slack $report_file "final layout, extracted parasitics, $mode mode: $mode_sdc alone"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
if {$mode eq "func"} {
    report_design_area >> $report_file
}
