# CONTACTS DRAWN AND NOT IN LEF
# Contacts that a cell's drawn layout holds and its LEF view leaves out (scripts/drawn_cuts.py) lie inside a pin of 22
# cells of sky130_fd_sc_hd, among them every sdfstp, sdfrtp, dfrtp and dfrbp. The router does not see them: an L1M1_PR
# via beside one on the same pin merges with it into an mcon longer than 0.17 um (rule ct.1_b). While the router works,
# each such contact of the cells that it may reach has an obstruction on mcon, grown by the mcon spacing of 0.19 um;
# the pin keeps its other parts, where met1 or a declared contact reach it. Each stage that routes (flow/route.tcl,
# flow/eco.tcl, flow/eco_functional.tcl) sources this file.
source $::env(DRAWN_CUTS)

# Every instance of a cell with such a contact
proc drawn_cut_insts {} {
    global drawn_cuts
    set insts {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $drawn_cuts [[$inst getMaster] getName]]} {
            lappend insts $inst
        }
    }
    return $insts
}

# The instances of a cell with such a contact on the named nets, each once
proc drawn_cut_insts_on_nets {net_names} {
    global drawn_cuts
    set block [ord::get_db_block]
    set insts [dict create]
    foreach name $net_names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict exists $drawn_cuts [[$inst getMaster] getName]]} {
                dict set insts [$inst getName] $inst
            }
        }
    }
    return [dict values $insts]
}

# Puts an obstruction on mcon over each such contact of the given instances, grown by 0.19 um on each side, and
# returns the obstructions
proc obstruct_drawn_cuts {insts} {
    global drawn_cuts
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set mcon_layer [[[ord::get_db] getTech] findLayer mcon]
    set grow [expr {round(0.19 * $dbu)}]
    set obstructions {}
    foreach inst $insts {
        set transform [$inst getTransform]
        foreach cut [dict get $drawn_cuts [[$inst getMaster] getName]] {
            set rect [odb::Rect]
            $rect init {*}[lmap value $cut {expr {round($value * $dbu)}}]
            $transform apply $rect
            lappend obstructions [odb::dbObstruction_create $block $mcon_layer [expr {[$rect xMin] - $grow}] \
                [expr {[$rect yMin] - $grow}] [expr {[$rect xMax] + $grow}] [expr {[$rect yMax] + $grow}]]
        }
    }
    return $obstructions
}

# Takes the obstructions away after the router, appends the count to the stage's report and returns it
proc release_drawn_cuts {obstructions report_file} {
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
    set line "contacts drawn and not in LEF kept clear of new vias: [llength $obstructions]"
    puts $line
    set report [open $report_file a]
    puts $report $line
    close $report
    return [llength $obstructions]
}
