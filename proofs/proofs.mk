# MUTANT PROOFS
# Each proof patches copies of RTL files under build/proofs. Without a WATCH
# flag it joins the original and the mutant in a miter on shared inputs, and
# ABC must show that no output of the named top ever differs. With one, the
# patch adds a flag to a single copy, which must never rise. Bad cases are
# patches that do change an output or raise the flag, and each must fail.
PROOF_DIR    := build/proofs
PROOF_NAMES  := fft_stage_clamp ctl_entry_ended blank_rx_end blank_start_step
PROOF_CASES  := fft_stage_clamp ctl_entry_ended blank_rx_end blank_start_step hang_off_detect hang_off_ctl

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

# RELEASE 1.1 WITH HANG 0
# These compare release 1.1's patched copies with rtl/. Inputs that 1.1 adds
# are held at 0, and outputs that it adds must stay 0. Each bad case patches a
# copy of a 1.1 file. The detector and the register block are proved apart
# because each decides in seconds. The partition model stays undecided (see
# above), and a proof on it would also have to exclude fully erased windows,
# whose reliability 1.1 changes whatever the hang.
HANG_PROOFS := hang_off_detect hang_off_ctl

# A change in h first shows after the 63 samples that arm a window, deeper
# than the engine reaches in 60 s, so the bad case drops the armed term.
hang_off_detect_TOP       := pbl_detect
hang_off_detect_FILES     := rtl/pbl_reg_fifo.sv rtl/pbl_detect.sv
hang_off_detect_NEW_FILES := build/hang_src/rtl/pbl_reg_fifo.sv build/hang_src/rtl/pbl_detect.sv

# Writes to DETECT carry 0 in bits 23:16, which holds hang at 0.
hang_off_ctl_TOP       := pbl_ctl
hang_off_ctl_FILES     := rtl/pbl_ctl.sv
hang_off_ctl_NEW_FILES := build/hang_src/rtl/pbl_ctl.sv proofs/ctl_hang_off.sv
hang_off_ctl_NEW_TOP   := ctl_hang_off

prove = PROOF_NEW_FILES='$($(3)_NEW_FILES)' PROOF_NEW_TOP=$($(3)_NEW_TOP) PROOF_WATCH=$($(3)_WATCH) PROOF_CUT='$($(3)_CUT)' PROOF_PDR_SECONDS=$(or $($(3)_PDR),60) proofs/prove.sh $(PROOF_DIR)/$(1) '$(2)' $($(3)_TOP) "$($(3)_PARAMS)" "$($(3)_MITER)" $($(3)_FILES)

.PHONY: proofs proofs-cases proofs-partition $(addprefix proof-,$(PROOF_NAMES) $(PARTITION_PROOFS) $(HANG_PROOFS)) \
  $(addprefix proof-case-,$(PROOF_CASES))

proofs: $(addprefix proof-,$(PROOF_NAMES) $(HANG_PROOFS))

# Not in CI, because neither is decided yet.
proofs-partition: $(addprefix proof-,$(PARTITION_PROOFS))

$(addprefix proof-,$(PROOF_NAMES) $(PARTITION_PROOFS)): proof-%:
	@$(call prove,$*,proofs/$*.patch,$*)

$(addprefix proof-,$(HANG_PROOFS)): proof-%: hang-sources
	@$(call prove,$*,,$*)

$(addprefix proof-case-,$(HANG_PROOFS)): hang-sources

proofs-cases: $(addprefix proof-case-,$(PROOF_CASES))

$(addprefix proof-case-,$(PROOF_CASES)): proof-case-%:
	@mkdir -p $(PROOF_DIR)
	@if $(call prove,$*_bad,tests/cases/proof_$*_bad.patch,$*) > $(PROOF_DIR)/$*_bad.log 2>&1; then \
	  echo "proof $* passed its bad case"; exit 1; fi
	@grep -q '^PROOF FAIL .*NOT EQUIVALENT\|^PROOF FAIL .*not equivalent' $(PROOF_DIR)/$*_bad.log \
	  || { cat $(PROOF_DIR)/$*_bad.log; exit 1; }
	@echo "proof $* fails its bad case, as it must"
