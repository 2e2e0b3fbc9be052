BUILD ?= build/base
ECO_BUILD ?= build/eco
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

# DESIGN AND KIT
export DESIGN_TOP := gibsons_chan
export THREADS
export PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export SDC_FILE := constraints/func.sdc
RTL_FILES ?= $(shell $(PYTHON) scripts/rtl_files.py)
export RTL_FILES

# SRAM VIEWS
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAMS := sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8
MACRO_DIR := $(BUILD)/macros
export MACRO_LIBS := $(SRAMS:%=$(MACRO_DIR)/%.lib)
export MACRO_LEFS := $(SRAMS:%=$(MACRO_DIR)/%.lef)

STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
export REPORT_DIR := $(BUILD)/reports
NETLIST := $(BUILD)/synth/synth.v
export NETLIST

.PHONY: all synth floorplan place picture scan cts route finish signoff early clean test test-model test-function test-flow FORCE
.DELETE_ON_ERROR:

all: place

$(MACRO_DIR)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib scripts/macro_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_views.py lib $< $@

$(MACRO_DIR)/%.lef: $(SRAM_DIR)/lef/%.lef scripts/macro_views.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_views.py lef $< $@

# SYNTHESIS
# An ECO revision's synthesis also reads the module border times in SYNTH_BORDERS and the operator choices in
# SYNTH_LIKE (flow/eco_layout.mk)
SYNTH_INPUTS = tools/synth.tcl $(SDC_FILE) $(RTL_FILES) $(SLOW_LIB) $(MACRO_LIBS) $(TECH_LEF) $(MACRO_LEFS) $(SYNTH_BORDERS) $(SYNTH_LIKE)

$(STAMPS)/synth: $(MACRO_LIBS) $(MACRO_LEFS) FORCE
	@$(PYTHON) scripts/stamp.py $@ $(SYNTH_INPUTS) THREADS=$(THREADS)

$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(@D) $(LOGS)
	SYNTH_DIR=$(@D) $(SYNTH) > $(LOGS)/1_synth.log 2>&1 || (tail -20 $(LOGS)/1_synth.log; exit 1)
	@# A constraint that names nothing in synthesis is only a warning there (SDC-002); here it stops the build
	@! grep 'SDC-002\] constraints/' $(LOGS)/1_synth.log || (echo "synthesis dropped the constraints above"; exit 1)
	$(PYTHON) scripts/cell_counts.py $@ $(SLOW_LIB) > $(@D)/cell_counts.rpt
	@cat $(@D)/cell_counts.rpt

$(BUILD)/synth/borders.rpt: $(NETLIST) ;
$(BUILD)/synth/choices.txt: $(NETLIST) ;

synth: $(NETLIST)

# LAYOUT STEPS
# A step reruns when the content of its script, its input database or its further inputs changes.
FLOW_COMMON = flow/setup.tcl flow/rc.tcl $(SLOW_LIB) $(MACRO_LIBS)

define layout_step
$(STAMPS)/$(1): $(3) $(4) FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/$(2).tcl $(3) $(4) $(FLOW_COMMON) THREADS=$(THREADS)

$(BUILD)/$(1).odb: $(STAMPS)/$(1)
	@mkdir -p $$(@D) $(LOGS) $(REPORT_DIR)
	IN_DB=$(3) OUT_DB=$$@ $(PNR) flow/$(2).tcl > $(LOGS)/$(2).log 2>&1 || (tail -30 $(LOGS)/$(2).log; exit 1)
endef

$(eval $(call layout_step,floorplan/2_1_floorplan,floorplan,$(NETLIST),$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)))
$(eval $(call layout_step,floorplan/2_2_macros,macros,$(BUILD)/floorplan/2_1_floorplan.odb,))
$(eval $(call layout_step,floorplan/2_3_pins,pins,$(BUILD)/floorplan/2_2_macros.odb,))
$(eval $(call layout_step,floorplan/2_4_taps,taps,$(BUILD)/floorplan/2_3_pins.odb,))
$(eval $(call layout_step,floorplan/2_5_grid,grid,$(BUILD)/floorplan/2_4_taps.odb,))
$(eval $(call layout_step,floorplan/2_6_scan_swap,scan_swap,$(BUILD)/floorplan/2_5_grid.odb,))
$(eval $(call layout_step,place/3_place,place,$(BUILD)/floorplan/2_6_scan_swap.odb,$(SDC_FILE)))

