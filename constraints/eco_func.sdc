source [file join [file dirname [info script]] func.sdc]

# TRACKER UPDATE RESERVE
# The ECO revision's hysteresis compare sits in the tracker update stage and takes the 3.5 ns that the base keeps
# there, so this bound, on the same pins, replaces the base's and times that stage to the full clk_core period
set_max_delay $clock_period(clk_core) -to [get_pins $update_result_pins]
