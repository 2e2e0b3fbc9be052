source flow/corners.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set stage_start [clock seconds]

# Wire capacitance of each net in a SPEF file of estimate_parasitics -spef_file: a dict from net name (as the file
# writes it) to pF, the files' C_UNIT
proc spef_net_caps {file_name} {
    set channel [open $file_name r]
    set names [dict create]
    set caps [dict create]
    set in_map 0
    while {[gets $channel line] >= 0} {
        set fields [split $line " "]
        if {[lindex $fields 0] eq "*D_NET"} {
            set index [lindex $fields 1]
            if {[dict exists $names $index]} {
                set index [dict get $names $index]
            }
            dict set caps $index [lindex $fields 2]
        } elseif {$in_map && [string match {\*[0-9]*} $line]} {
            dict set names [lindex $fields 0] [lindex $fields 1]
        } elseif {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {[string match {\**} $line]} {
            set in_map 0
        }
    }
    close $channel
    return $caps
}

# Copies a SPEF file of estimate_parasitics -spef_file with the D_NET sections of the given nets alone
proc spef_subset {file_name nets out_name} {
    set wanted [dict create]
    foreach net $nets {
        dict set wanted $net 1
    }
    set in [open $file_name r]
    set out [open $out_name w]
    set names [dict create]
    set in_map 0
    set keep 1
    while {[gets $in line] >= 0} {
        set fields [split $line " "]
        if {[lindex $fields 0] eq "*D_NET"} {
            set index [lindex $fields 1]
            if {[dict exists $names $index]} {
                set index [dict get $names $index]
            }
            set keep [dict exists $wanted $index]
        } elseif {$in_map && [string match {\*[0-9]*} $line]} {
            dict set names [lindex $fields 0] [lindex $fields 1]
        } elseif {[string match {\*NAME_MAP*} $line]} {
            set in_map 1
        } elseif {[string match {\**} $line]} {
            set in_map 0
        }
        if {$keep} {
            puts $out $line
        }
    }
    close $in
    close $out
}

# GLOBAL ROUTE
# Capacity is cut most on met1, whose tracks the cells' pins and rails take, and least on met3 and met4.
# The overflow that the router reports is against this cut capacity; every such gcell edge keeps free tracks.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -guide_file $::env(REPORT_DIR)/5_route.guide -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# Extracted wires read up to 0.2 ns slower at ss than these estimates. Setup keeps 0.4 ns in hand: the copies of
# the clock gates split the gated registers into trees that part after the tap, and with 0.1 ns here the final
# layout's worst setup slack was +0.382 ns (run 28, a path inside lane 5) and +0.201 ns (run 29, a multiplier
# path of u_fft.g_stage[2]), against +0.581 ns in run 24.
estimate_parasitics -global_routing
# The ECO revision adds logic on two paths of the base: the hysteresis compare in the tracker update stage, and the
# HYST and OVRN words in the register read mux, whose address comes from chan_cfg's request registers on clk_cfg.
# With the base's own margin the ECO steps, which may only size cells, left them 36 and 27 ps short at ss (run 32's
# ECO revision), so this repair holds both 0.3 ns inside their SDC bounds, and their SDC bounds stand again after
# the repairs.
set core_period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$core_period - 1.5 - 0.3}] -to [get_pins *u_update.p0_wdata*/D]
set_max_delay -ignore_clock_latency [expr {$core_period - 0.3}] -from [get_clocks clk_cfg] -to [get_pins u_regs.rdata_hold*/D]
# Slew keeps 20% under the limit: sign-off's extraction and timer read up to 0.19 ns more than the routed wires give here.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.40
repair_timing -hold -hold_margin 0.05
set_max_delay [expr {$core_period - 1.5}] -to [get_pins *u_update.p0_wdata*/D]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_cfg] -to [get_pins u_regs.rdata_hold*/D]
detailed_placement
check_placement -verbose
global_route -guide_file $::env(REPORT_DIR)/5_route.guide -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# ANTENNAS
# 30% below the kit's ratios, since the SRAM inputs carry an assumed gate area only
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
global_connect
check_placement -verbose