floorplan: $(BUILD)/floorplan/2_6_scan_swap.odb

place: $(BUILD)/place/3_place.odb

# LAYOUT PICTURE
$(BUILD)/place/3_place.png: $(BUILD)/place/3_place.odb flow/picture.tcl
	DEF_FILE=$(BUILD)/place/3_place.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(LOGS)/3_place_picture.log 2>&1 || (tail -20 $(LOGS)/3_place_picture.log; exit 1)

picture: $(BUILD)/place/3_place.png

# SIGN-OFF
early: $(BUILD)/place/3_place.odb
	signoff run signoff/$(DESIGN_TOP).toml --early $(BUILD)/place/3_place.def

include flow/backend.mk
include flow/views.mk
include tools/equiv.mk
include tools/mutants.mk
include eco/source.mk
include flow/eco_layout.mk

# RELEASE SIGN-OFF
# make signoff builds the three revisions from the committed files, runs the project's own checks on each, and then
# each revision's whole sign-off run, one at a time. With make -j2 or -j3 a revision's layout and checks run beside
# the sign-off run of the revision before it. A failed own check is noted and fails make signoff at its end, after
# the three sign-off runs. SIGNOFF_FLAGS takes --release.
SIGNOFF_FLAGS ?=
BASE_BUILD := build/base
ECO_CHECKS := $(ECO_BUILD)/stamps/clocks_ss $(ECO_BUILD)/stamps/clocks_ff $(ECO_BUILD)/stamps/clocks_tt $(ECO_BUILD)/finish/final.png
ECO3_CHECKS := $(ECO_CHECKS:$(ECO_BUILD)/%=$(ECO3_BUILD)/%)
# The third revision's folder takes the ECO rules with its own folder as ECO_BUILD (flow/eco_layout.mk)
ECO3_MAKE = $(MAKE) BUILD=$(ECO3_BUILD) ECO_BUILD=$(ECO3_BUILD) ECO_REVISION=3
OWN_CHECKS_FAILED := $(BASE_BUILD)/own_checks.failed $(ECO_BUILD)/own_checks.failed $(ECO3_BUILD)/own_checks.failed

.PHONY: signoff base-checks eco-checks eco3-checks signoff-base signoff-eco signoff-eco3

signoff: signoff-base signoff-eco signoff-eco3
	@status=0; for file in $(OWN_CHECKS_FAILED); do if [ -e $$file ]; then cat $$file; status=1; fi; done; exit $$status

base-checks:
	rm -f $(BASE_BUILD)/own_checks.failed
	$(MAKE) BUILD=$(BASE_BUILD) finish
	$(MAKE) -k BUILD=$(BASE_BUILD) measure check-floorplan scan-flush scan-flush-bad views equiv-final \
		|| echo "own checks of the base failed (make -k BUILD=$(BASE_BUILD) measure check-floorplan scan-flush scan-flush-bad views equiv-final)" > $(BASE_BUILD)/own_checks.failed

eco-checks: base-checks
	$(MAKE) eco-finish
	rm -f $(ECO_BUILD)/own_checks.failed
	$(MAKE) -k BUILD=$(ECO_BUILD) $(ECO_CHECKS) scan-flush views equiv-final \
		|| echo "own checks of the ECO revision failed (make -k BUILD=$(ECO_BUILD) $(ECO_CHECKS) scan-flush views equiv-final)" > $(ECO_BUILD)/own_checks.failed

signoff-base: base-checks
	signoff run signoff/$(DESIGN_TOP).toml $(SIGNOFF_FLAGS)

