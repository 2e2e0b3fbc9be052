source flow/corners.tcl

# PARASITICS AND MODE
read_spef -corner ss $::env(SPEF_SS)
read_spef -corner ff $::env(SPEF_FF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

# SLACK
# Worst and total slack of setup at ss and hold at ff, for the read-back to match
set slack_file [open $::env(SLACK_FILE) w]
puts $slack_file [format "setup %.6f %.6f" [worst_slack -max -corner ss] [total_negative_slack -max -corner ss]]
puts $slack_file [format "hold %.6f %.6f" [worst_slack -min -corner ff] [total_negative_slack -min -corner ff]]
close $slack_file

# EXPANDED CONSTRAINTS
# Helper procs and sourced files are resolved here, so the written file names only ports, pins, clocks and cells.
write_sdc -digits 6 $::env(OUT_SDC)
