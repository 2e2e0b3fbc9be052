# Antenna check of a routed DEF by OpenROAD's checker, as sign-off checks (Tools, Sessions in
# OpenROAD). Writes the violating nets and gate pins, one pair a line; with FAIL set to 1 it fails on any violation.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(DEF_FILE)
set violations [check_antennas -report_file $::env(REPORT_FILE)]

set pairs [open $::env(PAIRS_FILE) w]
set report [open $::env(REPORT_FILE)]
set net ""
set pin ""
while {[gets $report line] >= 0} {
    if {[regexp {^Net: (\S+)} $line -> net]} {
        continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin]} {
        continue
    }
    if {[string match *VIOLATED* $line] && $net ne "" && $pin ne ""} {
        puts $pairs "$net $pin"
        set pin ""
    }
}
close $report
close $pairs
puts "antenna check: $violations nets with violations"
if {$violations > 0 && $::env(FAIL) eq "1"} {
    error "antenna check: $violations nets break an antenna rule in $::env(DEF_FILE)"
}
