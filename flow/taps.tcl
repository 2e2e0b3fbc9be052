source flow/setup.tcl

# WELL TAPS
# A tap every 14 um in alternate rows keeps every cell within the kit's 15 um; rows stop 4 um short of each macro.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 4 -halo_width_y 4

write_db $::env(OUT_DB)
