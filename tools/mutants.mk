# MUTANT PROOFS
# Each proof takes a mutant that sign-off's mutant check left alive, as a patch in tests/cases/mutants/,
# and proves a port view of the mutated module equal to the same view of the module as written.
# The view counts a data output only where its valid is high (tests/cases/mutants/*_view.sv).
MUTANT_PROOF = GATESYN="$(GATESYN)" EQCHECK="$(EQCHECK)" EQUIV_WALL_S=$(EQUIV_WALL_S) bash tools/mutant_equiv.sh
MUTANT_DIR = $(BUILD)/mutants
FFT_FILES := rtl/chan_sram_256x32.sv rtl/chan_sram_512x32.sv rtl/chan_fft_cos_table.sv rtl/chan_fft_twiddle.sv \
	rtl/chan_fft_cmul.sv rtl/chan_fft_rotator.sv rtl/chan_clk_gate.sv rtl/chan_fft_butterfly_reg.sv \
	rtl/chan_fft_butterfly_ram.sv rtl/chan_fft_input.sv rtl/chan_fft.sv
LANE_FILES := rtl/chan_clk_gate.sv rtl/chan_lane_weight.sv rtl/chan_lane_ifft.sv rtl/chan_lane.sv

.PHONY: mutant-proofs mutant-proofs-open mutant-proofs-eco3

# The proof is seen to fail once, on a port-1 read enable that is inverted
mutant-proofs: $(MACRO_LIBS)
	$(MUTANT_PROOF) $(MUTANT_DIR)/sram_read_pending tests/cases/mutants/sram_read_pending.patch \
		sram_read_view clk rst_n rtl/chan_sram_256x32.sv tests/cases/mutants/sram_read_view.sv
	@if $(MUTANT_PROOF) $(MUTANT_DIR)/sram_read_inverted tests/cases/mutants/sram_read_inverted.patch \
		sram_read_view clk rst_n rtl/chan_sram_256x32.sv tests/cases/mutants/sram_read_view.sv \
		> $(MUTANT_DIR)/sram_read_inverted.log 2>&1; then \
		echo "MUTANT PROOF FAIL: the proof passed on an inverted read enable"; exit 1; \
	else \
		grep "^MUTANT PROOF FAIL" $(MUTANT_DIR)/sram_read_inverted.log | sed -e 's/^/expected: /'; \
	fi

# Proofs that end with no answer; each stands in Verification, Mutants, as an open survivor
mutant-proofs-open: $(MACRO_LIBS)
	-$(MUTANT_PROOF) $(MUTANT_DIR)/fft_spec_load tests/cases/mutants/fft_spec_load.patch \
		fft_output_view clk rst_n $(FFT_FILES) tests/cases/mutants/fft_output_view.sv
	-$(MUTANT_PROOF) $(MUTANT_DIR)/lane_next_en tests/cases/mutants/lane_next_en.patch \
		lane_read_view clk rst_n $(LANE_FILES) tests/cases/mutants/lane_read_view.sv

# THIRD REVISION
# chan_dispatch.sv:341 of the third revision, the fill's write of next_parity disabled, is not equivalent at the
# module's ports: a job of parity 1 that fills a lane before the first flush starts with the power-up next_parity.
# The target passes only while the proof ends with a difference at a lane's job parity (bit 4 of each 25-bit field of
# lane_job_seen), so the counterexample stays reproducible. make dispatch-unit kills the mutant in simulation.
MUTANT_ECO3 = $(MUTANT_DIR)/eco3

mutant-proofs-eco3: $(MACRO_LIBS)
	$(MAKE) eco3-src ECO3_BUILD=$(MUTANT_ECO3)
	@if $(MUTANT_PROOF) $(MUTANT_DIR)/eco3_next_parity_fill tests/cases/mutants/eco3_next_parity_fill.patch \
		dispatch_start_view clk rst_n $(MUTANT_ECO3)/src/rtl/chan_dispatch.sv tests/cases/mutants/dispatch_start_view.sv \
		> $(MUTANT_DIR)/eco3_next_parity_fill.log 2>&1; then \
		cat $(MUTANT_DIR)/eco3_next_parity_fill.log; \
		echo "MUTANT PROOF FAIL: the proof of eco3_next_parity_fill passed, where it found a difference in run 35's revision"; exit 1; \
	fi; \
	cat $(MUTANT_DIR)/eco3_next_parity_fill.log; \
	grep -q "^proof against the mutant RTL: equal" $(MUTANT_DIR)/eco3_next_parity_fill.log && \
	grep -q "^MUTANT PROOF FAIL: the netlist of eco3_next_parity_fill differs from the golden RTL" $(MUTANT_DIR)/eco3_next_parity_fill.log && \
	grep -qE "Found difference for PO: lane_job_seen\[(4|29|54|79|104|129)\]" $(MUTANT_DIR)/eco3_next_parity_fill.log || \
		{ echo "MUTANT PROOF FAIL: the proof of eco3_next_parity_fill ended without a difference at a lane's job parity"; exit 1; }
