source flow/setup.tcl

# The routed database's netlist, against which the next change is computed
write_verilog -remove_cells {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1} $::env(NETLIST_OUT)

# Every cell's master, place and orientation, for the count of what a step changed
set cells [open $::env(CELLS_OUT) w]
foreach inst [$block getInsts] {
    puts $cells "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]] [$inst getOrient]"
}
close $cells
