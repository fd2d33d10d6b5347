# RELEASE 1.4 CASES
# The unit testbench of the detector's hang write with its bad cases, and the
# proofs of mutant survivors that no port can show, with theirs.
REL14_SRC ?= build/src_14

# HANG WRITE
# The unit testbench of the detector and register block on release 1.4's
# sources. Each bad case makes a write of DETECT act late in a copy of the
# sources, and the testbench must reject it.
HANG_CASE_DIR    := build/hang_cases
HANG_CASES       := late_sample late_cycle
hang_late_SAYS   := has h 1, expected 0 with hang 0 from sample

.PHONY: rel14-unit-hang rel14-hang-cases $(addprefix rel14-hang-case-,$(HANG_CASES))
rel14-unit-hang: rel14-sources
	$(MAKE) --no-print-directory -C $(REL14_SRC)/tb/unit/hang run BUILD=$(abspath $(REL14_SRC)/unit_hang)

rel14-hang-cases: $(addprefix rel14-hang-case-,$(HANG_CASES))

$(addprefix rel14-hang-case-,$(HANG_CASES)): rel14-hang-case-%: rel14-sources
	@rm -rf $(HANG_CASE_DIR)/$* && mkdir -p $(HANG_CASE_DIR)/$*
	@cp -r $(REL14_SRC)/rtl $(REL14_SRC)/tb $(HANG_CASE_DIR)/$*/
	@patch -s -p1 -d $(HANG_CASE_DIR)/$* < tests/cases/hang_$*_bad.patch
	@if $(MAKE) --no-print-directory -C $(HANG_CASE_DIR)/$*/tb/unit/hang run \
	  BUILD=$(abspath $(HANG_CASE_DIR)/$*/unit) > $(HANG_CASE_DIR)/$*.log 2>&1; then \
	  echo "hang case $* passed the unit testbench"; exit 1; fi
	@grep -q '$(hang_late_SAYS)' $(HANG_CASE_DIR)/$*.log \
	  || { echo "hang case $* fails without the expected message"; tail -5 $(HANG_CASE_DIR)/$*.log; exit 1; }
	@echo "hang case $* fails with '$(hang_late_SAYS)', as it must"

# SURVIVOR PROOFS
# A read enable held high in the channel memory wrapper changes only the
# words that a write leaves on the macro's output. The miter compares the
# read data where the equalizer takes it, with a model of the kit's macro.
channel_read_enable_TOP    := pbl_sram_1p_64x64
channel_read_enable_FILES  := rtl/pbl_sram_1p_64x64.sv
channel_read_enable_MITER  := proofs/channel_read_miter.sv
channel_read_enable_PARAMS := -v proofs/sram_1p_model.sv

# The equalizer's valid pipeline without its reset. Every reset lasts at
# least eight edges of the reconstruction clock, which the reset holds open,
# and the engine's output is low throughout, so the pipeline is empty when
# the reset ends.
equalize_valid_reset_TOP   := pbl_recon_equalize
equalize_valid_reset_FILES := $(addprefix $(REL14_SRC)/rtl/,pbl_recon_slice.sv pbl_recon_equalize.sv)
equalize_valid_reset_MITER := proofs/equalize_valid_reset_miter.sv

REL14_PROOFS := channel_read_enable equalize_valid_reset

.PHONY: rel14-proofs rel14-proofs-cases $(addprefix proof-,$(REL14_PROOFS)) $(addprefix proof-case-,$(REL14_PROOFS))
rel14-proofs: $(addprefix proof-,$(REL14_PROOFS)) proof-drain_credits

$(addprefix proof-,$(REL14_PROOFS)): proof-%: rel14-sources
	@$(call prove,$*,proofs/$*.patch,$*)

rel14-proofs-cases: $(addprefix proof-case-,$(REL14_PROOFS)) proof-case-drain_credits

$(addprefix proof-case-,$(REL14_PROOFS)): proof-case-%: rel14-sources
	@mkdir -p $(PROOF_DIR)
	@if $(call prove,$*_bad,tests/cases/proof_$*_bad.patch,$*) > $(PROOF_DIR)/$*_bad.log 2>&1; then \
	  echo "proof $* passed its bad case"; exit 1; fi
	@grep -q '^PROOF FAIL .*not equivalent' $(PROOF_DIR)/$*_bad.log \
	  || { cat $(PROOF_DIR)/$*_bad.log; exit 1; }
	@echo "proof $* fails its bad case, as it must"

# RECONSTRUCTION AND ENGINE
# The equalizer's busy term, flagged where it alone holds the reconstruction
# enable, on the reconstruction unit and engine with their clock gates and
# every input of the front end free (proofs/recon_engine.sv). Still undecided
# after 600 s of PDR, so it stays out of rel14-proofs.
recon_engine_equalize_TOP   := recon_engine
recon_engine_equalize_FILES := proofs/clock_gate_model.sv $(addprefix $(REL14_SRC)/rtl/,pbl_clk_gate.sv \
  pbl_fft_twiddle.sv pbl_fft_rotator.sv pbl_fft_stage.sv pbl_fft.sv pbl_recon_slice.sv pbl_recon_refill.sv \
  pbl_recon_equalize.sv pbl_recon_sched.sv pbl_recon_drain.sv pbl_recon.sv) proofs/recon_engine.sv
recon_engine_equalize_WATCH := equalize_check
recon_engine_equalize_PDR   := 600

.PHONY: rel14-proofs-engine proof-recon_engine_equalize
rel14-proofs-engine: proof-recon_engine_equalize

proof-recon_engine_equalize: rel14-sources
	@$(call prove,recon_engine_equalize,proofs/recon_engine_terms.patch,recon_engine_equalize)

# DRAIN CREDITS
# The credits term of the drain's busy, by induction on the drain alone. Its
# window records are pushed as the scheduler pushes them and its final writes
# come as the equalizer makes them (proofs/drain_credits.sv). ABC's PDR does
# not decide this model, so the invariants that make the flag's absence
# inductive are stated in proofs/drain_credits_induction.sv and checked with
# the SMT solver: the base case from reset and the step, both over
# DRAIN_INDUCTION_DEPTH cycles.
DRAIN_INDUCTION_DEPTH := 6

drain_induction = rm -rf $(PROOF_DIR)/$(1) && mkdir -p $(PROOF_DIR)/$(1)/rtl && cp rtl/pbl_recon_drain.sv $(PROOF_DIR)/$(1)/rtl/ && \
  { patch -s -p0 -d $(PROOF_DIR)/$(1) < $(2) || { echo "PROOF FAIL $(1): $(2) no longer applies"; exit 1; }; } && \
  yosys -ql $(PROOF_DIR)/$(1)/model.log -p "read_slang --top drain_credits_induction rtl/pbl_recon_slice.sv \
    $(PROOF_DIR)/$(1)/rtl/pbl_recon_drain.sv proofs/drain_credits.sv proofs/drain_credits_induction.sv; \
    prep -top drain_credits_induction; async2sync; write_smt2 -wires $(PROOF_DIR)/$(1)/model.smt2" && \
  { yosys-smtbmc -s yices -t $(DRAIN_INDUCTION_DEPTH) $(PROOF_DIR)/$(1)/model.smt2 > $(PROOF_DIR)/$(1)/base.log 2>&1 \
    || { echo "PROOF FAIL $(1): an assertion fails from reset, see $(PROOF_DIR)/$(1)/base.log"; exit 1; }; } && \
  { yosys-smtbmc -s yices -i -t $(DRAIN_INDUCTION_DEPTH) $(PROOF_DIR)/$(1)/model.smt2 > $(PROOF_DIR)/$(1)/step.log 2>&1 \
    || { echo "PROOF FAIL $(1): not inductive in $(DRAIN_INDUCTION_DEPTH) steps, see $(PROOF_DIR)/$(1)/step.log"; exit 1; }; } && \
  echo "PROOF PASS $(1): credits_check never rises, by induction over $(DRAIN_INDUCTION_DEPTH) cycles"

.PHONY: proof-drain_credits proof-case-drain_credits
proof-drain_credits:
	@$(call drain_induction,drain_credits,proofs/drain_credits.patch)

proof-case-drain_credits:
	@mkdir -p $(PROOF_DIR)
	@if ( $(call drain_induction,drain_credits_bad,tests/cases/proof_drain_credits_bad.patch) ) > $(PROOF_DIR)/drain_credits_bad.log 2>&1; then \
	  echo "proof drain_credits passed its bad case"; exit 1; fi
	@grep -q '^PROOF FAIL drain_credits_bad: ' $(PROOF_DIR)/drain_credits_bad.log || { cat $(PROOF_DIR)/drain_credits_bad.log; exit 1; }
	@echo "proof drain_credits fails its bad case, as it must: $$(cut -d: -f2 $(PROOF_DIR)/drain_credits_bad.log)"

# CLOCK GATE CASES
# The clock gate check on release 1.4's RTL with the survivors that change
# only a gate enable. The check must fail on read_pending held high and on
# the inverted term of the reconstruction's busy, and pass on the two terms
# that never hold the enable alone in the workload.
REL14_RTL_FILES      ?= $(patsubst $(REL13_SRC)/%,$(REL14_SRC)/%,$(REL13_RTL_FILES))
REL14_GATE_DIR       := build/checks_14/clock_gates
REL14_GATE_CAUGHT    := read_pending recon_busy
REL14_GATE_UNCHANGED := recon_credits equalize_busy

rel14_gate_copy = rm -rf $(REL14_GATE_DIR)/$(1) && mkdir -p $(REL14_GATE_DIR)/$(1) && cp -r $(REL14_SRC)/rtl $(REL14_GATE_DIR)/$(1)/ && \
  { patch -s -p0 -d $(REL14_GATE_DIR)/$(1) < tests/cases/clock_gate_$(1)_bad.patch \
    || { echo "tests/cases/clock_gate_$(1)_bad.patch does not apply to release 1.4"; exit 1; }; }
rel14_gate_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-gates \
  CHECK_DIR=build/checks_14 CHECK_TB=$(REL14_SRC)/tb CHECK_PERIOD_NS=$(REL13_PERIOD_NS) CLOCK_GATE_ARGS=+hang=$(CHECK_HANG_TIME) \
  CLOCK_GATE_RTL="$(patsubst $(REL14_SRC)/%,$(REL14_GATE_DIR)/$(1)/%,$(REL14_RTL_FILES))" \
  CLOCK_GATE_LOG=$(REL14_GATE_DIR)/$(1)/workload.log > $(REL14_GATE_DIR)/$(1).log 2>&1

.PHONY: rel14-clock-gate-cases $(addprefix rel14-clock-gate-case-,$(REL14_GATE_CAUGHT) $(REL14_GATE_UNCHANGED))
rel14-clock-gate-cases: $(addprefix rel14-clock-gate-case-,$(REL14_GATE_CAUGHT) $(REL14_GATE_UNCHANGED))

$(addprefix rel14-clock-gate-case-,$(REL14_GATE_CAUGHT)): rel14-clock-gate-case-%: rel14-sources
	@$(call rel14_gate_copy,$*)
	@if $(call rel14_gate_case,$*); then echo "clock gate check passed its bad case $* on release 1.4"; exit 1; fi
	@grep -q '^CLOCK GATE FAIL: u_stream0 $(clock_gate_$*_FAULT)' $(REL14_GATE_DIR)/$*/workload.log \
	  || { echo "clock gate check fails on $* without the expected fault"; tail -8 $(REL14_GATE_DIR)/$*.log; exit 1; }
	@echo "clock gate check fails on $* with u_stream0 $(clock_gate_$*_FAULT), as it must"

$(addprefix rel14-clock-gate-case-,$(REL14_GATE_UNCHANGED)): rel14-clock-gate-case-%: rel14-sources
	@$(call rel14_gate_copy,$*)
	@$(call rel14_gate_case,$*) || { echo "clock gate check now fails on $* on release 1.4"; tail -8 $(REL14_GATE_DIR)/$*.log; exit 1; }
	@echo "clock gate check passes on $*, whose enable is unchanged in the workload"