# REPORT AFTER GLOBAL ROUTE
# Some global routes leave a congested gap beside an SRAM and run round the SRAM, in part through the die margin;
# the detailed router takes these nets through the gap. In run 33, 21 nets had a global-route estimate over three
# times their placement estimate and over 0.05 pF above it: 0.226 to 0.452 pF, against 0.035 to 0.161 pF
# extracted and 0.022 to 0.127 pF by placement. Such a net takes its placement estimate in this report alone.
# Detailed routing is steered by the global-route estimate of every net, which is restored before it, and the
# repair on global routes above reads that estimate too.
set estimate_stem [file rootname $::env(OUT_DB)]
estimate_parasitics -placement -spef_file ${estimate_stem}_placement.spef
estimate_parasitics -global_routing -spef_file ${estimate_stem}_groute.spef
set routed_caps [spef_net_caps ${estimate_stem}_groute_ss.spef]
set placed_caps [spef_net_caps ${estimate_stem}_placement_ss.spef]
set detour_nets {}
dict for {net cap} $routed_caps {
    if {[dict exists $placed_caps $net]} {
        set placed [dict get $placed_caps $net]
        if {$cap > 3.0 * $placed && $cap - $placed > 0.05} {
            lappend detour_nets $net
        }
    }
}
set routed_wns [worst_slack -max -corner ss]
if {[llength $detour_nets] > 0} {
    foreach corner {ss ff} {
        spef_subset ${estimate_stem}_placement_$corner.spef $detour_nets ${estimate_stem}_detours_$corner.spef
        read_spef -corner $corner ${estimate_stem}_detours_$corner.spef
    }
}
file delete $::env(REPORT_DIR)/5_route_timing.rpt
report_corner_slack $::env(REPORT_DIR)/5_route_timing.rpt "after global route, estimated parasitics"
set report [open $::env(REPORT_DIR)/5_route_timing.rpt a]
puts $report "[llength $detour_nets] nets take their placement estimate (global route over 3 times it and 0.05 pF above it): [join $detour_nets { }]"
puts $report [format "with global-route estimates alone, setup WNS at ss: %.3f ns" $routed_wns]
close $report
foreach corner {ss ff} {
    file delete ${estimate_stem}_placement_$corner.spef ${estimate_stem}_groute_$corner.spef ${estimate_stem}_detours_$corner.spef
}
estimate_parasitics -global_routing

# DETAILED ROUTE
# The router routes every net, so the contacts drawn and not in LEF of every instance of their cells are obstructed
# while it works (flow/drawn_cuts.tcl).
source flow/drawn_cuts.tcl
set drawn_cut_obstructions [obstruct_drawn_cuts [drawn_cut_insts]]
# The router's result depends on its thread count, so it always runs on eight
set_thread_count 8
detailed_route -output_drc $::env(REPORT_DIR)/5_route_drc.rpt -verbose 1
release_drawn_cuts $drawn_cut_obstructions $::env(REPORT_DIR)/5_route_timing.rpt

# The routed tree is evened out in the ECO stage (flow/eco.tcl), on OpenRCX's extraction. The layout tool's own repair
# of the routed tree judged it on that tool's extraction and, in run 40, took clk_core's skew from 347.8 to 397.9 ps
# by its own count, and hold slack from 105.9 to 39.1 ps, to bring 87 pins over its sink slew aim down to 20.
set_thread_count $::env(THREADS)
check_antennas -report_file $::env(REPORT_DIR)/5_route_antenna.rpt

write_db $::env(OUT_DB)
write_def [file rootname $::env(OUT_DB)].def

# EXTRACTED TIMING
# sky130A's calibre-derived rules: max for the slow corner, min for the fast one (flow/extraction.tcl)
set spef_stem [file rootname $::env(OUT_DB)]
extract_corners $spef_stem.def $spef_stem {ss ff}
read_corner_spefs $spef_stem
report_corner_slack $::env(REPORT_DIR)/5_route_timing.rpt "after detailed route, extracted parasitics"
set report [open $::env(REPORT_DIR)/5_route_timing.rpt a]
puts $report [format "route stage wall time: %d s" [expr {[clock seconds] - $stage_start}]]
close $report
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(REPORT_DIR)/5_route_timing.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $::env(REPORT_DIR)/5_route_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORT_DIR)/5_route_timing.rpt
