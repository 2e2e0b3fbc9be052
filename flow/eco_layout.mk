# ECO REVISION LAYOUT
# Each ECO step changes the routed database of the step before it, starting from the base's routed database.
# Step 1 takes the netlist of the first patch, step 2 the netlist of all patches.
ECO_BASE ?= build/base
ECO_STEP1_PATCHES = $(firstword $(ECO_PATCHES))
ECO_CELL_LIMIT ?= 300

# The revision's functional constraints release the base's tracker update reserve (constraints/eco_func.sdc)
ifneq ($(filter $(ECO_BUILD) $(ECO_BUILD)/%,$(BUILD)),)
SDC_FILE := constraints/eco_func.sdc
FUNC_SDC := $(SDC_FILE)
endif

.PHONY: eco-finish eco-layout eco-netlists

# From the project's root: both patched netlists, then every layout step of the revision in its own folder
eco-finish: eco-netlists
	$(MAKE) eco-layout BUILD=$(ECO_BUILD)

eco-netlists:
	$(MAKE) eco-synth ECO_BUILD=$(ECO_BUILD)/eco1 ECO_PATCHES="$(ECO_STEP1_PATCHES)"
	$(MAKE) eco-synth ECO_BUILD=$(ECO_BUILD)

ifeq ($(BUILD),$(ECO_BUILD))

# The revision's netlist is synthesized from the patched copy
RTL_FILES = $(if $(wildcard $(ECO_SRC)/design.json),$(ECO_RTL_FILES))

ECO_DIFF = $(PYTHON) scripts/eco_diff.py --ignore-port 'scan_out*'
# Which new nets may join old nets of equal signature. Step 2's gate joins gave u_dispatch.dsp_overrun a next
# state that the equivalence check found different from the synthesized netlist, though 32,768 random vectors
# agreed; so step 2 joins register, port and macro outputs only, and builds its gates anew.
ECO_JOIN_6_eco1 = gates
ECO_JOIN_6_eco2 = leaves
ECO_LIBS = $(SLOW_LIB) $(MACRO_LIBS)

# $(1) step, $(2) input database, $(3) its scan chains, $(4) netlist of the step's RTL, $(5) netlist of the step before
define eco_step
# Netlist and cell places of the input database
$(BUILD)/route/$(1)_start.v: $(2) flow/eco_netlist.tcl
	@mkdir -p $$(@D) $(LOGS) $(REPORT_DIR)
	IN_DB=$(2) NETLIST_OUT=$$@ CELLS_OUT=$(BUILD)/route/$(1)_start.cells $(PNR) flow/eco_netlist.tcl > $(LOGS)/$(1)_start.log 2>&1 \
		|| (tail -20 $(LOGS)/$(1)_start.log; exit 1)

# Changed registers between the two syntheses, for the record, and the change list against the database
$(BUILD)/route/$(1).changes: $(BUILD)/route/$(1)_start.v $(4) $(5) scripts/eco_diff.py
	$(ECO_DIFF) $(5) $(4) $(ECO_LIBS) --prefix $(patsubst 6_%,%,$(1))_netlist --changes $(BUILD)/route/$(1)_netlist.changes \
		--report $(REPORT_DIR)/$(1)_netlist_diff.rpt > $(LOGS)/$(1)_diff.log 2>&1 || (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	$(ECO_DIFF) $(BUILD)/route/$(1)_start.v $(4) $(ECO_LIBS) --prefix $(patsubst 6_%,%,$(1)) --join $(ECO_JOIN_$(1)) --changes $$@.new \
		--report $(REPORT_DIR)/$(1)_diff.rpt >> $(LOGS)/$(1)_diff.log 2>&1 || (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	@mv $$@.new $$@

# The change on the routed database, with its repair and routing
$(STAMPS)/$(1): $(2) $(3) $(BUILD)/route/$(1).changes FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/eco_functional.tcl flow/fanout_tree.tcl $(2) $(3) $(BUILD)/route/$(1).changes \
		$(FLOW_COMMON) $(CORNER_INPUTS) $(EXTRACT_INPUTS) THREADS=$(THREADS)

$(BUILD)/route/$(1).odb: $(STAMPS)/$(1)
	IN_DB=$(2) OUT_DB=$$@ ECO_CHANGES=$(BUILD)/route/$(1).changes IN_CHAINS=$(3) OUT_CHAINS=$(BUILD)/route/$(1).chains \
		$(PNR) flow/eco_functional.tcl > $(LOGS)/$(1).log 2>&1 || (tail -30 $(LOGS)/$(1).log; exit 1)
	@cat $(BUILD)/route/$(1).rpt

$(BUILD)/route/$(1).chains: $(BUILD)/route/$(1).odb ;

# OpenROAD's antenna check fails on any violation, and its slew check on any driver that it lists
$$(eval $$(call checks_of,$(1),1))

# Cells added, removed, resized and moved by the whole step
$(BUILD)/route/$(1).cells: $(BUILD)/route/$(1).odb flow/eco_netlist.tcl
	IN_DB=$(BUILD)/route/$(1).odb NETLIST_OUT=$(BUILD)/route/$(1).v CELLS_OUT=$$@ $(PNR) flow/eco_netlist.tcl > $(LOGS)/$(1)_cells.log 2>&1 \
		|| (tail -20 $(LOGS)/$(1)_cells.log; exit 1)

$(REPORT_DIR)/$(1)_cells.rpt: $(BUILD)/route/$(1)_start.v $(BUILD)/route/$(1).cells $(BUILD)/route/$(1).antenna $(BUILD)/route/$(1).slew scripts/eco_count.py
	@if [ -s $(BUILD)/route/$(1).slew ]; then echo "$(1): drivers over the slew limit:"; cat $(BUILD)/route/$(1).slew; exit 1; fi
	$(PYTHON) scripts/eco_count.py $(BUILD)/route/$(1)_start.cells $(BUILD)/route/$(1).cells $(ECO_CELL_LIMIT) > $$@.new || (cat $$@.new; exit 1)
	@mv $$@.new $$@
	@cat $$@
endef

$(eval $(call eco_step,6_eco1,$(ECO_BASE)/route/5_eco2.odb,$(ECO_BASE)/scan/3_scan.chains,$(BUILD)/eco1/synth/synth.v,$(ECO_BASE)/synth/synth.v))
$(eval $(call eco_step,6_eco2,$(BUILD)/route/6_eco1.odb,$(BUILD)/route/6_eco1.chains,$(BUILD)/synth/synth.v,$(BUILD)/eco1/synth/synth.v))

# Fill, checks and GDS as the base's finish does; the scan flush reads the chains of the last step
$(eval $(call layout_step,finish/final,finish,$(BUILD)/route/6_eco2.odb,$(CORNER_INPUTS) $(EXTRACT_INPUTS)))

$(BUILD)/scan/3_scan.chains: $(BUILD)/route/6_eco2.chains
	@mkdir -p $(@D)
	cp $< $@

eco-layout: $(REPORT_DIR)/6_eco1_cells.rpt $(REPORT_DIR)/6_eco2_cells.rpt $(BUILD)/route/6_eco2.antenna $(BUILD)/route/6_eco2.slew \
		$(BUILD)/finish/final.odb $(BUILD)/finish/final.gds $(BUILD)/scan/3_scan.chains $(REPORT_DIR)/6_final_timing.rpt

endif