signoff-eco: signoff-base eco-checks
	signoff run signoff/$(DESIGN_TOP)_eco.toml $(SIGNOFF_FLAGS)

eco3-checks: eco-checks
	$(MAKE) eco3-finish
	rm -f $(ECO3_BUILD)/own_checks.failed
	$(ECO3_MAKE) -k $(ECO3_CHECKS) scan-flush views equiv-final \
		|| echo "own checks of the third revision failed ($(ECO3_MAKE) -k $(ECO3_CHECKS) scan-flush views equiv-final)" > $(ECO3_BUILD)/own_checks.failed

signoff-eco3: signoff-eco eco3-checks
	signoff run signoff/$(DESIGN_TOP)_eco3.toml $(SIGNOFF_FLAGS)

# TESTS
# CI runs these from a clean checkout; each fails on any failing check
SIGNOFF_CONFIG := signoff/$(DESIGN_TOP).toml
# Cores of each sign-off run in the tests; the layout checks run last, beside little else
TEST_CORES ?= 4
TEST_LAYOUT_CORES ?= 8

# make test runs two makes side by side: the flow with the checks that read its layout, and the rest. Each has its own
# job count, so that the rest cannot hold back the flow's chain from synthesis to GDS, the longest part.
TEST_FLOW_PARTS := test-flow measure-bad check-floorplan-bad drawn-cuts-check-bad
TEST_OTHER_PARTS := test-function test-eco-bench test-eco3-bench dispatch-after test-model xcheck unit-tests bad-copies \
	mutant-proofs gate-copies-check eco-diff-copies-check dispatch-before dispatch-unit mutant-proofs-eco3 top-tests \
	probe probe-bad
TEST_FLOW_JOBS ?= 3
TEST_OTHER_JOBS ?= 4

test: $(MACRO_LIBS) $(MACRO_LEFS)
	$(MAKE) -j$(TEST_FLOW_JOBS) $(TEST_FLOW_PARTS) & flow=$$!; \
	$(MAKE) -j$(TEST_OTHER_JOBS) $(TEST_OTHER_PARTS); other=$$?; \
	wait $$flow; flow=$$?; \
	echo "make test: flow and layout checks exit $$flow, other parts exit $$other"; \
	[ $$flow -eq 0 ] && [ $$other -eq 0 ]

test-model:
	$(PYTHON) -m pytest -q model

test-function:
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_CORES) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The flow runs through detailed routing, fill and GDS; sign-off then judges the layout and its timing,
# and the equivalence proofs take the synthesized and the final netlist.
FLOW_CHECKS := placement,macros,grid,routing,antenna,parasitics,corners,slack,electrical,clocks,sdc,constrained,exceptions

.PHONY: test-early test-layout test-equiv test-equiv-final

test-flow: test-early test-layout test-equiv test-equiv-final check-floorplan drawn-cuts-check

test-early: $(BUILD)/place/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_CORES) --early $(BUILD)/place/3_place.def --out $(BUILD)/signoff/early

test-layout: finish
	signoff run $(SIGNOFF_CONFIG) -j $(TEST_LAYOUT_CORES) --only $(FLOW_CHECKS) --out $(BUILD)/signoff/flow

test-equiv: $(NETLIST)
	$(MAKE) equiv

test-equiv-final: finish
	$(MAKE) equiv-final

# PROJECT CHECKS
# The four-state check, the unit benches, and each check run on a changed copy of the RTL, where it
# has to fail and name the fault: a lost reset, the overrun condition without its window-close term,
# and the mutants that sign-off's mutant check left alive.
EXPECT_FAIL = bash tests/expect_fail.sh
XCHECK = env SIM_FOUR_STATE="$(SIM_FOUR_STATE)" MACRO_DIR=$(MACRO_DIR) bash tests/xcheck/run.sh

.PHONY: test-checks xcheck unit-tests bad-copies gate-copies-check eco-diff-copies-check

