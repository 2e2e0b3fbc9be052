# EQUIVALENCE
# Each proof writes its reference from the RTL and takes the synthesis stages as hints.
EQUIV_DIR = $(BUILD)/equiv
EQUIV_WALL_S ?= 900
EQUIV = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" PYTHON="$(PYTHON)" EQUIV_WALL_S=$(EQUIV_WALL_S) bash tools/equiv.sh

# A later netlist has stitched chains, so scan_out leaves the reference and the netlist copy
EQUIV_NETLIST ?= $(BUILD)/finish/final.v
SCAN_OUTPUTS := scan_out

.PHONY: equiv equiv-final

equiv: $(NETLIST)
	$(EQUIV) $(EQUIV_DIR)/synth $(NETLIST) $(BUILD)/synth/stages

equiv-final: $(NETLIST)
	$(EQUIV) $(EQUIV_DIR)/stitched_$(notdir $(basename $(EQUIV_NETLIST))) $(EQUIV_NETLIST) $(BUILD)/synth/stages $(SCAN_OUTPUTS)
