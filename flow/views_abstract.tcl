read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# ABSTRACT
# Pin shapes as drawn, and every layer that the block uses blocked over the whole die
write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# PIN TABLE
# Each pin shape of each port, with the die edge that it touches; a pin on no edge fails the view
set die [$block getDieArea]
set edges [list west [$die xMin] east [$die xMax] south [$die yMin] north [$die yMax]]
proc pin_edge {box edges} {
    foreach {edge side} [list west [$box xMin] east [$box xMax] south [$box yMin] north [$box yMax]] {
        if {$side == [dict get $edges $edge]} {
            return $edge
        }
    }
    return ""
}

set rows {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set edge [pin_edge $box $edges]
            if {$edge eq ""} {
                error "[$bterm getName] has a pin shape on no die edge"
            }
            lappend rows [list [$bterm getName] [string tolower [$bterm getIoType]] [[$box getTechLayer] getName] $edge \
                [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
}
set report [open $::env(PINS_FILE) w]
puts $report [format "die %.2f x %.2f um" [expr {([$die xMax] - [$die xMin]) / double($dbu)}] [expr {([$die yMax] - [$die yMin]) / double($dbu)}]]
set core [$block getCoreArea]
puts $report [format "core %.2f %.2f %.2f %.2f um" [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
puts $report ""
puts $report "Port groups: shapes, edge, layer and the span of their centres along the edge, in um"
puts $report [format "%-12s %-6s %6s %-6s %-6s %10s %10s" group dir shapes edge layer from to]
set groups {}
foreach row $rows {
    lassign $row name direction layer edge x y
    set key [list [regsub {\[\d+\]$} $name ""] $direction $edge $layer]
    set along [expr {$edge in {west east} ? $y : $x}]
    if {[dict exists $groups $key]} {
        lassign [dict get $groups $key] count low high
        dict set groups $key [list [incr count] [expr {min($low, $along)}] [expr {max($high, $along)}]]
    } else {
        dict set groups $key [list 1 $along $along]
    }
}
foreach key [lsort [dict keys $groups]] {
    lassign $key group direction edge layer
    lassign [dict get $groups $key] count low high
    puts $report [format "%-12s %-6s %6d %-6s %-6s %10.2f %10.2f" $group $direction $count $edge $layer $low $high]
}
puts $report ""
puts $report "Pin shapes"
puts $report [format "%-16s %-6s %-6s %-6s %10s %10s" port dir layer edge x y]
foreach row [lsort -index 0 -dictionary $rows] {
    puts $report [format "%-16s %-6s %-6s %-6s %10.2f %10.2f" {*}$row]
}
close $report