test-checks: xcheck unit-tests bad-copies mutant-proofs measure-bad gate-copies-check eco-diff-copies-check dispatch-before dispatch-unit mutant-proofs-eco3 check-floorplan-bad top-tests probe probe-bad

xcheck: $(MACRO_LIBS)
	BUILD_DIR=$(BUILD)/xcheck $(XCHECK)

# The register port bench also runs on the ECO revision's and the third revision's copies, whose chan_regs differs
unit-tests: eco-src eco3-src
	BUILD_DIR=$(BUILD)/unit_cfg SIM_FOUR_STATE="$(SIM_FOUR_STATE)" bash tests/unit/cfg/run.sh
	RTL_DIR=$(ECO_SRC)/rtl REVISION=2 BUILD_DIR=$(ECO_BUILD)/unit_cfg SIM_FOUR_STATE="$(SIM_FOUR_STATE)" bash tests/unit/cfg/run.sh
	RTL_DIR=$(ECO3_BUILD)/src/rtl REVISION=3 BUILD_DIR=$(ECO3_BUILD)/unit_cfg SIM_FOUR_STATE="$(SIM_FOUR_STATE)" bash tests/unit/cfg/run.sh
	BUILD=$(BUILD)/unit_fft bash tests/unit/fft/run.sh
	LANES_BUILD=$(BUILD)/unit_lanes bash tests/unit/lanes/run.sh
	BUILD=$(BUILD)/unit_tracker bash tests/unit/tracker/run.sh
	OUT_BUILD=$(BUILD)/unit_out bash tests/unit/out/run.sh

