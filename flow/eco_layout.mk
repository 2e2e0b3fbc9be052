# ECO REVISION LAYOUT
# Each ECO step changes the routed database of the step before it, starting from the base's routed database.
# Step 1 takes the netlist of the first patch, step 2 the netlist of all patches.
ECO_BASE ?= build/base
ECO_STEP1_PATCHES = $(firstword $(ECO_PATCHES))
ECO_CELL_LIMIT ?= 300

# The third revision (ECO 3) is one more step on the ECO revision's routed database, in its own folder: the same
# rules with ECO_BUILD=$(ECO3_BUILD) and ECO_REVISION=3 (eco3-finish below).
ECO_REVISION ?= 2
ECO_PREV ?= build/eco

# The revision's functional constraints release the base's tracker update reserve (constraints/eco_func.sdc)
ifneq ($(filter $(ECO_BUILD) $(ECO_BUILD)/% $(ECO3_BUILD) $(ECO3_BUILD)/%,$(BUILD)),)
SDC_FILE := constraints/eco_func.sdc
FUNC_SDC := $(SDC_FILE)
endif

# A revision's synthesis keeps the module border times of the synthesis whose layout the revision changes: the base's
# for the ECO revision and its step 1 netlist, the ECO revision's for the third revision (tools/synth.tcl).
borders_of = $(if $(filter $(ECO3_BUILD) $(ECO3_BUILD)/%,$(1)),$(ECO_PREV)/synth/borders.rpt,$(if $(filter $(ECO_BUILD) $(ECO_BUILD)/%,$(1)),$(ECO_BASE)/synth/borders.rpt))
export SYNTH_BORDERS := $(call borders_of,$(BUILD))
# The operators are built as that synthesis built them (report_choices, synthesize -like)
export SYNTH_LIKE := $(patsubst %/borders.rpt,%/choices.txt,$(SYNTH_BORDERS))
ifneq ($(SYNTH_BORDERS),)
$(STAMPS)/synth: $(SYNTH_BORDERS) $(SYNTH_LIKE)
endif
eco-synth: $(call borders_of,$(ECO_BUILD)) $(patsubst %/borders.rpt,%/choices.txt,$(call borders_of,$(ECO_BUILD)))

.PHONY: eco-finish eco-layout eco-netlists eco3-finish

# The third revision: the ECO revision's layout first, then its netlist and its one step
eco3-finish: eco-finish
	$(MAKE) eco-synth ECO_BUILD=$(ECO3_BUILD) ECO_PATCHES="$(ECO3_PATCHES)"
	$(MAKE) eco-layout BUILD=$(ECO3_BUILD) ECO_BUILD=$(ECO3_BUILD) ECO_REVISION=3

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
# ECO 3 changes the inputs of the next-job registers, behind the queue's 52-slot read multiplexer. eco_diff.py alone
# builds the multiplexer and every next-job register's input logic again (879 cells and 55 inverters on run 41's
# database), so step 3 splices its fill logic in front of the old nets of the queue head, the head match and the
# lane loads (eco/eco3/fill_splice.sv). eco/eco3/splice_roles.py finds those nets by their function in either
# polarity, and a head bit that no net carries by the gate that forms it from its parts. The head id's compare with
# the report stays on the old nets, so the stuck job's path does not run through it; the module drives every net of
# the compare's result that the roles file finds, and the roles file stops where another cell reads the compare's
# terms. Where no net carries the head match, only its matches with upd_open and with ~upd_open, the module compares
# the head id with the report itself, drives those two nets, and the compare's old gates go with the old cones. The id
# and base selects are placed as module instances of their own at their next-job registers.
# eco_diff.py then builds what the splice leaves different, joining gates. Its random vectors rarely meet a head id
# equal to the report's, so they cannot show the compare's nets right; the equivalence proof (equiv-final) does.
ECO_JOIN_6_eco3 = gates
ECO_SPLICE_6_eco3 = eco/eco3/fill_splice.sv
ECO_SPLICE_ROLES_6_eco3 = eco/eco3/splice_roles.py
ECO_SPLICE_TOP_6_eco3 = eco3_fill
ECO_SPLICE_UNIT_6_eco3 = u_dispatch
ECO_LIBS = $(SLOW_LIB) $(MACRO_LIBS)

