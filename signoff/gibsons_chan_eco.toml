include = "signoff/gibsons_chan.limits.toml"
name = "gibsons_chan-eco"
# The ECO revision's sources are the frozen RTL and bench with the patches of eco/ applied (make eco-src)
design = "build/eco/src/design.json"
patience = 4

# The whole revision by default; -D eco_start=... -D eco_def=... names one ECO step's input and result
[vars]
eco_start = "build/base/finish/final.def"
eco_def = "build/eco/finish/final.def"

[files]
synth = "build/eco/synth/synth.v"
def = "$eco_def"
gds = "build/eco/finish/final.gds"

[frozen]
start = "$eco_start"
keep = ["pins", "pin_order", "outline", "clock_tree"]
except = ["u_regs.hyst_margin*", "u_tracker.g_memory*.u_update.margin*", "u_regs.overrun*"]
reason = "the ECO flops are new sinks of the clock tree: each joins an existing leaf net of clk_core, and no tree cell is added, moved or resized; placement is not kept, since each ECO removes the cells of the old cones and its repair resizes and moves cells on the changed paths (build/eco/reports/6_eco1_cells.rpt, 6_eco2_cells.rpt)"

[[mode]]
name = "func"
# The functional mode of the base, with the tracker update reserve taken by the hysteresis compare
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
# The flow's copy of the kit's LEF, with a gate area on each input pin for the antenna check
lef = "build/eco/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
# The flow's copy of the kit's LEF, with a gate area on each input pin for the antenna check
lef = "build/eco/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# The SRAM Liberty sets a 0.04 ns transition limit on address, select and mask pins that no cell can drive.
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/csb0", "*u_macro/csb1", "*u_macro/web0", "*u_macro/wmask0*"]
reason = "the SRAM view's 0.04 ns input transition limit is below every sky130hd driver; the SDC's 1.0 ns limit binds these pins instead"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "rst_ft_n"]
modes = ["func"]
reason = "asynchronous resets, released through chan_rst_sync in their own domain, and rst_core_n also through u_cfg.u_core_rst on clk_cfg for the register port request and acknowledge synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.req_core", "u_regs.ack_level"]
reason = "four-phase request and acknowledge levels between chan_cfg and chan_regs"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.req_we", "u_cfg.req_addr", "u_cfg.req_wdata", "u_regs.rdata_hold"]
reason = "request registers loaded while u_cfg.req_core is low and held until it falls, and read data held by the handshake while the synchronized acknowledge is high"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no writable register field is wider than 16 bits (Interface, Registers), so the upper half of a write is ignored"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[mutants.keep]]
module = "sky130_sram_1kbyte_1rw1r_32x256_8"
reason = "behavioural SRAM model, written on both clock edges, which a mutant build cannot take apart"

[[mutants.keep]]
module = "sky130_sram_2kbyte_1rw1r_32x512_8"
reason = "behavioural SRAM model, written on both clock edges, which a mutant build cannot take apart"
# Scan shift keeps the functional port budgets in ns

[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = ["rpt_*"]
modes = ["shift"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["cfg_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["ft_in*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ft_out*"]
modes = ["shift"]
output_ns = [0.0, 5.0]

# Scan pins take 40% of their chain's clock period each way (Interface, Scan)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
