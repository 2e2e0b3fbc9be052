# CLOCK GATE CLONES
# A clock gate whose registers are many and spread wide gets copies, each over a compact group of its registers.
# Each lane gate (g_lane[*].u_lane.u_gate.u_cell) drives 1,830 registers over 1.6 x 0.9 mm east of the channel,
# since each lane reads all eight banks, four in each macro row; behind one gate the tree took 1.8 ns at ss.
# The groups come from halving a gate's registers by place, across the longer side of their bounding box, until
# each group holds at most clone_group registers. Each group gets a copy of the gate at the group's middle,
# with the gate's CLK, GATE and SCE nets, so that every copy opens on the same enable as the gate.
# The copies keep the gate's name with the suffix _cN; the gate itself takes the first group.
# Needs flow/fanout_tree.tcl (microns, output_of, center_of, is_repeater).

set clone_group 256

# Register and SRAM pins behind a net, through the repeaters that placement put on it; the repeaters are listed apart.
proc gated_loads {net} {
    set loads {}
    set repeaters {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set output [output_of $inst]
            if {[is_repeater [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
                if {[regexp {inv_} [[$inst getMaster] getName]]} {
                    error "clock gate output [$net getName] passes an inverter ([$inst getName])"
                }
                lappend repeaters $inst
                lappend pending [$output getNet]
            } else {
                lappend loads $iterm
            }
        }
    }
    return [list $loads $repeaters]
}

# Halves a list of {iterm x y} across the longer side of its bounding box until each part holds at most size items.
proc split_groups {items size} {
    if {[llength $items] <= $size} {
        return [list $items]
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]]
}

set gate_clones {}
foreach gate [$block getInsts] {
    set master [$gate getMaster]
    if {![regexp {^sky130_fd_sc_hd__s?dlclkp_\d+$} [$master getName]]} {
        continue
    }
    set gclk_net [[$gate findITerm GCLK] getNet]
    lassign [gated_loads $gclk_net] loads repeaters
    if {[llength $loads] <= $clone_group} {
        continue
    }
    set items {}
    foreach iterm $loads {
        lappend items [list $iterm {*}[center_of [$iterm getInst]]]
    }
    set groups [split_groups $items $clone_group]
    # The repeaters that placement put behind the gate go; each group's copy drives its registers directly.
    foreach iterm $loads {
        $iterm disconnect
    }
    foreach repeater $repeaters {
        set output [output_of $repeater]
        set net [$output getNet]
        odb::dbInst_destroy $repeater
        if {$net ne $gclk_net && [llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    set inputs {}
    foreach pin {CLK GATE SCE} {
        lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    set index 0
    foreach group $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $group {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        if {$index == 0} {
            set copy $gate
            set output $gclk_net
        } else {
            set copy [odb::dbInst_create $block $master "[$gate getName]_c$index"]
            set output [odb::dbNet_create $block "[$gclk_net getName]_c$index"]
            $output setSigType CLOCK
            foreach {pin net} $inputs {
                [$copy findITerm $pin] connect $net
            }
            [$copy findITerm GCLK] connect $output
            $copy setDoNotTouch [$gate isDoNotTouch]
            lappend gate_clones [$copy getName]
        }
        foreach item $group {
            [lindex $item 0] connect $output
        }
        $copy setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        $copy setPlacementStatus PLACED
        incr index
    }
    puts [format "clock gate %s: %d registers in %d groups, %d repeaters removed" [$gate getName] [llength $loads] \
        [llength $groups] [llength $repeaters]]
}
puts "clock gate copies added: [llength $gate_clones]"
