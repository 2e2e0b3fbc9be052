# BACK-END SETTINGS
export FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
export SHIFT_SDC := constraints/shift.sdc
export FUNC_SDC := $(SDC_FILE)
# Extraction rules: max for the slow corner, min for the fast one
export RCX_MAX := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_MIN := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
export RCX_NOM := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre
export CELL_GDS := $(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds
export SRAM_GDS := $(SRAMS:%=$(SRAM_DIR)/gds/%.gds)
export KLAYOUT_TECH := $(PLATFORM_DIR)/sky130hd.lyt
CORNER_INPUTS = flow/corners.tcl flow/rc.tcl $(FAST_LIB) $(SDC_FILE) $(SHIFT_SDC)
# Stages that time routed wires extract them in OpenROAD (flow/extraction.tcl, flow/extract.tcl)
EXTRACT_INPUTS = flow/extraction.tcl flow/extract.tcl $(RCX_MAX) $(RCX_MIN) $(RCX_NOM)
# Contacts drawn in a cell and not declared in its LEF view (scripts/drawn_cuts.py), which every stage that routes
# keeps clear of new vias (flow/drawn_cuts.tcl)
export DRAWN_CUTS := $(BUILD)/kit/drawn_cuts.tcl
$(DRAWN_CUTS): $(CELL_LEF) $(CELL_GDS) scripts/drawn_cuts.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/drawn_cuts.py $(CELL_LEF) $(CELL_GDS) $@
DRAWN_CUT_INPUTS = flow/drawn_cuts.tcl $(DRAWN_CUTS)
export OPENROAD_EXE := $(shell command -v $(OPENROAD))

# LAYOUT STEPS AFTER PLACEMENT
# The ECO revision's folder takes its routed database from the ECO steps (flow/eco_layout.mk), not from these.
ifneq ($(BUILD),$(ECO_BUILD))
$(eval $(call layout_step,scan/3_scan,scan_stitch,$(BUILD)/place/3_place.odb,flow/fanout_tree.tcl))
$(eval $(call layout_step,cts/4_cts,cts,$(BUILD)/scan/3_scan.odb,$(CORNER_INPUTS) flow/fanout_tree.tcl flow/clock_trunk.tcl flow/gate_clones.tcl))
$(eval $(call layout_step,route/5_route,route,$(BUILD)/cts/4_cts.odb,$(CORNER_INPUTS) $(EXTRACT_INPUTS) $(DRAWN_CUT_INPUTS)))
$(eval $(call layout_step,finish/final,finish,$(BUILD)/route/5_eco4.odb,$(CORNER_INPUTS) $(EXTRACT_INPUTS)))
endif

# ANTENNA AND SLEW CHECKS, ECO ROUNDS
# OpenROAD's antenna checker and timer judge each routed DEF (Tools, Sessions in OpenROAD).
# Each ECO round adds a diode at each pin that the antenna check lists and a buffer after each driver
# that the slew check lists, repairs slew and timing on the extracted wires and routes the changes. A second round
# takes what the first one's changes bring, and the antenna check of its result fails on any violation.
ANTENNA_CHECK = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" $(OPENROAD) -exit -no_init scripts/antenna_check.tcl
SLEW_CHECK = TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) MACRO_LEFS="$(MACRO_LEFS)" SLOW_LIB=$(SLOW_LIB) MACRO_LIBS="$(MACRO_LIBS)" \
	FUNC_SDC=$(FUNC_SDC) $(OPENROAD) -exit -no_init scripts/slew_check.tcl

define checks_of
$(BUILD)/route/$(1).antenna: $(BUILD)/route/$(1).odb scripts/antenna_check.tcl
	FAIL=$(2) DEF_FILE=$(BUILD)/route/$(1).def REPORT_FILE=$(REPORT_DIR)/$(1)_antenna_check.rpt PAIRS_FILE=$$@ \
		$(ANTENNA_CHECK) > $(LOGS)/$(1)_antenna_check.log 2>&1 || (tail -5 $(LOGS)/$(1)_antenna_check.log; rm -f $$@; exit 1)
	@tail -1 $(LOGS)/$(1)_antenna_check.log

