# HAND-OFF VIEWS
# make views BUILD=build/eco builds the same views of another revision from its final stage.
VIEWS := $(BUILD)/views
VIEW_CHECKS := $(VIEWS)/check
FINAL := $(BUILD)/finish/final
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).pins.rpt $(VIEWS)/$(DESIGN_TOP).v \
	$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_TOP).%.spef) \
	$(VIEW_MODES:%=$(VIEWS)/$(DESIGN_TOP).%.sdc) $(VIEWS)/$(DESIGN_TOP).top_exceptions.sdc
VIEW_REPORTS := $(VIEW_CORNERS:%=$(VIEW_CHECKS)/model_%.rpt) $(VIEW_MODES:%=$(VIEW_CHECKS)/sdc_%.rpt)
# eco_layout.mk, read after this file, sets FUNC_SDC of the ECO revision, so recipes name it at run time and
# prerequisites take every constraints file.
VIEW_CONSTRAINTS := $(wildcard constraints/*.sdc)
VIEW_CORNER_LIBS := $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(MACRO_LIBS)
# Transition that the top must keep at each clock pin, in ns at ss, tt and ff (Integration notes, Clocks). Each model
# gives it to the clock pins as their max_transition, and the model check holds them to it. The rules below that
# read it take this file as a prerequisite.
VIEW_CLOCK_TRANSITION := ss 0.20 tt 0.12 ff 0.09

# Layout, netlist with scan and extracted parasitics, as the final stage wrote them
$(VIEWS)/$(DESIGN_TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN_TOP).v: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).v $@

$(VIEWS)/$(DESIGN_TOP).%.spef: $(FINAL).odb
	@mkdir -p $(@D)
	cp $(FINAL).$*.spef $@

# Abstract and pin table
$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).pins.rpt &: $(FINAL).odb flow/views_abstract.tcl
	@mkdir -p $(@D) $(LOGS)
	IN_DB=$< LEF_FILE=$(VIEWS)/$(DESIGN_TOP).lef PINS_FILE=$(VIEWS)/$(DESIGN_TOP).pins.rpt \
		$(PNR) flow/views_abstract.tcl > $(LOGS)/views_abstract.log 2>&1 || (tail -20 $(LOGS)/views_abstract.log; exit 1)

# Constraints of each mode, expanded, and read back on the views' netlist and parasitics
VIEW_SDC_func = $(FUNC_SDC)
VIEW_SDC_shift = $(SHIFT_SDC)

define view_sdc
$(VIEWS)/$(DESIGN_TOP).$(1).sdc $(VIEW_CHECKS)/sdc_$(1).slack &: $(FINAL).odb $(VIEW_CONSTRAINTS) flow/views_sdc.tcl $(CORNER_INPUTS)
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	IN_DB=$(FINAL).odb SPEF_SS=$(FINAL).ss.spef SPEF_FF=$(FINAL).ff.spef MODE_SDC=$$(VIEW_SDC_$(1)) \
		OUT_SDC=$(VIEWS)/$(DESIGN_TOP).$(1).sdc SLACK_FILE=$(VIEW_CHECKS)/sdc_$(1).slack \
		$(PNR) flow/views_sdc.tcl > $(LOGS)/views_sdc_$(1).log 2>&1 || (tail -20 $(LOGS)/views_sdc_$(1).log; exit 1)
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_sdc,$(mode))))

$(VIEW_CHECKS)/sdc_%.rpt: $(VIEWS)/$(DESIGN_TOP).%.sdc $(VIEW_CHECKS)/sdc_%.slack $(VIEWS)/$(DESIGN_TOP).v \
		$(VIEWS)/$(DESIGN_TOP).ss.spef $(VIEWS)/$(DESIGN_TOP).ff.spef flow/views_sdc_check.tcl
	NETLIST_VIEW=$(VIEWS)/$(DESIGN_TOP).v SPEF_SS=$(VIEWS)/$(DESIGN_TOP).ss.spef SPEF_FF=$(VIEWS)/$(DESIGN_TOP).ff.spef \
		IN_SDC=$< SLACK_FILE=$(VIEW_CHECKS)/sdc_$*.slack REPORT_FILE=$@ \
		$(PNR) flow/views_sdc_check.tcl > $(LOGS)/views_sdc_check_$*.log 2>&1 || (tail -20 $(LOGS)/views_sdc_check_$*.log; exit 1)
	@cat $@

# Timing models
# write_timing_model leaves the derates out of clock-to-output and clock tree arcs; views_model.tcl times the flat
# block at each point of those tables and scripts/views_model_derates.py writes the arrivals with the derates.
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(FINAL).odb $(VIEW_CONSTRAINTS) flow/views_model.tcl flow/views_procs.tcl \
		scripts/views_model_derates.py $(VIEW_CORNER_LIBS) flow/views.mk
	@mkdir -p $(@D) $(VIEW_CHECKS) $(LOGS)
	CORNER=$* IN_DB=$< SPEF_FILE=$(FINAL).$*.spef FUNC_SDC=$(FUNC_SDC) PYTHON=$(PYTHON) \
		CLOCK_TRANSITION="$(VIEW_CLOCK_TRANSITION)" RAW_MODEL=$(VIEW_CHECKS)/model_$*_raw.lib \
		MEASURED=$(VIEW_CHECKS)/model_$*_derates.txt DERATE_REPORT=$(VIEW_CHECKS)/model_$*_derates.rpt MODEL_FILE=$@ \
		$(PNR) flow/views_model.tcl > $(LOGS)/views_model_$*.log 2>&1 || (tail -20 $(LOGS)/views_model_$*.log; exit 1)
	@cat $(VIEW_CHECKS)/model_$*_derates.rpt

# Path exceptions at the ports, for the top: each corner's bounds, then one file
$(VIEW_CHECKS)/exceptions_%.txt: $(FINAL).odb $(VIEW_CONSTRAINTS) flow/views_exceptions.tcl flow/views_procs.tcl $(VIEW_CORNER_LIBS)
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	CORNER=$* IN_DB=$< SPEF_FILE=$(FINAL).$*.spef FUNC_SDC=$(FUNC_SDC) FRAGMENT=$@ \
		$(PNR) flow/views_exceptions.tcl > $(LOGS)/views_exceptions_$*.log 2>&1 || (tail -20 $(LOGS)/views_exceptions_$*.log; exit 1)

$(VIEWS)/$(DESIGN_TOP).top_exceptions.sdc: $(VIEW_CORNERS:%=$(VIEW_CHECKS)/exceptions_%.txt) scripts/views_exceptions.py
	$(PYTHON) scripts/views_exceptions.py $@ $(FUNC_SDC) $(FINAL).odb \
		$(foreach corner,$(VIEW_CORNERS),$(corner)=$(VIEW_CHECKS)/exceptions_$(corner).txt)

# Ports and clock trees of the flat block at each corner, the constraints and top cell that read the model back in
# OpenSTA, and the comparison
$(VIEW_CHECKS)/model_%_flat.txt $(VIEW_CHECKS)/model_%_ports.sdc $(VIEW_CHECKS)/model_%_top.v: $(FINAL).odb $(VIEW_CONSTRAINTS) \
		flow/views_timing.tcl flow/views_procs.tcl $(VIEW_CORNER_LIBS)
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	VIEW=flat CORNER=$* IN_DB=$< SPEF_FILE=$(FINAL).$*.spef FUNC_SDC=$(FUNC_SDC) TABLE_FILE=$(VIEW_CHECKS)/model_$*_flat.txt \
		PORTS_SDC=$(VIEW_CHECKS)/model_$*_ports.sdc WRAPPER_FILE=$(VIEW_CHECKS)/model_$*_top.v \
		$(PNR) flow/views_timing.tcl > $(LOGS)/views_flat_$*.log 2>&1 || (tail -20 $(LOGS)/views_flat_$*.log; exit 1)

$(VIEW_CHECKS)/model_%.rpt: $(VIEWS)/$(DESIGN_TOP)_%.lib $(VIEW_CHECKS)/model_%_flat.txt $(VIEW_CHECKS)/model_%_ports.sdc \
		$(VIEW_CHECKS)/model_%_top.v $(VIEWS)/$(DESIGN_TOP).top_exceptions.sdc flow/views_timing.tcl flow/views_procs.tcl \
		flow/views.mk
	VIEW=model CORNER=$* CLOCK_TRANSITION="$(VIEW_CLOCK_TRANSITION)" MODEL_FILE=$< WRAPPER_FILE=$(VIEW_CHECKS)/model_$*_top.v \
		PORTS_SDC=$(VIEW_CHECKS)/model_$*_ports.sdc \
		EXCEPTIONS_FILE=$(VIEWS)/$(DESIGN_TOP).top_exceptions.sdc FLAT_TABLE=$(VIEW_CHECKS)/model_$*_flat.txt \
		TABLE_FILE=$(VIEW_CHECKS)/model_$*.txt COMPARE_FILE=$@ \
		$(STA) flow/views_timing.tcl > $(LOGS)/views_model_check_$*.log 2>&1 || (tail -30 $(LOGS)/views_model_check_$*.log; exit 1)
	@cat $@

# The model check seen to fail at ss: on the model as write_timing_model writes it, whose clock-to-output and clock
# tree arcs lack the derates, on the corrected model with a top exceptions file that sets no exception, on a copy
# of the corrected model in which clk_core has the 1.0 ns design limit as its max_transition and clk_ft has none
# (tests/cases/views/clock_pin_limits.py), and on a copy whose setup arc from rst_core_n to clk_cfg has no falling
# edge, so that it holds the reset synchronizer's recovery check and the rising edge at the core_ready synchronizer's
# D pin but not the falling edge there (tests/cases/views/drop_constraint.py). Each run must fail in its comparison,
# not in a tool error.
VIEW_BAD_CHECK = VIEW=model CORNER=ss CLOCK_TRANSITION="$(VIEW_CLOCK_TRANSITION)" WRAPPER_FILE=$(VIEW_CHECKS)/model_ss_top.v \
	PORTS_SDC=$(VIEW_CHECKS)/model_ss_ports.sdc FLAT_TABLE=$(VIEW_CHECKS)/model_ss_flat.txt

views-bad: $(VIEW_CHECKS)/model_ss.rpt tests/cases/views/clock_pin_limits.py tests/cases/views/drop_constraint.py
	rm -f $(VIEW_CHECKS)/bad_raw_model_ss.rpt $(VIEW_CHECKS)/bad_no_exceptions_ss.rpt $(VIEW_CHECKS)/bad_clock_pins_ss.rpt \
		$(VIEW_CHECKS)/bad_reset_edge_ss.rpt
	printf 'proc gibsons_chan_exceptions {instance corner clocks} {}\n' > $(VIEW_CHECKS)/bad_no_exceptions.sdc
	! $(VIEW_BAD_CHECK) MODEL_FILE=$(VIEW_CHECKS)/model_ss_raw.lib EXCEPTIONS_FILE=$(VIEWS)/$(DESIGN_TOP).top_exceptions.sdc \
		TABLE_FILE=$(VIEW_CHECKS)/bad_raw_model_ss.txt COMPARE_FILE=$(VIEW_CHECKS)/bad_raw_model_ss.rpt \
		$(STA) flow/views_timing.tcl > $(VIEW_CHECKS)/bad_raw_model_ss.log 2>&1
	grep '^FAIL' $(VIEW_CHECKS)/bad_raw_model_ss.rpt
	! $(VIEW_BAD_CHECK) MODEL_FILE=$(VIEWS)/$(DESIGN_TOP)_ss.lib EXCEPTIONS_FILE=$(VIEW_CHECKS)/bad_no_exceptions.sdc \
		TABLE_FILE=$(VIEW_CHECKS)/bad_no_exceptions_ss.txt COMPARE_FILE=$(VIEW_CHECKS)/bad_no_exceptions_ss.rpt \
		$(STA) flow/views_timing.tcl > $(VIEW_CHECKS)/bad_no_exceptions_ss.log 2>&1
	grep '^FAIL' $(VIEW_CHECKS)/bad_no_exceptions_ss.rpt
	$(PYTHON) tests/cases/views/clock_pin_limits.py $(VIEWS)/$(DESIGN_TOP)_ss.lib $(VIEW_CHECKS)/bad_clock_pins_ss.lib \
		clk_core=1.0 clk_ft=none
	! $(VIEW_BAD_CHECK) MODEL_FILE=$(VIEW_CHECKS)/bad_clock_pins_ss.lib EXCEPTIONS_FILE=$(VIEWS)/$(DESIGN_TOP).top_exceptions.sdc \
		TABLE_FILE=$(VIEW_CHECKS)/bad_clock_pins_ss.txt COMPARE_FILE=$(VIEW_CHECKS)/bad_clock_pins_ss.rpt \
		$(STA) flow/views_timing.tcl > $(VIEW_CHECKS)/bad_clock_pins_ss.log 2>&1
	grep -E '^clk_core +clk_core +max_transition .* DIFFERS$$' $(VIEW_CHECKS)/bad_clock_pins_ss.rpt
	grep -E '^clk_ft +clk_ft +max_transition .* DIFFERS$$' $(VIEW_CHECKS)/bad_clock_pins_ss.rpt
	grep -E '^clk_cfg +clk_cfg +max_transition .* equal$$' $(VIEW_CHECKS)/bad_clock_pins_ss.rpt
	grep '^FAIL: 2 ' $(VIEW_CHECKS)/bad_clock_pins_ss.rpt
	$(PYTHON) tests/cases/views/drop_constraint.py $(VIEWS)/$(DESIGN_TOP)_ss.lib $(VIEW_CHECKS)/bad_reset_edge_ss.lib \
		rst_core_n clk_cfg setup_rising fall_constraint
	! $(VIEW_BAD_CHECK) MODEL_FILE=$(VIEW_CHECKS)/bad_reset_edge_ss.lib EXCEPTIONS_FILE=$(VIEWS)/$(DESIGN_TOP).top_exceptions.sdc \
		TABLE_FILE=$(VIEW_CHECKS)/bad_reset_edge_ss.txt COMPARE_FILE=$(VIEW_CHECKS)/bad_reset_edge_ss.rpt \
		$(STA) flow/views_timing.tcl > $(VIEW_CHECKS)/bad_reset_edge_ss.log 2>&1
	grep -E '^rst_core_n +clk_cfg +setup +fall +rst_core_n +\S+ +no path +OUTSIDE$$' $(VIEW_CHECKS)/bad_reset_edge_ss.rpt
	grep -E '^rst_core_n +clk_cfg +setup +rise .* within$$' $(VIEW_CHECKS)/bad_reset_edge_ss.rpt
	grep '^FAIL: 1 ' $(VIEW_CHECKS)/bad_reset_edge_ss.rpt

# Manifest
# One line a file: the file, its corner or mode, and the command that made it
comma := ,
define newline


endef
VIEW_MAKERS = $(DESIGN_TOP).gds|layout|cp $(FINAL).gds$(newline) \
	$(DESIGN_TOP).lef|abstract|$(PNR) flow/views_abstract.tcl on $(FINAL).odb$(newline) \
	$(DESIGN_TOP).pins.rpt|pin table|$(PNR) flow/views_abstract.tcl on $(FINAL).odb$(newline) \
	$(DESIGN_TOP).v|netlist with scan|cp $(FINAL).v$(newline) \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP).$(corner).spef|$(corner)|cp $(FINAL).$(corner).spef$(newline)) \
	$(foreach corner,$(VIEW_CORNERS),$(DESIGN_TOP)_$(corner).lib|$(corner)$(comma) func|CORNER=$(corner) $(PNR) flow/views_model.tcl \
		on $(FINAL).odb$(comma) $(FINAL).$(corner).spef and $(FUNC_SDC)$(comma) with scripts/views_model_derates.py$(newline)) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN_TOP).$(mode).sdc|$(mode)|$(PNR) flow/views_sdc.tcl on $(FINAL).odb with $(VIEW_SDC_$(mode))$(newline)) \
	$(DESIGN_TOP).top_exceptions.sdc|func$(comma) $(VIEW_CORNERS)|$(PNR) flow/views_exceptions.tcl at each corner on $(FINAL).odb \
		with $(FUNC_SDC)$(comma) then $(PYTHON) scripts/views_exceptions.py$(newline) \
	$(foreach corner,$(VIEW_CORNERS),check/model_$(corner).rpt|$(corner)|VIEW=flat $(PNR) flow/views_timing.tcl$(comma) then VIEW=model $(STA) flow/views_timing.tcl$(newline)) \
	$(foreach mode,$(VIEW_MODES),check/sdc_$(mode).rpt|$(mode)|$(PNR) flow/views_sdc_check.tcl on $(DESIGN_TOP).v$(comma) ss and ff SPEF$(newline))

$(VIEWS)/MANIFEST.txt: $(VIEW_FILES) $(VIEW_REPORTS) scripts/views_manifest.py
	$(file >$(VIEW_CHECKS)/manifest.in,$(VIEW_MAKERS))
	$(PYTHON) scripts/views_manifest.py $(VIEWS) $(FINAL) "$$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- . || echo ', with uncommitted changes')" \
		< $(VIEW_CHECKS)/manifest.in > $@.new
	mv $@.new $@
	@cat $@

views: $(VIEWS)/MANIFEST.txt

# Tables and the model's top cell stay for inspection
.SECONDARY: $(VIEW_CORNERS:%=$(VIEW_CHECKS)/model_%_flat.txt) $(VIEW_CORNERS:%=$(VIEW_CHECKS)/model_%_top.v) \
	$(VIEW_CORNERS:%=$(VIEW_CHECKS)/model_%_ports.sdc) $(VIEW_CORNERS:%=$(VIEW_CHECKS)/exceptions_%.txt) \
	$(VIEW_MODES:%=$(VIEW_CHECKS)/sdc_%.slack)

.PHONY: views views-bad
