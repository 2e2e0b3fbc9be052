source flow/corners.tcl
source flow/extraction.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set stage_start [clock seconds]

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
# HYST and OVRN words in the register read mux. With the base's own margin the ECO steps, which may only size
# cells, left them 36 and 27 ps short at ss (run 32's ECO revision), so this repair holds both 0.3 ns inside
# their SDC bounds, and their SDC bounds stand again after the repairs.
set core_period [get_property [get_clocks clk_core] period]
set_max_delay [expr {$core_period - 1.5 - 0.3}] -to [get_pins *u_update.p0_wdata*/D]
set_max_delay -ignore_clock_latency [expr {16.0 + $core_period - 0.3}] \
    -from [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] -to [get_pins u_regs.rdata_hold*/D]
# Slew keeps 20% under the limit: sign-off's extraction and timer read up to 0.19 ns more than the routed wires give here.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 0.40
repair_timing -hold -hold_margin 0.05
set_max_delay [expr {$core_period - 1.5}] -to [get_pins *u_update.p0_wdata*/D]
set_max_delay -ignore_clock_latency [expr {16.0 + $core_period}] \
    -from [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}] -to [get_pins u_regs.rdata_hold*/D]
detailed_placement
check_placement -verbose
global_route -guide_file $::env(REPORT_DIR)/5_route.guide -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose

# ANTENNAS
# 30% below the kit's ratios, since the SRAM inputs carry an assumed gate area only
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
global_connect
check_placement -verbose
estimate_parasitics -global_routing
file delete $::env(REPORT_DIR)/5_route_timing.rpt
report_corner_slack $::env(REPORT_DIR)/5_route_timing.rpt "after global route, estimated parasitics"

# DETAILED ROUTE
# The router's result depends on its thread count, so it always runs on eight
set_thread_count 8
detailed_route -output_drc $::env(REPORT_DIR)/5_route_drc.rpt -verbose 1

# The routed tree is evened out again against the slow corner's extracted wires
repair_clock_tree -max_skew 0.150 -max_slew 0.130 -extract_args "-ext_model_file $::env(RCX_MAX)"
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
