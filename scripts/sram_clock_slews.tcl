# Slew at each SRAM clock pin at one corner, on a final layout and its extracted parasitics, with the distance from
# the pin to its driver. Environment: IN_DB (final .odb; its CORNER.spef lies beside it), CORNER (ss, tt or ff),
# SLOW_LIB, TYPICAL_LIB, FAST_LIB, MACRO_LIBS, FUNC_SDC, OUT_FILE. One line a pin: pin, driver, distance in um, slew in ns.
set corner $::env(CORNER)
read_liberty [dict get [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)] $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set spef [file rootname $::env(IN_DB)].$corner.spef
if {![file exists $spef]} {
    error "$spef is missing"
}
read_spef $spef
set out [open $::env(OUT_FILE) w]
set count 0
foreach pin [lsort [lmap p [get_pins -hierarchical {*u_macro/clk0 *u_macro/clk1}] {get_full_name $p}]] {
    set iterm [$block findITerm $pin]
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        error "$pin has no driver"
    }
    set box [$iterm getBBox]
    set driver_box [$driver getBBox]
    set distance [expr {(abs(([$box xMin] + [$box xMax] - [$driver_box xMin] - [$driver_box xMax]) / 2.0)
        + abs(([$box yMin] + [$box yMax] - [$driver_box yMin] - [$driver_box yMax]) / 2.0)) / $dbu}]
    puts $out [format "%-34s %-40s %7.1f %7.3f" $pin [[$driver getInst] getName] $distance [get_property [get_pins $pin] slew_max]]
    incr count
}
close $out
if {$count != 28} {
    error "$count SRAM clock pins, not 28"
}
