source flow/corners.tcl
source flow/extraction.tcl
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

# EXTRACTED PARASITICS
# Nominal rules for the typical corner, which sign-off's clock-pin slew limit names (flow/extraction.tcl).
# flow/final_timing.tcl times the result, each mode in a session of its own.
extract_corners $stem.def $stem {ss ff tt}