bad-copies: $(MACRO_LIBS)
	$(EXPECT_FAIL) $(BUILD)/bad/sweep_on_no_reset tests/cases/xcheck/sweep_on_no_reset.patch \
		"XCHECK unknown register u_tracker.sweep_on" env BUILD_DIR=@BUILD@ RTL_FILES="@FILES@" $(XCHECK)
	$(EXPECT_FAIL) $(BUILD)/bad/cfg_ack_sync_q tests/cases/mutants/cfg_ack_sync_q.patch \
		"acknowledge synchronizer not cleared as both resets are asserted" env RTL_DIR=@RTL@ BUILD_DIR=@BUILD@ FOUR_STATE=0 SEEDS="1 2" bash tests/unit/cfg/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/open_bit_write tests/cases/mutants/open_bit_write.patch \
		"chan_tracker.sv:656: Assertion failed" env DENSE_RTL=@RTL@ DENSE_BUILD=@BUILD@ DENSE_RUNS=6:contiguous:768:256:1 bash tests/top/dense/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/open_bit_group_write tests/cases/mutants/open_bit_group_write.patch \
		"chan_tracker.sv:656: Assertion failed" env DENSE_RTL=@RTL@ DENSE_BUILD=@BUILD@ DENSE_RUNS=7:contiguous:1024:0:1:close:none:12:5 bash tests/top/dense/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/dispatch_no_second_load tests/cases/mutants/dispatch_no_second_load.patch \
		"BENCH FAIL: block" env DENSE_RTL=@RTL@ DENSE_BUILD=@BUILD@ DENSE_RUNS=7:contiguous:1024:0:1:nexthit:none:10:2 bash tests/top/dense/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/no_close_term tests/cases/overrun/no_close_term.patch \
		"dsp_overrun 0 at the close of window" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=overrun bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_plan_without_room tests/cases/tracker/plan_without_room.patch \
		"plan beyond the queue room" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=hold bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_group_skip_bit0 tests/cases/tracker/group_skip_bit0.patch \
		"open bits lie at or after the pointer" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=sets_random bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_plan_drop_bit0 tests/cases/tracker/plan_drop_bit0.patch \
		"did not visit id" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=sets_random bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_tie_to_trk1 tests/cases/tracker/tie_to_trk1.patch \
		"same open set in both memories and no report" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=sets_contiguous bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_margin_short tests/cases/tracker/margin_short.patch \
		"with no room: first E0 at edge" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=hold bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_late_window_jobs tests/cases/tracker/late_window_jobs.patch \
		"job_valid 1 job_lost 1, expected 0 1" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=late bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_left_every_write tests/cases/tracker/left_every_write.patch \
		"open bits lie at or after the pointer" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=queue bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_port_hold_ignored tests/cases/tracker/port_hold_ignored.patch \
		"rpt_ready high in the clock after a port hold" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=idle_all bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_port_hold_quarter tests/cases/tracker/port_hold_quarter.patch \
		"rpt_ready low with no report, no read and no port hold" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=hold bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_port_hold_no_short_queue tests/cases/tracker/port_hold_no_short_queue.patch \
		"rpt_ready high in the clock after a port hold" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=idle_all bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_port_hold_while_refused tests/cases/tracker/port_hold_while_refused.patch \
		"rpt_ready low with no report, no read and no port hold" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=late bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/trk_port_hold_none_left tests/cases/tracker/port_hold_none_left.patch \
		"rpt_ready low with no report, no read and no port hold" env RTL_DIR=@RTL@ BUILD=@BUILD@ TESTS=idle_all bash tests/unit/tracker/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/lane_gate_en tests/cases/mutants/lane_gate_en.patch \
		"lane 2 holds nothing, and its clock ran" env LANES_QUICK=1 LANES_RTL=@RTL@ LANES_BUILD=@BUILD@ bash tests/unit/lanes/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/lane_gate_closed_in_reset tests/cases/lanes/gate_closed_in_reset.patch \
		"lane 0: out_valid 100 clocks after lane_start" env LANES_QUICK=1 LANES_RTL=@RTL@ LANES_BUILD=@BUILD@ bash tests/unit/lanes/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/butterfly128_write_en tests/cases/mutants/butterfly128_write_en.patch \
		"memory enables 00000010" env RTL_DIR=@RTL@ BUILD=@BUILD@ bash tests/unit/fft/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/butterfly512_write_en tests/cases/mutants/butterfly512_write_en.patch \
		"memory enables 00100000" env RTL_DIR=@RTL@ BUILD=@BUILD@ bash tests/unit/fft/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/out_head_no_grant tests/cases/mutants/out_head_no_grant.patch \
		"res_ready 000000, lane 5 due" env OUT_NO_ASSERT=1 OUT_SIZES=6 OUT_RTL=@RTL@ OUT_BUILD=@BUILD@ bash tests/unit/out/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/out_head_no_grant_assert tests/cases/mutants/out_head_no_grant.patch \
		"chan_out.sv:181: Assertion failed" env OUT_SIZES=6 OUT_RTL=@RTL@ OUT_BUILD=@BUILD@ bash tests/unit/out/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/out_order_depth tests/cases/mutants/out_order_depth.patch \
		"chan_out.sv:178: Assertion failed" env OUT_SIZES=6 OUT_RTL=@RTL@ OUT_BUILD=@BUILD@ bash tests/unit/out/run.sh

# TOP-LEVEL BENCHES
# tests/top/stallorder, tests/top/cfgdrop and tests/top/cfgtake on the base, the ECO revision and the third revision:
# after long spells of out_ready low each burst's beats leave in block order; a dropped register port request gets no
# acknowledge; cfg_ack moves only at clk_cfg edges, and in a core reset rises only at its first two edges, for an access
# performed before it; a request raised while rst_cfg_n is low is taken only after the port's reset ends, while
# dispatch runs on.
.PHONY: top-tests