# The change list of a step: what differs between the database's netlist and the synthesized netlist of the
# step's RTL. $(1) step, $(4) netlist of the step's RTL, $(5) netlist of the step before
define eco_changes_diff
$(BUILD)/route/$(1).changes: $(BUILD)/route/$(1)_start.v $(4) $(5) scripts/eco_diff.py
	$(ECO_DIFF) $(5) $(4) $(ECO_LIBS) --prefix $(patsubst 6_%,%,$(1))_netlist --changes $(BUILD)/route/$(1)_netlist.changes \
		--report $(REPORT_DIR)/$(1)_netlist_diff.rpt > $(LOGS)/$(1)_diff.log 2>&1 || (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	$(ECO_DIFF) $(BUILD)/route/$(1)_start.v $(4) $(ECO_LIBS) --prefix $(patsubst 6_%,%,$(1)) --join $(ECO_JOIN_$(1)) --changes $$@.new \
		--report $(REPORT_DIR)/$(1)_diff.rpt >> $(LOGS)/$(1)_diff.log 2>&1 || (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	@mv $$@.new $$@
endef

# A spliced step: the module ECO_SPLICE_$(1) goes into the database's netlist at the old nets that its roles file
# finds (scripts/eco_splice.py); eco_diff.py then compares the spliced netlist with the synthesized netlist of the
# step's RTL, and what it still finds different is built as in the other steps (scripts/eco_merge_changes.py).
define eco_changes_splice
$(BUILD)/route/$(1).changes: $(BUILD)/route/$(1)_start.v $(4) $(5) scripts/eco_diff.py scripts/eco_splice.py scripts/netlist_sim.py \
		scripts/eco_merge_changes.py tools/synth_module.sh $(ECO_SPLICE_$(1)) $(ECO_SPLICE_ROLES_$(1))
	$(ECO_DIFF) $(5) $(4) $(ECO_LIBS) --prefix $(patsubst 6_%,%,$(1))_netlist --changes $(BUILD)/route/$(1)_netlist.changes \
		--report $(REPORT_DIR)/$(1)_netlist_diff.rpt > $(LOGS)/$(1)_diff.log 2>&1 || (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	$(PYTHON) scripts/eco_splice.py $(BUILD)/route/$(1)_start.v $(ECO_SPLICE_$(1)) $(ECO_SPLICE_ROLES_$(1)) $(ECO_LIBS) \
		--top $(ECO_SPLICE_TOP_$(1)) --prefix $(patsubst 6_%,%,$(1))s --unit $(ECO_SPLICE_UNIT_$(1)) --synthesize '$(SYNTH_MODULE)' \
		--work $(BUILD)/route/$(1)_splice --netlist-out $(BUILD)/route/$(1)_spliced.v --changes $(BUILD)/route/$(1)_splice.changes \
		--roots $(BUILD)/route/$(1)_splice.roots --report $(REPORT_DIR)/$(1)_splice.rpt >> $(LOGS)/$(1)_diff.log 2>&1 \
		|| (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	$(ECO_DIFF) $(BUILD)/route/$(1)_spliced.v $(4) $(ECO_LIBS) --prefix $(patsubst 6_%,%,$(1)) --join $(ECO_JOIN_$(1)) \
		--changes $(BUILD)/route/$(1)_rest.changes --report $(REPORT_DIR)/$(1)_diff.rpt >> $(LOGS)/$(1)_diff.log 2>&1 \
		|| (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	$(PYTHON) scripts/eco_merge_changes.py $(BUILD)/route/$(1)_splice.changes $(BUILD)/route/$(1)_rest.changes \
		$(BUILD)/route/$(1)_splice.roots --out $$@.new >> $(LOGS)/$(1)_diff.log 2>&1 || (tail -20 $(LOGS)/$(1)_diff.log; exit 1)
	@mv $$@.new $$@
endef

# $(1) step, $(2) input database, $(3) its scan chains, $(4) netlist of the step's RTL, $(5) netlist of the step before
define eco_step
# Netlist and cell places of the input database
$(BUILD)/route/$(1)_start.v: $(2) flow/eco_netlist.tcl
	@mkdir -p $$(@D) $(LOGS) $(REPORT_DIR)
	IN_DB=$(2) NETLIST_OUT=$$@ CELLS_OUT=$(BUILD)/route/$(1)_start.cells $(PNR) flow/eco_netlist.tcl > $(LOGS)/$(1)_start.log 2>&1 \
		|| (tail -20 $(LOGS)/$(1)_start.log; exit 1)

# Changed registers between the two syntheses, for the record, and the change list against the database
$$(eval $$(call $(if $(ECO_SPLICE_$(1)),eco_changes_splice,eco_changes_diff),$(1),$(2),$(3),$(4),$(5)))

# The change on the routed database, with its repair and routing
$(STAMPS)/$(1): $(2) $(3) $(BUILD)/route/$(1).changes $(DRAWN_CUT_INPUTS) FORCE
	@$(PYTHON) scripts/stamp.py $$@ flow/eco_functional.tcl flow/fanout_tree.tcl $(2) $(3) $(BUILD)/route/$(1).changes \
		$(DRAWN_CUT_INPUTS) $(FLOW_COMMON) $(CORNER_INPUTS) $(EXTRACT_INPUTS) THREADS=$(THREADS)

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

ifeq ($(ECO_REVISION),3)
# Step 3 on the ECO revision's routed database, with its chains, from the ECO revision's netlist to the third's
$(eval $(call eco_step,6_eco3,$(ECO_PREV)/route/6_eco2.odb,$(ECO_PREV)/route/6_eco2.chains,$(BUILD)/synth/synth.v,$(ECO_PREV)/synth/synth.v))
ECO_STEPS := 6_eco3
else
$(eval $(call eco_step,6_eco1,$(ECO_BASE)/route/5_eco4.odb,$(ECO_BASE)/scan/3_scan.chains,$(BUILD)/eco1/synth/synth.v,$(ECO_BASE)/synth/synth.v))
$(eval $(call eco_step,6_eco2,$(BUILD)/route/6_eco1.odb,$(BUILD)/route/6_eco1.chains,$(BUILD)/synth/synth.v,$(BUILD)/eco1/synth/synth.v))
ECO_STEPS := 6_eco1 6_eco2
endif
ECO_LAST := $(lastword $(ECO_STEPS))

# Fill, checks and GDS as the base's finish does; the scan flush reads the chains of the last step
$(eval $(call layout_step,finish/final,finish,$(BUILD)/route/$(ECO_LAST).odb,$(CORNER_INPUTS) $(EXTRACT_INPUTS)))

$(BUILD)/scan/3_scan.chains: $(BUILD)/route/$(ECO_LAST).chains
	@mkdir -p $(@D)
	cp $< $@

eco-layout: $(ECO_STEPS:%=$(REPORT_DIR)/%_cells.rpt) $(BUILD)/route/$(ECO_LAST).antenna $(BUILD)/route/$(ECO_LAST).slew \
		$(BUILD)/finish/final.odb $(BUILD)/finish/final.gds $(BUILD)/scan/3_scan.chains $(REPORT_DIR)/6_final_timing.rpt

endif
