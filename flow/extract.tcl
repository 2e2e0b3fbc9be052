# EXTRACTION IN OPENROAD
# Runs in openroad, not in the layout tool: openroad -exit -no_init flow/extract.tcl, one corner a session.
# Every extraction that the flow's timing and repairs read is this one, OpenRCX as sign-off runs it
# (Tools, Sessions in OpenROAD).
# Inputs: DEF_FILE (the routed layout), RCX_RULES (the rules file of the corner), SPEF_FILE (the result),
# TECH_LEF, CELL_LEF and MACRO_LEFS.
foreach lef [list $::env(TECH_LEF) $::env(CELL_LEF) {*}$::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF_FILE)

# CUT RESISTANCE
# The kit's per-cut resistance in ohms, as in flow/rc.tcl; the platform's figures for via3 and via4 are a tenth and a
# sixtieth of these.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# EXTRACTION
# Each rules file holds one model, number 0.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_FILE)
