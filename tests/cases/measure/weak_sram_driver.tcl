# A changed copy of a final layout for make measure-bad: the driver of the SRAM clock pin PIN becomes the
# weakest cell of its kind (clkbuf_1 or clkinv_1), so that the pin is over the 0.150 ns clock-pin limit at ss.
# The wires stay as routed; the check reads the layout's own parasitics.
read_db $::env(IN_DB)
set block [ord::get_db_block]
set iterm [$block findITerm $::env(PIN)]
if {$iterm eq "NULL"} {
    error "no pin $::env(PIN)"
}
set driver [[$iterm getNet] getFirstOutput]
if {$driver eq "NULL"} {
    error "$::env(PIN) has no driver"
}
set inst [$driver getInst]
set old [[$inst getMaster] getName]
set weak_name [expr {[string match *inv* $old] ? "sky130_fd_sc_hd__clkinv_1" : "sky130_fd_sc_hd__clkbuf_1"}]
# The flow holds the SRAM clock drivers with dont_touch; the copy lifts it for the change.
$inst setDoNotTouch 0
if {![$inst swapMaster [[ord::get_db] findMaster $weak_name]]} {
    error "[$inst getName] ($old) does not take $weak_name"
}
puts "[$inst getName]: $old becomes $weak_name, before $::env(PIN)"
write_db $::env(OUT_DB)