$(BUILD)/route/$(1).slew: $(BUILD)/route/$(1).odb scripts/slew_check.tcl $(FUNC_SDC)
	DEF_FILE=$(BUILD)/route/$(1).def SPEF_FILE=$(BUILD)/route/$(1).ss.spef REPORT_FILE=$(REPORT_DIR)/$(1)_slew_check.rpt DRIVERS_FILE=$$@ \
		$(SLEW_CHECK) > $(LOGS)/$(1)_slew_check.log 2>&1 || (tail -5 $(LOGS)/$(1)_slew_check.log; rm -f $$@; exit 1)
	@tail -1 $(LOGS)/$(1)_slew_check.log
endef

ifneq ($(BUILD),$(ECO_BUILD))
$(eval $(call checks_of,5_route,0))
$(eval $(call layout_step,route/5_eco,eco,$(BUILD)/route/5_route.odb,$(CORNER_INPUTS) $(EXTRACT_INPUTS) $(DRAWN_CUT_INPUTS) flow/clock_network.tcl $(BUILD)/route/5_route.antenna $(BUILD)/route/5_route.slew))
$(eval $(call checks_of,5_eco,0))
$(eval $(call layout_step,route/5_eco2,eco,$(BUILD)/route/5_eco.odb,$(CORNER_INPUTS) $(EXTRACT_INPUTS) $(DRAWN_CUT_INPUTS) flow/clock_network.tcl $(BUILD)/route/5_eco.antenna $(BUILD)/route/5_eco.slew))
$(eval $(call checks_of,5_eco2,1))

# REPAIR ROUNDS ON THE EXTRACTED WIRES
# Stage 5_eco3 runs the ECO steps' script (flow/eco_functional.tcl) with an empty change list: only its repair
# rounds act, on the nets still over the slew or load limit, with every other net held, and route what they change.
# The two rounds above repair all nets at once; on run 38's placement they left bank 2's address nets, which
# detour through the gap beside the bank, at up to 2.03 ns, and a margin there gave more detours.
# Its slew check fails on any driver that it lists.
$(BUILD)/route/5_eco3.changes:
	@mkdir -p $(@D)
	: > $@

# The scan stitch writes the chain order beside its database
$(BUILD)/scan/3_scan.chains: $(BUILD)/scan/3_scan.odb ;

$(STAMPS)/5_eco3: $(BUILD)/route/5_eco2.odb $(BUILD)/scan/3_scan.chains $(DRAWN_CUT_INPUTS) FORCE
	@$(PYTHON) scripts/stamp.py $@ flow/eco_functional.tcl flow/fanout_tree.tcl $(BUILD)/route/5_eco2.odb \
		$(BUILD)/scan/3_scan.chains $(DRAWN_CUT_INPUTS) $(FLOW_COMMON) $(CORNER_INPUTS) $(EXTRACT_INPUTS) THREADS=$(THREADS)

$(BUILD)/route/5_eco3.odb: $(STAMPS)/5_eco3 $(BUILD)/route/5_eco3.changes
	IN_DB=$(BUILD)/route/5_eco2.odb OUT_DB=$@ ECO_CHANGES=$(BUILD)/route/5_eco3.changes IN_CHAINS=$(BUILD)/scan/3_scan.chains \
		OUT_CHAINS=$(BUILD)/route/5_eco3.chains $(PNR) flow/eco_functional.tcl > $(LOGS)/5_eco3.log 2>&1 || (tail -30 $(LOGS)/5_eco3.log; exit 1)
	@grep -h "misses\|stage wall" $(BUILD)/route/5_eco3.rpt

$(eval $(call checks_of,5_eco3,0))

$(BUILD)/route/5_eco3.slew_ok: $(BUILD)/route/5_eco3.slew
	@if [ -s $< ]; then echo "5_eco3: drivers over the slew limit:"; cat $<; exit 1; fi

# Stage 5_eco4 is one more round of flow/eco.tcl on the pins that the antenna check still lists after 5_eco3,
# whose own check of antennas passes where OpenROAD's antenna check can still find a net over its ratio.
$(eval $(call layout_step,route/5_eco4,eco,$(BUILD)/route/5_eco3.odb,$(CORNER_INPUTS) $(EXTRACT_INPUTS) $(DRAWN_CUT_INPUTS) flow/clock_network.tcl $(BUILD)/route/5_eco3.antenna $(BUILD)/route/5_eco3.slew))
$(eval $(call checks_of,5_eco4,1))

$(BUILD)/route/5_eco4.slew_ok: $(BUILD)/route/5_eco4.slew
	@if [ -s $< ]; then echo "5_eco4: drivers over the slew limit:"; cat $<; exit 1; fi
	@touch $@
endif

