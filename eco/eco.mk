# RELEASE 1.1 SOURCES
# Release 1.1 adds the detector's hang time as an ECO on release 1.0. The
# released rtl/ and tb/ stay as they are, and the changes stand as patches in
# eco/rtl and eco/tb, applied here to copies under HANG_SRC.
HANG_SRC       := build/hang_src
HANG_PATCHES   := $(sort $(wildcard eco/rtl/*.patch)) $(sort $(wildcard eco/tb/*.patch))
HANG_RTL_FILES := $(patsubst rtl/%,$(HANG_SRC)/rtl/%,$(RTL_FILES))
HANG_TB_FILES  := $(sort $(shell find tb -type f))

.PHONY: hang-sources
hang-sources: $(HANG_SRC)/sources.done

$(HANG_SRC)/sources.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(HANG_TB_FILES) $(HANG_PATCHES),)

$(HANG_SRC)/sources.done: $(HANG_SRC)/sources.sum
	rm -rf $(HANG_SRC)/rtl $(HANG_SRC)/tb
	cp -r rtl tb $(HANG_SRC)/
	@for patch in $(HANG_PATCHES); do \
	  patch -s -p1 -d $(HANG_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@

# PARTITION SYNTHESIS
# The patched RTL is synthesized with the released script and settings. The
# netlist is the ECO's functional target and sign-off's synthesis netlist.
HANG_BUILD   := build/pbl_stream_hang
HANG_NETLIST := $(HANG_BUILD)/1_synth.v

.PHONY: hang-synth
hang-synth: $(HANG_NETLIST)

$(HANG_BUILD)/1_synth.sum: $(HANG_SRC)/sources.done FORCE
	$(call content_sum,$(HANG_RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES))

$(HANG_NETLIST): $(HANG_BUILD)/1_synth.sum
	@mkdir -p $(HANG_BUILD)/logs
	@echo "hang 1_synth: running, log in $(HANG_BUILD)/logs/1_synth.log"
	@start=$$(date +%s); RTL_FILES="$(HANG_RTL_FILES)" NETLIST=$@ SYNTH_STAGES=$(HANG_BUILD)/synth_stages \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(HANG_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(HANG_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "hang 1_synth: $$(( $$(date +%s) - start )) s" | tee -a $(HANG_BUILD)/logs/times.txt
include flow/pbl_stream_hang/stream_hang.mk
include flow/pbl_top_hang/top_hang.mk
