read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set logic_area 0.0
set tap_area 0.0
set physical_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {__(decap|fill)_\d+$} [$master getName]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area}]
if {$free_area <= 0.0} {
    error "core area $core_area um2 holds no room beside $macro_area um2 of macros"
}

set new [expr {![file exists $::env(REPORT_FILE)]}]
set report [open $::env(REPORT_FILE) a]
if {$new} {
    puts $report "Utilization is standard-cell area over core area less macro area; taps are counted apart, decap and fill not at all."
    puts $report [format "%-10s %12s %12s %12s %12s %10s %10s" stage "cells um2" "taps um2" "macros um2" "core um2" "util %" "+taps %"]
}
puts $report [format "%-10s %12.0f %12.0f %12.0f %12.0f %10.1f %10.1f" $::env(STAGE) $logic_area $tap_area $macro_area $core_area \
    [expr {100.0 * $logic_area / $free_area}] [expr {100.0 * ($logic_area + $tap_area) / $free_area}]]
close $report
