source flow/setup.tcl

# SCAN-FLOP SWAP
# Every flop becomes its scan twin (dfxtp to sdfxtp, dfrtp to sdfrtp, edfxtp to sedfxtp) under its own name,
# with its clock, data, enable, reset and outputs on the same nets. SCE joins scan_en. Until the chains are
# stitched, SCD reads the flop's own D net, so shift loads what capture loads.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(e?df\w+)$} $name -> flop]} {
        continue
    }
    set twin [[ord::get_db] findMaster sky130_fd_sc_hd__s$flop]
    if {$twin eq "NULL"} {
        error "[$inst getName]: $name has no scan twin"
    }
    set instance_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set data [dict get $connections D]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect $data
    incr swapped
}
global_connect

set report [open $::env(REPORT_DIR)/scan_swap.rpt w]
puts $report "flops swapped to scan twins: $swapped"
close $report

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def
