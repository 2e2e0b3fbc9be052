# EXTRACTED PARASITICS
# Sourced by the stages that time routed wires (route, eco, eco_functional, finish, final_timing).
# OpenROAD's OpenRCX extracts each corner from a written DEF (flow/extract.tcl), one openroad session a corner, side
# by side, and the layout tool reads the SPEF files (Tools, Sessions in OpenROAD).

# Rules file of each corner: max for ss, min for ff, nominal for tt
proc extraction_rules {corner} {
    return [dict get [dict create ss $::env(RCX_MAX) ff $::env(RCX_MIN) tt $::env(RCX_NOM)] $corner]
}

# Writes STEM.CORNER.spef for each corner from DEF_FILE; fails if a session fails or leaves no SPEF file.
proc extract_corners {def_file stem corners} {
    set script ""
    foreach corner $corners {
        file delete $stem.$corner.spef
        append script [format {env DEF_FILE=%s RCX_RULES=%s SPEF_FILE=%s %s -no_splash -exit -no_init -threads 1 flow/extract.tcl > %s 2>&1 &
pids="$pids $!"
} $def_file [extraction_rules $corner] $stem.$corner.spef $::env(OPENROAD_EXE) $stem.$corner.extract.log]
    }
    append script {status=0; for pid in $pids; do wait $pid || status=1; done; exit $status}
    if {[catch {exec bash -c $script} message]} {
        error "extraction of $def_file failed ($message); see $stem.*.extract.log"
    }
    foreach corner $corners {
        if {![file exists $stem.$corner.spef] || [file size $stem.$corner.spef] == 0} {
            error "extraction of $def_file wrote no $stem.$corner.spef; see $stem.$corner.extract.log"
        }
    }
}

# Reads the ss and ff files of STEM into their corners
proc read_corner_spefs {stem} {
    read_spef -corner ss $stem.ss.spef
    read_spef -corner ff $stem.ff.spef
}

# Constraints between two readings of the extracted wires, as sign-off's timing reads them: the port budgets
# (at_mean_arrival in constraints/func.sdc) choose their reference pins from the extracted clock tree, and the
# second reading gives the ports' nets the loads that the constraints set.
proc read_constraints_on_routed {sdc stem} {
    read_corner_spefs $stem
    read_sdc $sdc
    read_corner_spefs $stem
}
