set_thread_count $env(THREADS)

# LIBRARIES
read_liberty $env(SLOW_LIB)
foreach lib $env(MACRO_LIBS) {
    read_liberty $lib
}
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
foreach lef $env(MACRO_LEFS) {
    read_lef $lef
}
set_dont_use {*__probe_p_* *__probec_p_* *__lpflow_* *__sdf* *__sedf*}

# SETTINGS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
# Each module but the SRAM wrappers is built alone with the ports of its RTL, and no logic crosses its border.
# The wrappers are flattened into their units to drop the read registers of SRAM ports that a unit leaves unread.
# An ECO revision keeps the border times of the synthesis that its layout starts from (SYNTH_BORDERS), so each module
# whose RTL and ports it leaves alone is built for the times that it had there.
set kept_modules {}
foreach file $env(RTL_FILES) {
    set module [file rootname [file tail $file]]
    if {$module ne $env(DESIGN_TOP) && ![string match chan_sram_* $module]} {
        lappend kept_modules $module
    }
}
set_keep_hierarchy -ports $kept_modules

# DESIGN
read_rtl -top $env(DESIGN_TOP) {*}$env(RTL_FILES)
# The constraints name a kept module's cells behind a "/" while this is set (constraints/func.sdc)
set ::sdc_kept_hierarchy 1
read_sdc -read_dir /opt/signoff $env(SDC_FILE)
# Synthesis times late cell delays 5% over the layout's derates, so that paths leave it with room for the clock tree and wires
set_timing_derate -late -cell_delay 1.10
set_timing_derate -late -cell_delay 1.15 [get_lib_cells */sky130_sram_*]

# The lane clock gates and the reset bypass muxes are instantiated cells that scan needs as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set_dont_touch [get_cells -hierarchical *u_bypass]

set borders {}
if {[info exists env(SYNTH_BORDERS)] && $env(SYNTH_BORDERS) ne ""} {
    set borders [list -borders $env(SYNTH_BORDERS)]
}
# An ECO revision also builds each operator as the synthesis that its layout starts from built it (SYNTH_LIKE), so
# that more nets of a changed cone keep the function of an old net and the step joins them. On run 57's base this
# took ECO 1's new cells from 265 to 216.
set like {}
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    set like [list -like $env(SYNTH_LIKE)]
}
# The stages guide the equivalence proof and leave the netlist unchanged
synthesize -stages $env(SYNTH_DIR)/stages {*}$borders {*}$like

# RESULTS
set out $env(SYNTH_DIR)
report_results > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage > $out/cell_usage.rpt
report_borders > $out/borders.rpt
write_netlist -flat -paths $out/synth.v
report_choices > $out/choices.txt
