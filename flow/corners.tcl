set_thread_count $::env(THREADS)

# CORNERS
# ss_100C_1v60 for setup and ff_n40C_1v95 for hold; the SRAMs have a typical view only, read into both
define_corners ss ff
read_liberty -corner ss $::env(SLOW_LIB)
read_liberty -corner ff $::env(FAST_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner ss $lib
    read_liberty -corner ff $lib
}

# DESIGN
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/rc.tcl

# SETTINGS
set_dont_use {*__probe_p_* *__probec_p_* *__lpflow_* *__sdf*_* *__sedf*_*}
set_routing_layers -signal met1-met4 -clock met3-met4
# conb_1 beside some cells breaks npc.2, so it keeps a site free on each side
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Worst and total slack of setup and hold at each corner, appended to a report
proc report_corner_slack {file_name title} {
    set report [open $file_name a]
    puts $report $title
    puts $report [format "%-7s %10s %12s %10s %12s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach corner {ss ff} {
        puts $report [format "%-7s %10.3f %12.3f %10.3f %12.3f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    close $report
}