# VIAS CLEAR OF THE CONTACTS DRAWN AND NOT IN LEF
# A routed DEF fails on a via with a cut on mcon within 0.19 um of a contact of the list of scripts/drawn_cuts.py
# (scripts/drawn_cuts_check.py). drawn-cuts-check reads the DEF of each routing stage of the base; the ECO revision's
# folder names its own, as in make drawn-cuts-check DRAWN_CUTS_STAGES="6_eco1 6_eco2".
# drawn-cuts-check-bad is the check seen failing: tests/cases/drawn_cuts/via_beside_contact.def holds two L1M1 vias of
# an sdfstp_2 SET_B net, one 0.125 um beside the contact, which it overlaps, and one 0.185 um from it on a flop placed FS;
# via_clear_of_contact.def holds them 0.29 and 0.205 um from it, and passes.
DRAWN_CUTS_CHECK = $(PYTHON) scripts/drawn_cuts_check.py $(DRAWN_CUTS) $(TECH_LEF) $(CELL_LEF)
DRAWN_CUTS_STAGES ?= 5_route 5_eco 5_eco2 5_eco3 5_eco4

$(REPORT_DIR)/%_drawn_cuts.rpt: $(BUILD)/route/%.odb $(DRAWN_CUTS) scripts/drawn_cuts_check.py
	@mkdir -p $(@D)
	$(DRAWN_CUTS_CHECK) $(BUILD)/route/$*.def > $@.new || (tail -5 $@.new; exit 1)
	@mv $@.new $@
	@tail -1 $@

drawn-cuts-check: $(DRAWN_CUTS_STAGES:%=$(REPORT_DIR)/%_drawn_cuts.rpt)

drawn-cuts-check-bad: $(DRAWN_CUTS) scripts/drawn_cuts_check.py
	! $(DRAWN_CUTS_CHECK) tests/cases/drawn_cuts/via_beside_contact.def > $(BUILD)/drawn_cuts_bad.log
	@cat $(BUILD)/drawn_cuts_bad.log
	test "$$(grep -c '^MISS: L1M1_PR.* of net reset_net ' $(BUILD)/drawn_cuts_bad.log)" = 2
	$(DRAWN_CUTS_CHECK) tests/cases/drawn_cuts/via_clear_of_contact.def

# FINAL TIMING
# OpenSTA in openroad times each mode and corner in a session of its own (flow/final_timing.tcl): setup at ss, hold
# at ff. The report holds the four, and its first lines the table of worst and total slack.
FINAL_TIMING_INPUTS = flow/final_timing.tcl $(SDC_FILE) $(SHIFT_SDC) $(SLOW_LIB) $(FAST_LIB) $(MACRO_LIBS)
FINAL_TIMING_RUNS = func_ss func_ff shift_ss shift_ff

$(REPORT_DIR)/6_final_timing_%.rpt: $(BUILD)/finish/final.odb $(FINAL_TIMING_INPUTS)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) IN_DB=$< REPORT_FILE=$@.new \
		$(OPENROAD) -no_splash -exit -no_init -threads $(THREADS) flow/final_timing.tcl > $(LOGS)/final_timing_$*.log 2>&1 \
		|| (tail -20 $(LOGS)/final_timing_$*.log; rm -f $@.new; exit 1)
	@mv $@.new $@

$(REPORT_DIR)/6_final_timing.rpt: $(FINAL_TIMING_RUNS:%=$(REPORT_DIR)/6_final_timing_%.rpt)
	(sed -n 2p $<; for run in $^; do sed -n 3p $$run; done; echo; cat $^) > $@
	@sed -n 1,5p $@

# GDS
# The cells' and SRAMs' layouts are merged into the final DEF; pins are copied from datatype 16 to 20.
$(BUILD)/finish/final.gds: $(BUILD)/finish/final.odb scripts/def_to_gds.py
	$(PYTHON) scripts/def_to_gds.py $(BUILD)/finish/final.def $@ > $(LOGS)/gds.log 2>&1 || (tail -20 $(LOGS)/gds.log; exit 1)

# FINAL PICTURE
$(BUILD)/finish/final.png: $(BUILD)/finish/final.odb flow/picture.tcl
	DEF_FILE=$(BUILD)/finish/final.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(LOGS)/final_picture.log 2>&1 || (tail -20 $(LOGS)/final_picture.log; exit 1)

