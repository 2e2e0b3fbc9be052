# FINAL TIMING
# Runs in openroad, not in the layout tool: openroad -exit -no_init flow/final_timing.tcl, one mode (MODE func or
# shift) and one corner (CORNER ss or ff) a session. The final report is OpenSTA's, as sign-off's timing is
# (Tools, Sessions in OpenROAD).
# Reads the final DEF and the corner's SPEF of flow/finish.tcl: parasitics, the mode's constraints alone, parasitics
# again, with propagated clocks and on-chip variation.
# Writes REPORT_FILE: worst and total slack of setup and hold, the worst paths, and slew, load and fanout misses.
set mode $::env(MODE)
set corner $::env(CORNER)
set mode_sdc [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set library [dict get [dict create ss $::env(SLOW_LIB) ff $::env(FAST_LIB)] $corner]
set stem [file rootname $::env(IN_DB)]

read_liberty $library
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $stem.def
read_spef $stem.$corner.spef
set ::clock_tree_built 1
read_sdc $mode_sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $stem.$corner.spef

set report_file $::env(REPORT_FILE)
set report [open $report_file w]
puts $report "final layout, extracted parasitics, $mode mode ($mode_sdc alone), $corner corner, OpenSTA"
puts $report [format "%-7s %-5s %10s %12s %10s %12s" mode corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $report [format "%-7s %-5s %10.3f %12.3f %10.3f %12.3f" $mode $corner [worst_slack -max] [total_negative_slack -max] \
    [worst_slack -min] [total_negative_slack -min]]
close $report
report_checks -path_delay [dict get {ss max ff min} $corner] -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
