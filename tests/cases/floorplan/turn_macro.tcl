# Floorplan copy for make check-floorplan-bad: macro INST turned to ORIENT in place.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set inst [$block findInst $::env(INST)]
if {$inst eq "NULL"} {
    error "no instance $::env(INST)"
}
set old [$inst getOrient]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient $::env(ORIENT)
$inst setPlacementStatus $status
puts "[$inst getName]: $old becomes [$inst getOrient]"
write_db $::env(OUT_DB)