# CLOCK TREE PICTURE
# The clk_core trunk, the clock gates with their copies and the rest of the tree over the macros' outlines
$(BUILD)/finish/clk_core_tree.png: $(BUILD)/finish/final.odb flow/clock_picture.tcl flow/clock_network.tcl
	DEF_FILE=$(BUILD)/finish/final.def IMAGE=$@ $(PICTURE) flow/clock_picture.tcl > $(LOGS)/clock_picture.log 2>&1 || (tail -20 $(LOGS)/clock_picture.log; exit 1)

# MEASUREMENTS
# Clock latency, skew and clock-pin slew at each corner in both modes; fails on a pin over the limit
# The report, $(REPORT_DIR)/clocks_CORNER.rpt, stays when the check fails.
$(STAMPS)/clocks_%: $(BUILD)/finish/final.odb flow/measure_clocks.tcl flow/clock_network.tcl $(FUNC_SDC) $(SHIFT_SDC)
	CORNER=$* IN_DB=$< $(PNR) flow/measure_clocks.tcl > $(LOGS)/measure_clocks_$*.log 2>&1 || (tail -1 $(LOGS)/measure_clocks_$*.log; exit 1)
	@touch $@

# Starting utilization is read after the scan-flop swap, before placement
$(REPORT_DIR)/utilization.rpt: $(BUILD)/floorplan/2_6_scan_swap.odb $(BUILD)/place/3_place.odb $(BUILD)/finish/final.odb flow/utilization.tcl
	@rm -f $@
	STAGE=start IN_DB=$(BUILD)/floorplan/2_6_scan_swap.odb REPORT_FILE=$@ $(PNR) flow/utilization.tcl > $(LOGS)/utilization.log 2>&1
	STAGE=placed IN_DB=$(BUILD)/place/3_place.odb REPORT_FILE=$@ $(PNR) flow/utilization.tcl >> $(LOGS)/utilization.log 2>&1
	STAGE=final IN_DB=$(BUILD)/finish/final.odb REPORT_FILE=$@ $(PNR) flow/utilization.tcl >> $(LOGS)/utilization.log 2>&1
	@cat $@

# Route-guide demand over track capacity after global route, with the cells over the router's adjusted capacity
$(REPORT_DIR)/congestion.png: $(BUILD)/route/5_route.odb scripts/congestion_map.py
	$(PYTHON) scripts/congestion_map.py $(REPORT_DIR)/5_route.guide $(REPORT_DIR)/congestion.rpt $(BUILD)/place/3_place.def $@ $(MACRO_LEFS) > $(REPORT_DIR)/congestion_map.rpt
	@cat $(REPORT_DIR)/congestion_map.rpt

measure: $(STAMPS)/clocks_ss $(STAMPS)/clocks_ff $(STAMPS)/clocks_tt $(REPORT_DIR)/utilization.rpt $(REPORT_DIR)/congestion.png $(BUILD)/finish/final.png $(BUILD)/finish/clk_core_tree.png

# The check seen failing: a copy of the final layout in which B0 clk0's driver is a clkbuf_1 or clkinv_1
# (tests/cases/measure/weak_sram_driver.tcl) has to fail at ss and list the pin, which is within the limit on the
# layout itself.
MEASURE_BAD := $(BUILD)/measure_bad
MEASURE_BAD_PIN := u_banks.u_bank0.u_macro/clk0
measure-bad: $(BUILD)/finish/final.odb
	rm -rf $(MEASURE_BAD)
	mkdir -p $(MEASURE_BAD)
	IN_DB=$< OUT_DB=$(MEASURE_BAD)/final.odb PIN=$(MEASURE_BAD_PIN) $(PNR) tests/cases/measure/weak_sram_driver.tcl > $(MEASURE_BAD)/change.log 2>&1
	cp $(BUILD)/finish/final.ss.spef $(MEASURE_BAD)/final.ss.spef
	! CORNER=ss IN_DB=$(MEASURE_BAD)/final.odb REPORT_DIR=$(MEASURE_BAD) $(PNR) flow/measure_clocks.tcl > $(MEASURE_BAD)/measure.log 2>&1
	grep -F 'over: $(MEASURE_BAD_PIN) ' $(MEASURE_BAD)/clocks_ss.rpt

