# ECO REVISION SOURCES
# The frozen RTL, bench and cases are copied to $(ECO_SRC) and the patches are applied there in name order.
# A hunk that needs fuzz is rejected, and a reject stops the target.
ECO_BUILD ?= build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')

.PHONY: eco-src eco-synth

eco-src:
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch_file in $(ECO_PATCHES); do \
	  echo "applying $$patch_file"; \
	  patch -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -d $(ECO_SRC) -i $(CURDIR)/$$patch_file || exit 1; \
	done
	@if find $(ECO_SRC) -name '*.rej' -o -name '*.orig' | grep -q .; then echo "reject or backup files in $(ECO_SRC)"; exit 1; fi
	# Sign-off reads the design's paths from the project's root, so the copy names its own RTL and bench files.
	# The cases stay at tests/cases, which the copy repeats unchanged.
	sed -i -e 's#"rtl/#"$(ECO_SRC)/rtl/#' -e 's#"tb/#"$(ECO_SRC)/tb/#' $(ECO_SRC)/design.json

# Synthesis of the patched copy into $(ECO_BUILD)
eco-synth: eco-src
	$(MAKE) synth BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL_FILES)"

# Function checks of the ECO revision, as test-function runs them for the base
.PHONY: test-eco-function test-eco-bench
test-eco-function: eco-src
	signoff run signoff/gibsons_chan_eco.toml -j $(TEST_CORES) --only lock,design,bench,coverage,mutants --out $(ECO_BUILD)/signoff/function

# The ECO revision's bench for CI: every base run and the runs of both changes
test-eco-bench: eco-src
	signoff run signoff/gibsons_chan_eco.toml -j $(TEST_CORES) --only lock,design,bench --out $(ECO_BUILD)/signoff/bench

# THIRD REVISION SOURCES
# The third revision (ECO 3) is the ECO revision's copy with the patches of eco/eco3 applied after those of eco/.
ECO3_BUILD ?= build/eco3
ECO3_PATCHES := $(sort $(wildcard eco/*.patch)) $(sort $(wildcard eco/eco3/*.patch))

.PHONY: eco3-src test-eco3-function test-eco3-bench

eco3-src:
	$(MAKE) eco-src ECO_BUILD=$(ECO3_BUILD) ECO_PATCHES="$(ECO3_PATCHES)"

test-eco3-function: eco3-src
	signoff run signoff/gibsons_chan_eco3.toml -j $(TEST_CORES) --only lock,design,bench,coverage,mutants --out $(ECO3_BUILD)/signoff/function

# The third revision's bench for CI: every run of the ECO revision's bench and the dispatch runs
test-eco3-bench: eco3-src
	signoff run signoff/gibsons_chan_eco3.toml -j $(TEST_CORES) --only lock,design,bench --out $(ECO3_BUILD)/signoff/bench

# ECO 3 DISPATCH PROBE
# The dispatch test (+eco=dispatch) with DISPATCH_PROBE defined reads chan_dispatch and chan_lane registers, which
# sign-off's bench does not reach. dispatch-after runs it on the third revision, where it passes. dispatch-before runs
# the same bench patch on the ECO revision's RTL (eco/*.patch and eco/eco3/2_bench.patch, no 1_dispatch.patch), where
# it has to fail: jobs dropped while a free lane stood idle; and no pattern with fewer drops than the work-conserving
# rule gives, and more drops in all.
DISPATCH_BEFORE := build/eco3_before
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODELS := tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
DISPATCH_SIM = verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-DFUNCTIONAL -DUNIT_DELAY= -DDISPATCH_PROBE --top-module gibsons_chan_tb
DISPATCH_RUN = +test=backpressure +eco=dispatch +period_ns=9.615

.PHONY: dispatch-after dispatch-before

dispatch-after: eco3-src
	rm -rf $(ECO3_BUILD)/dispatch_probe
	$(DISPATCH_SIM) --Mdir $(ECO3_BUILD)/dispatch_probe -o tb $(CELL_MODELS) \
		$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_BUILD)/src/design.json"))["files"]))') \
		$(SRAM_MODELS) $(ECO3_BUILD)/src/tb/gibsons_chan_tb.sv > $(ECO3_BUILD)/dispatch_probe.build.log 2>&1
	$(ECO3_BUILD)/dispatch_probe/tb $(DISPATCH_RUN) > $(ECO3_BUILD)/dispatch_probe.log 2>&1 || true
	grep "^DISPATCH" $(ECO3_BUILD)/dispatch_probe.log
	grep -qx "BENCH PASS" $(ECO3_BUILD)/dispatch_probe.log && ! grep -q "BENCH FAIL" $(ECO3_BUILD)/dispatch_probe.log

dispatch-before:
	$(MAKE) eco-src ECO_BUILD=$(DISPATCH_BEFORE) ECO_PATCHES="$(sort $(wildcard eco/*.patch)) eco/eco3/2_bench.patch"
	cat eco/1_hysteresis.patch eco/2_overrun.patch > $(DISPATCH_BEFORE)/eco_revision.patch
	$(EXPECT_FAIL) $(DISPATCH_BEFORE)/bad $(DISPATCH_BEFORE)/eco_revision.patch "dropped jobs waited while a free lane stood idle" \
		sh -c '$(DISPATCH_SIM) --Mdir @BUILD@/obj -o tb $(CELL_MODELS) @FILES@ $(SRAM_MODELS) $(DISPATCH_BEFORE)/src/tb/gibsons_chan_tb.sv \
		> @BUILD@/verilator.log 2>&1 || exit 2; @BUILD@/obj/tb $(DISPATCH_RUN) +revision=2 > @BUILD@/sim.log 2>&1; \
		cat @BUILD@/sim.log; grep -qx "BENCH PASS" @BUILD@/sim.log && ! grep -q "BENCH FAIL" @BUILD@/sim.log'
	awk 'FNR == NR { if ($$1 !~ /^#/ && NF > 5) { n = split(substr($$NF, 8), v, ","); s = 0; for (i = 1; i <= n; i++) s += v[i]; want[$$1] = s; patterns++ } next } \
		/^DISPATCH / { split($$2, p, "="); split($$4, d, "="); seen++; print "dispatch-before: " p[2] " drops " d[2] ", the work-conserving rule " want[p[2]]; \
		if (!(p[2] in want) || d[2] + 0 < want[p[2]]) bad = 1; total += d[2]; wanted += want[p[2]] } \
		END { if (bad || seen != patterns || total <= wanted) { print "dispatch-before: FAIL (a pattern drops fewer on the ECO revision, or no more in all)"; exit 1 } }' \
		tests/cases/dispatch/patterns.txt $(DISPATCH_BEFORE)/bad/run.log

# DISPATCH UNIT BENCH
# chan_dispatch of the third revision alone, with each lane start checked against the job sent; it also starts jobs
# before the first flush, which the top's bench cannot reach. The fill's write of next_parity disabled, which sign-off's
# mutant check leaves alive, has to fail it.
.PHONY: dispatch-unit

dispatch-unit: eco3-src
	DISPATCH_RTL=$(ECO3_BUILD)/src/rtl DISPATCH_BUILD=$(ECO3_BUILD)/unit_dispatch bash tests/unit/dispatch/run.sh
	EXPECT_FAIL_RTL=$(ECO3_BUILD)/src/rtl $(EXPECT_FAIL) $(ECO3_BUILD)/bad/eco3_next_parity_fill tests/cases/mutants/eco3_next_parity_fill.patch \
		"parity expected 1 seen 0" env DISPATCH_RTL=@RTL@ DISPATCH_BUILD=@BUILD@ bash tests/unit/dispatch/run.sh
