# Slew check of a routed DEF and its extracted parasitics by OpenROAD's timer at the slow corner, which gives a slew
# to nets that no timed path crosses (the constant parts of the twiddle tables), as sign-off's timer does
# (Tools, Sessions in OpenROAD). Writes the resizable cell drivers of the nets over the SDC's
# limit, one a line.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_def $::env(DEF_FILE)
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

sta::redirect_string_begin
report_check_types -max_slew -violators -no_line_splits -digits 3
set text [sta::redirect_string_end]
set report [open $::env(REPORT_FILE) w]
puts $report $text
close $report

set drivers {}
set pins_over 0
foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
        continue
    }
    incr pins_over
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 0} {
        continue
    }
    foreach net [get_nets -quiet -of_objects $pin] {
        foreach candidate [get_pins -quiet -of_objects $net] {
            if {[get_property $candidate direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $candidate]
            if {[string match sky130_fd_sc_hd__* [get_property [get_lib_cells -of_objects $inst] name]]} {
                dict set drivers [get_full_name $inst] 1
            }
        }
    }
}
set output [open $::env(DRIVERS_FILE) w]
foreach name [dict keys $drivers] {
    puts $output $name
}
close $output
puts "slew check: $pins_over pins over the limit, [dict size $drivers] cell drivers"