# SRAM CLOCK PINS
# Slew at each of the 28 SRAM clock pins at ss, tt and ff in mode func, with its driver and the driver's distance,
# one corner a session (scripts/sram_clock_slews.tcl), joined into one table.
SRAM_SLEWS = $(REPORT_DIR)/sram_clock_slews.txt
$(SRAM_SLEWS): $(BUILD)/finish/final.odb scripts/sram_clock_slews.tcl $(FUNC_SDC)
	for corner in ss tt ff; do \
		CORNER=$$corner IN_DB=$< OUT_FILE=$(REPORT_DIR)/sram_clock_slews_$$corner.txt $(PNR) scripts/sram_clock_slews.tcl \
			> $(LOGS)/sram_clock_slews_$$corner.log 2>&1 || { tail -2 $(LOGS)/sram_clock_slews_$$corner.log; exit 1; }; \
	done
	(echo "Generated by make sram-slews (scripts/sram_clock_slews.tcl) from $<, mode func. Slew in ns; distance from pin to driver in um."; \
		printf '%-34s %-40s %8s %7s %7s %7s\n' pin driver distance ss tt ff; \
		paste $(REPORT_DIR)/sram_clock_slews_ss.txt $(REPORT_DIR)/sram_clock_slews_tt.txt $(REPORT_DIR)/sram_clock_slews_ff.txt \
			| awk '{ if ($$1 != $$5 || $$1 != $$9) exit 1; printf "%-34s %-40s %8s %7s %7s %7s\n", $$1, $$2, $$3, $$4, $$8, $$12 }') > $@.new
	mv $@.new $@
sram-slews: $(SRAM_SLEWS)

# CHECKS
check-floorplan: $(BUILD)/floorplan/2_6_scan_swap.odb $(BUILD)/scan/3_scan.odb
	STAGE=start IN_DB=$(BUILD)/floorplan/2_6_scan_swap.odb $(PNR) scripts/check_floorplan.tcl
	STAGE=placed IN_DB=$(BUILD)/scan/3_scan.odb $(PNR) scripts/check_floorplan.tcl

scan-flush: $(BUILD)/finish/final.odb
	PDK_ROOT=$(PDK_ROOT) $(PYTHON) tests/scan/run_flush.py $(BUILD)/finish/final.v $(BUILD)/scan/3_scan.chains $(BUILD)/scan_flush

# The checks seen failing. The floorplan check on a copy of the floorplan with B0 turned R0 in place of MX
# (tests/cases/floorplan/turn_macro.tcl); the flush on a copy of the final netlist in which the fifth flop of chain 3
# takes its scan input from the third, so the chain is one flop short.
FLOORPLAN_BAD := $(BUILD)/floorplan_bad
check-floorplan-bad: $(BUILD)/floorplan/2_6_scan_swap.odb
	rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)
	IN_DB=$< OUT_DB=$(FLOORPLAN_BAD)/2_6_scan_swap.odb INST=u_banks.u_bank0.u_macro ORIENT=R0 $(PNR) tests/cases/floorplan/turn_macro.tcl \
		> $(FLOORPLAN_BAD)/change.log 2>&1
	! STAGE=start IN_DB=$(FLOORPLAN_BAD)/2_6_scan_swap.odb $(PNR) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/check.log 2>&1
	grep -Fx "FAIL: u_banks.u_bank0.u_macro is R0, not MX" $(FLOORPLAN_BAD)/check.log

scan-flush-bad: $(BUILD)/finish/final.odb
	! PDK_ROOT=$(PDK_ROOT) $(PYTHON) tests/scan/run_flush.py $(BUILD)/finish/final.v $(BUILD)/scan/3_scan.chains $(BUILD)/scan_flush_bad \
		--break-chain 3 > $(BUILD)/scan_flush_bad.log 2>&1
	grep -E "^chain 3: length [0-9]+, expected [0-9]+$$" $(BUILD)/scan_flush_bad.log

scan: $(BUILD)/scan/3_scan.odb
cts: $(BUILD)/cts/4_cts.odb
route: $(BUILD)/route/5_route.odb
eco: $(BUILD)/route/5_eco4.odb $(BUILD)/route/5_eco4.antenna $(BUILD)/route/5_eco3.slew_ok $(BUILD)/route/5_eco4.slew_ok
finish: $(BUILD)/route/5_eco4.antenna $(BUILD)/route/5_eco3.slew_ok $(BUILD)/route/5_eco4.slew_ok $(BUILD)/finish/final.odb $(BUILD)/finish/final.gds $(REPORT_DIR)/6_final_timing.rpt

.PHONY: eco measure measure-bad sram-slews check-floorplan scan-flush check-floorplan-bad scan-flush-bad drawn-cuts-check \
	drawn-cuts-check-bad
