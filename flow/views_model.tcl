set_thread_count $::env(THREADS)

# LIBRARIES
# One corner a session: with several corners loaded, the fast model takes the slow corner's clock-to-output.
set corner $::env(CORNER)
read_liberty [dict get [list ss $::env(SLOW_LIB) tt $::env(TYPICAL_LIB) ff $::env(FAST_LIB)] $corner]
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DESIGN
read_db $::env(IN_DB)
read_spef $::env(SPEF_FILE)
# The clocks are propagated, so every arc carries the latency of the built tree.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)

# MODEL
write_timing_model -library_name gibsons_chan_$corner -cell_name gibsons_chan $::env(MODEL_FILE)
