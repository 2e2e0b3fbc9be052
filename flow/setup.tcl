set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty $::env(SLOW_LIB)
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}

# DESIGN
if {[file extension $::env(IN_DB)] eq ".odb"} {
    read_db $::env(IN_DB)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(IN_DB)
    link_design $::env(DESIGN_TOP)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
source $::env(PLATFORM_DIR)/setRC.tcl
source flow/rc.tcl
