# HAND-OFF VIEWS
# make views BUILD=build/eco builds the same views of another revision from its final stage.
VIEWS := $(BUILD)/views
VIEW_CHECKS := $(VIEWS)/check
FINAL := $(BUILD)/finish/final
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
VIEW_FILES := $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP).pins.rpt $(VIEWS)/$(DESIGN_TOP).v \
	$(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_TOP)_%.lib) $(VIEW_CORNERS:%=$(VIEWS)/$(DESIGN_TOP).%.spef) \
	$(VIEW_MODES:%=$(VIEWS)/$(DESIGN_TOP).%.sdc)
VIEW_REPORTS := $(VIEW_CORNERS:%=$(VIEW_CHECKS)/model_%.rpt) $(VIEW_MODES:%=$(VIEW_CHECKS)/sdc_%.rpt)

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
$(VIEWS)/$(DESIGN_TOP).$(1).sdc $(VIEW_CHECKS)/sdc_$(1).slack &: $(FINAL).odb $(VIEW_SDC_$(1)) $(FUNC_SDC) flow/views_sdc.tcl $(CORNER_INPUTS)
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	IN_DB=$(FINAL).odb SPEF_SS=$(FINAL).ss.spef SPEF_FF=$(FINAL).ff.spef MODE_SDC=$(VIEW_SDC_$(1)) \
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
# The functional SDC without its driving cells, which would count into every arc of the model
$(VIEW_CHECKS)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -q '^[[:space:]]*set_driving_cell' $< || (echo "$< has no set_driving_cell to leave out"; exit 1)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@
	! grep -n '^[^#]*set_driving_cell' $@

$(VIEWS)/$(DESIGN_TOP)_%.lib: $(FINAL).odb $(VIEW_CHECKS)/func_model.sdc flow/views_model.tcl $(SLOW_LIB) $(FAST_LIB) $(TYPICAL_LIB) $(MACRO_LIBS)
	@mkdir -p $(@D) $(LOGS)
	CORNER=$* IN_DB=$< SPEF_FILE=$(FINAL).$*.spef MODEL_SDC=$(VIEW_CHECKS)/func_model.sdc MODEL_FILE=$@ \
		$(PNR) flow/views_model.tcl > $(LOGS)/views_model_$*.log 2>&1 || (tail -20 $(LOGS)/views_model_$*.log; exit 1)

# Arcs of the flat block at each corner, and the top cell that reads the model back in OpenSTA
$(VIEW_CHECKS)/model_%_flat.txt $(VIEW_CHECKS)/model_%_top.v: $(FINAL).odb flow/views_timing.tcl
	@mkdir -p $(VIEW_CHECKS) $(LOGS)
	VIEW=flat CORNER=$* IN_DB=$< SPEF_FILE=$(FINAL).$*.spef TABLE_FILE=$(VIEW_CHECKS)/model_$*_flat.txt \
		WRAPPER_FILE=$(VIEW_CHECKS)/model_$*_top.v \
		$(PNR) flow/views_timing.tcl > $(LOGS)/views_flat_$*.log 2>&1 || (tail -20 $(LOGS)/views_flat_$*.log; exit 1)

$(VIEW_CHECKS)/model_%.rpt: $(VIEWS)/$(DESIGN_TOP)_%.lib $(VIEW_CHECKS)/model_%_flat.txt $(VIEW_CHECKS)/model_%_top.v flow/views_timing.tcl
	VIEW=model CORNER=$* MODEL_FILE=$< WRAPPER_FILE=$(VIEW_CHECKS)/model_$*_top.v FLAT_TABLE=$(VIEW_CHECKS)/model_$*_flat.txt \
		TABLE_FILE=$(VIEW_CHECKS)/model_$*.txt COMPARE_FILE=$@ \
		$(STA) flow/views_timing.tcl > $(LOGS)/views_model_check_$*.log 2>&1 || (tail -30 $(LOGS)/views_model_check_$*.log; exit 1)
	@cat $@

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
		on $(FINAL).odb$(comma) $(FINAL).$(corner).spef and check/func_model.sdc$(newline)) \
	$(foreach mode,$(VIEW_MODES),$(DESIGN_TOP).$(mode).sdc|$(mode)|$(PNR) flow/views_sdc.tcl on $(FINAL).odb with $(VIEW_SDC_$(mode))$(newline)) \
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
	$(VIEW_MODES:%=$(VIEW_CHECKS)/sdc_%.slack)

.PHONY: views
