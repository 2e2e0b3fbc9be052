# CUT RESISTANCE
# The platform's figures for via3 and via4 are a tenth and a sixtieth of the kit's, so estimates and extraction
# use the kit's per-cut resistance, in ohms, as sign-off does.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
}
