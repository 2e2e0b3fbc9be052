source flow/setup.tcl

# SUPPLY NETS
# Cells join VDD and VSS by VPWR/VPB and VGND/VNB; the SRAMs by vccd1 and vssd1.
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met1 rails under the rows, met4 straps upright, met5 straps across the whole die and over the macros.
# Supply enters only at the met5 strap ends on the west and east edges, so met5 carries the current
# across half the die: 6 um straps every 60 um per net keep that drop near 10 mV at 0.13 A per rail.
# met4 is also the top signal layer, so its straps are narrow and 54.4 um apart per net.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core_grid -layer met4 -width 1.6 -pitch 54.4 -offset 27.2
add_pdn_stripe -grid core_grid -layer met5 -width 6.0 -pitch 60.0 -offset 30.0 -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM GRID
# The met5 straps cross each SRAM and join the upright met4 pieces of its vccd1 and vssd1 rings.
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {sky130_sram_.*} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen -dont_add_pins

# SUPPLY PINS
# Only the met5 strap ends on the west and east edges are pins, 2 um long, so that the drop is judged from those feed points.
set die [$block getDieArea]
set pin_length [expr {2 * $dbu}]
set report [open $::env(REPORT_DIR)/supply_pins.rpt w]
puts $report [format "%-4s %-6s %10s %10s" net layer x y]
foreach {net_name type} {VDD POWER VSS GROUND} {
    set net [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met5"} {
                continue
            }
            set ends {}
            if {[$wire xMin] == [$die xMin]} {
                lappend ends [$wire xMin] [expr {[$wire xMin] + $pin_length}]
            }
            if {[$wire xMax] == [$die xMax]} {
                lappend ends [expr {[$wire xMax] - $pin_length}] [$wire xMax]
            }
            foreach {x1 x2} $ends {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin [$wire getTechLayer] $x1 [$wire yMin] $x2 [$wire yMax]
                $bpin setPlacementStatus FIRM
                puts $report [format "%-4s %-6s %10.2f %10.2f" $net_name met5 [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]]
            }
        }
    }
}
close $report

# Each supply net reaches every cell and macro pin.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUT_DB)
