source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# DECAP AND FILL
# Decap cells take the larger gaps first, and fill cells close the rest of every row.
# The padding beside conb_1 is released here, so fill cells may close those sites too.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
filler_placement {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 \
    sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

# CHECKS
# Decap cells placed after routing can break spacing to wires, so the router's checker runs again.
detailed_route -check_only -output_drc $::env(REPORT_DIR)/6_final_drc.rpt
check_antennas -report_file $::env(REPORT_DIR)/6_final_antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# RESULTS
set stem [file rootname $::env(OUT_DB)]
write_db $::env(OUT_DB)
write_def $stem.def
# Physical-only cells carry no logic and stay out of the netlist
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $stem.v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_MAX)
write_spef $stem.ss.spef
extract_parasitics -ext_model_file $::env(RCX_MIN)
write_spef $stem.ff.spef
# Nominal rules for the typical corner, which sign-off's clock-pin slew limit names
extract_parasitics -ext_model_file $::env(RCX_NOM)
write_spef $stem.tt.spef
read_spef -corner ss $stem.ss.spef
read_spef -corner ff $stem.ff.spef
set report_file $::env(REPORT_DIR)/6_final_timing.rpt
file delete $report_file
report_corner_slack $report_file "final layout, extracted parasitics, functional mode"
report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded -digits 3 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
report_design_area >> $report_file
read_sdc $::env(SHIFT_SDC)
report_corner_slack $report_file "final layout, extracted parasitics, shift mode"