top-tests: eco-src eco3-src
	STALL_BUILD=$(BUILD)/top_stallorder bash tests/top/stallorder/run.sh
	STALL_DESIGN=$(ECO_SRC)/design.json STALL_BUILD=$(ECO_BUILD)/top_stallorder bash tests/top/stallorder/run.sh
	STALL_DESIGN=$(ECO3_BUILD)/src/design.json STALL_BUILD=$(ECO3_BUILD)/top_stallorder bash tests/top/stallorder/run.sh
	CFGDROP_BUILD=$(BUILD)/top_cfgdrop bash tests/top/cfgdrop/run.sh
	CFGDROP_DESIGN=$(ECO_SRC)/design.json CFGDROP_BUILD=$(ECO_BUILD)/top_cfgdrop bash tests/top/cfgdrop/run.sh
	CFGDROP_DESIGN=$(ECO3_BUILD)/src/design.json CFGDROP_BUILD=$(ECO3_BUILD)/top_cfgdrop bash tests/top/cfgdrop/run.sh
	CFGTAKE_BUILD=$(BUILD)/top_cfgtake bash tests/top/cfgtake/run.sh
	CFGTAKE_DESIGN=$(ECO_SRC)/design.json CFGTAKE_BUILD=$(ECO_BUILD)/top_cfgtake bash tests/top/cfgtake/run.sh
	CFGTAKE_DESIGN=$(ECO3_BUILD)/src/design.json CFGTAKE_BUILD=$(ECO3_BUILD)/top_cfgtake bash tests/top/cfgtake/run.sh

# tests/top/probe on the three revisions, and on copies of the RTL with the mutants that it catches, where it has to
# fail and name the rule broken.
.PHONY: probe probe-bad

probe: eco-src eco3-src
	PROBE_BUILD=$(BUILD)/top_probe bash tests/top/probe/run.sh
	PROBE_DESIGN=$(ECO_SRC)/design.json PROBE_BUILD=$(ECO_BUILD)/top_probe bash tests/top/probe/run.sh
	PROBE_DESIGN=$(ECO3_BUILD)/src/design.json PROBE_BUILD=$(ECO3_BUILD)/top_probe bash tests/top/probe/run.sh

probe-bad:
	$(EXPECT_FAIL) $(BUILD)/bad/probe_dispatch_flush_clear tests/cases/mutants/dispatch_flush_clear.patch \
		"queue slots hold jobs of the closed window in the clock after the flush" env PROBE_FILES="@FILES@" PROBE_BUILD=@BUILD@ bash tests/top/probe/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/probe_lane_gate_en tests/cases/mutants/lane_gate_en.patch \
		"lane 2 is idle and its clock gate is enabled" env PROBE_FILES="@FILES@" PROBE_BUILD=@BUILD@ bash tests/top/probe/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/probe_butterfly128_write_en tests/cases/mutants/butterfly128_write_en.patch \
		"u_fft.u_butterfly128.write_en is 1 1 ns after rst_core_n fell" env PROBE_FILES="@FILES@" PROBE_BUILD=@BUILD@ bash tests/top/probe/run.sh
	$(EXPECT_FAIL) $(BUILD)/bad/probe_cfg_ack_sync_q tests/cases/mutants/cfg_ack_sync_q_instance.patch \
		"acknowledge synchronizer holds 01 1 ns after" env PROBE_FILES="@FILES@" PROBE_BUILD=@BUILD@ bash tests/top/probe/run.sh

# The clock gate copies that the equivalence check reads as their gates (tools/equiv_gate_copies.py): a copy whose
# inputs reach its gate's through repeaters is merged, and one whose enable comes from another net stops the script.
gate-copies-check:
	@mkdir -p $(BUILD)
	$(PYTHON) tools/equiv_gate_copies.py tests/cases/equiv/gate_copies_good.v $(BUILD)/gate_copies_good.v
	! grep -q u_cell_c1 $(BUILD)/gate_copies_good.v
	! $(PYTHON) tools/equiv_gate_copies.py tests/cases/equiv/gate_copies_bad.v $(BUILD)/gate_copies_bad.v 2> $(BUILD)/gate_copies_bad.log
	grep -F "its GATE (d1) does not reach" $(BUILD)/gate_copies_bad.log

