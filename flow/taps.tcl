source flow/setup.tcl

# ROWS UNDER KEEP-OUTS
# The row gaps and the slivers beside macros hold no cells (flow/macros.tcl), so their rows are cut before the taps go in.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set keep_out [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= [$keep_out xMin] || [$box xMin] >= [$keep_out xMax] || [$box yMax] <= [$keep_out yMin] || [$box yMin] >= [$keep_out yMax]} {
            continue
        }
        set name [$row getName]
        set site [$row getSite]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set y [$box yMin]
        set left_sites [expr {([$keep_out xMin] - [$box xMin]) / $spacing}]
        set right_x [expr {[$box xMin] + int(ceil(double([$keep_out xMax] - [$box xMin]) / $spacing)) * $spacing}]
        set right_sites [expr {([$box xMax] - $right_x) / $spacing}]
        set left_x [$box xMin]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_a $site $left_x $y $orient HORIZONTAL $left_sites $spacing
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_b $site $right_x $y $orient HORIZONTAL $right_sites $spacing
        }
    }
}

# WELL TAPS
# A tap every 14 um in alternate rows keeps every cell within the kit's 15 um; rows stop 4 um short of each macro.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 -halo_width_x 4 -halo_width_y 4

write_db $::env(OUT_DB)
