read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

source flow/clock_network.tcl

# CLOCK NETWORK OF clk_core
set port clk_core
set bterm [$block findBTerm $port]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "$::env(DEF_FILE) has no net on port $port"
}
lassign [network_pins $port] pins sinks
if {[llength $sinks] == 0} {
    error "the net of port $port reaches no register or SRAM clock pin"
}

# TREE CELLS
# A cell of the tree is one whose output pin the walk lists; each drives one net.
set drivers [dict create]
foreach pin $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {[$iterm isOutputSignal]} {
        dict set drivers [$inst getName] [$iterm getNet]
    }
}

# GROUPS
# The trunk is found by cell name, the gates and their copies (<gate>_cN) by master, and the rest is the tree.
# Leaf nets of the tree end at register and SRAM clock pins only. They are not highlighted, because their wire
# to about 22,700 sinks covers the core and hides the tree above it. Trunk and gate nets are highlighted, leaf or not.
set cells [dict create trunk {} gates {} tree {}]
set nets [dict create trunk [list [[$bterm getNet] getName]] gates {} tree {}]
set leaf_nets 0
dict for {name net} $drivers {
    set inst [$block findInst $name]
    if {[string match clock_trunk_* $name] || [string match clk_core_port_* $name]} {
        set group trunk
    } elseif {[string match *dlclkp* [[$inst getMaster] getName]]} {
        set group gates
    } else {
        set group tree
    }
    dict lappend cells $group $name
    set leaf 1
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && [dict exists $drivers [[$iterm getInst] getName]]} {
            set leaf 0
            break
        }
    }
    if {$group eq "tree" && $leaf} {
        incr leaf_nets
    } else {
        dict lappend nets $group [$net getName]
    }
}
if {[llength [dict get $cells trunk]] == 0} {
    error "the tree of $port holds no trunk cell (clock_trunk_*, clk_core_port_*)"
}

puts [format "%-10s %6s %6s" group cells nets]
foreach group {trunk gates tree} {
    puts [format "%-10s %6d %6d" $group [llength [dict get $cells $group]] [llength [dict get $nets $group]]]
}
puts "leaf nets of the tree, not highlighted: $leaf_nets"
puts "sinks: [llength $sinks]"

# PICTURE
# Highlight groups 4, 1 and 5 draw red, yellow and dark green. A yellow G marks each gate, since a gate cell
# is 4 by 1 pixels at 2.2 um a pixel. Every other net, the standard cells, blockages and fence regions are hidden; macros are
# drawn as outlines.
set dbu [$block getDbUnitsPerMicron]
gui::show {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Regions" visible false
    gui::set_display_controls "Blockages/*" visible false
    foreach {group color} {tree 5 gates 1 trunk 4} {
        foreach net [dict get $nets $group] {
            gui::highlight_net $net $color
        }
        foreach inst [dict get $cells $group] {
            gui::highlight_inst $inst $color
        }
    }
    foreach name [dict get $cells gates] {
        set box [[$block findInst $name] getBBox]
        gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] G center yellow 14
    }
    save_image -width 1600 $::env(IMAGE)
} false