# scripts/eco_diff.py reads each clock gate copy as its gate after checking that the copy's CLK, GATE and SCE carry
# the gate's functions: it must pass on the good pair and stop on the copy with another enable, naming it
eco-diff-copies-check:
	@rm -rf $(BUILD)/eco_diff_copies && mkdir -p $(BUILD)/eco_diff_copies
	$(PYTHON) scripts/eco_diff.py tests/cases/eco/gate_copies_old.v tests/cases/eco/gate_copies_new_good.v $(SLOW_LIB) --prefix check \
		--changes $(BUILD)/eco_diff_copies/good.changes --report $(BUILD)/eco_diff_copies/good.rpt
	grep -Fx "clock gate copies read as their gate: 1" $(BUILD)/eco_diff_copies/good.rpt
	grep -Fx "endpoints changed: 1; added: 0; removed: 0" $(BUILD)/eco_diff_copies/good.rpt
	grep -F "changed  r0 " $(BUILD)/eco_diff_copies/good.rpt
	! $(PYTHON) scripts/eco_diff.py tests/cases/eco/gate_copies_old.v tests/cases/eco/gate_copies_new_bad.v $(SLOW_LIB) --prefix check \
		--changes $(BUILD)/eco_diff_copies/bad.changes --report $(BUILD)/eco_diff_copies/bad.rpt 2> $(BUILD)/eco_diff_copies/bad.log
	grep -Fx "clock gate copy u_gate.u_cell_c1: its GATE differs from that of u_gate.u_cell" $(BUILD)/eco_diff_copies/bad.log

# DENSE ID SETS
# tests/top/dense opens sets of 128 x N_LANES ids at 2 to 7 lanes (consecutive sweep steps, random and contiguous
# ids) and 960 ids at 6 lanes, and checks each block's beats against the open ids, on the three revisions.
.PHONY: dense dispatch-size

TEST_OTHER_PARTS += dense
test-checks: dense

dense: eco-src eco3-src
	DENSE_BUILD=$(BUILD)/top_dense bash tests/top/dense/run.sh
	DENSE_DESIGN=$(ECO_SRC)/design.json DENSE_BUILD=$(ECO_BUILD)/top_dense bash tests/top/dense/run.sh
	DENSE_DESIGN=$(ECO3_BUILD)/src/design.json DENSE_BUILD=$(ECO3_BUILD)/top_dense bash tests/top/dense/run.sh

# chan_dispatch alone at the RTL's queue depth: cells and registers
DISPATCH_DEPTHS := 24

dispatch-size:
	@mkdir -p $(BUILD)/dispatch_size
	for depth in $(DISPATCH_DEPTHS); do \
	  $(SYNTH_MODULE) chan_dispatch $(SLOW_LIB) tests/cases/sizing/chan_dispatch.sdc $(BUILD)/dispatch_size/q$$depth.v \
	    $(BUILD)/dispatch_size/q$$depth.log -G N_LANES=6 -G QUEUE_DEPTH=$$depth rtl/chan_dispatch.sv || exit 1; \
	  grep -q "FLOW-040" $(BUILD)/dispatch_size/q$$depth.log || { echo "no cell count in q$$depth.log"; exit 1; }; \
	  echo "QUEUE_DEPTH $$depth: $$(grep -o '[0-9]* cells, [0-9]* of them registers, area [0-9.]*' $(BUILD)/dispatch_size/q$$depth.log)"; \
	done

clean:
	rm -rf $(BUILD)/synth $(BUILD)/macros $(BUILD)/stamps $(BUILD)/logs $(BUILD)/reports $(BUILD)/floorplan $(BUILD)/place $(BUILD)/scan $(BUILD)/cts $(BUILD)/route $(BUILD)/finish $(BUILD)/scan_flush \
		$(BUILD)/xcheck $(BUILD)/unit_cfg $(BUILD)/unit_fft $(BUILD)/unit_lanes $(BUILD)/unit_tracker $(BUILD)/unit_out $(BUILD)/top_stallorder $(BUILD)/top_cfgdrop $(BUILD)/top_cfgtake $(BUILD)/top_probe $(BUILD)/bad $(BUILD)/mutants $(BUILD)/views

FORCE:
