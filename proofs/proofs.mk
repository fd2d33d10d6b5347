# MUTANT PROOFS
# Each proof patches copies of RTL files under build/proofs. Without a WATCH
# flag it joins the original and the mutant in a miter on shared inputs, and
# ABC must show that no output of the named top ever differs. With one, the
# patch adds a flag to a single copy, which must never rise. Bad cases are
# patches that do change an output or raise the flag, and each must fail.
PROOF_DIR    := build/proofs
PROOF_NAMES  := fft_stage_clamp ctl_entry_ended blank_rx_end blank_start_step
PROOF_CASES  := fft_stage_clamp ctl_entry_ended blank_rx_end blank_start_step

# Stage 5 of the engine halves a sum of two samples, which cannot leave the
# sample range, so its top output never saturates.
fft_stage_clamp_TOP    := pbl_fft_stage
fft_stage_clamp_FILES  := rtl/pbl_fft_stage.sv
fft_stage_clamp_PARAMS := -G FFT_WIDTH=12 -G DELAY=2 -G SCALE=1 -G ROTATE=0

# entry_ended is read only for a valid entry, and every push clears it. The
# copy takes any value in reset.
ctl_entry_ended_TOP   := pbl_ctl
ctl_entry_ended_FILES := rtl/pbl_ctl.sv
ctl_entry_ended_MITER := proofs/ctl_entry_ended_miter.sv

# rx_end in the blanker's clock enable, which other terms already hold.
blank_rx_end_TOP   := pbl_blank
blank_rx_end_FILES := rtl/pbl_reg_fifo.sv rtl/pbl_blank.sv

# A start step from the detector always finds present clear, so present_base
# does not need step_start. The patch flags a start step that finds present set.
blank_start_step_TOP   := detect_blank
blank_start_step_FILES := rtl/pbl_reg_fifo.sv rtl/pbl_detect.sv rtl/pbl_blank.sv proofs/detect_blank.sv
blank_start_step_WATCH := u_blank.start_check

# PARTITION MODEL
# The SRAM macros are cut, so their read data is free, and the clock gates are
# latch models, so each gated domain takes the edges its enable lets through.
# Both proofs on this model stay undecided after 600 s of PDR.
PARTITION_PROOFS := recon_equalize_busy recon_credits
STREAM_MODEL     := proofs/sram_boxes.sv proofs/clock_gate_model.sv \
  $(shell python3 -c "import json; print(' '.join(json.load(open('designs/pbl_stream.json'))['files']))")
STREAM_CUT       := RM_IHPSG13_*

# The equalizer's busy term in the reconstruction clock enable. The patch flags
# a cycle where it alone holds the enable, the only case where the mutant's
# enable differs.
recon_equalize_busy_TOP   := pbl_stream
recon_equalize_busy_FILES := $(STREAM_MODEL)
recon_equalize_busy_CUT   := $(STREAM_CUT)
recon_equalize_busy_WATCH := equalize_check
recon_equalize_busy_PDR   := 600

# The drain's credits term in the same enable, flagged in the same way.
recon_credits_TOP   := pbl_stream
recon_credits_FILES := $(STREAM_MODEL)
recon_credits_CUT   := $(STREAM_CUT)
recon_credits_WATCH := credits_check
recon_credits_PDR   := 600

prove = PROOF_WATCH=$($(3)_WATCH) PROOF_CUT='$($(3)_CUT)' PROOF_PDR_SECONDS=$(or $($(3)_PDR),60) proofs/prove.sh $(PROOF_DIR)/$(1) $(2) $($(3)_TOP) "$($(3)_PARAMS)" "$($(3)_MITER)" $($(3)_FILES)

.PHONY: proofs proofs-cases proofs-partition $(addprefix proof-,$(PROOF_NAMES) $(PARTITION_PROOFS)) \
  $(addprefix proof-case-,$(PROOF_CASES))

proofs: $(addprefix proof-,$(PROOF_NAMES))

# Not in CI, because neither is decided yet.
proofs-partition: $(addprefix proof-,$(PARTITION_PROOFS))

$(addprefix proof-,$(PROOF_NAMES) $(PARTITION_PROOFS)): proof-%:
	@$(call prove,$*,proofs/$*.patch,$*)

proofs-cases: $(addprefix proof-case-,$(PROOF_CASES))

$(addprefix proof-case-,$(PROOF_CASES)): proof-case-%:
	@if $(call prove,$*_bad,tests/cases/proof_$*_bad.patch,$*) > $(PROOF_DIR)/$*_bad.log 2>&1; then \
	  echo "proof $* passed its bad case"; exit 1; fi
	@grep -q '^PROOF FAIL .*NOT EQUIVALENT\|^PROOF FAIL .*not equivalent' $(PROOF_DIR)/$*_bad.log \
	  || { cat $(PROOF_DIR)/$*_bad.log; exit 1; }
	@echo "proof $* fails its bad case, as it must"
