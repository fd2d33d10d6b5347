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

# PARTITION EDIT
# The functional patch is taken from release 1.0's routed netlist to the 1.1
# netlist, and the edit applies it to 1.0's routed database. Neither writes
# into release 1.0's build folder.
HANG_START    := $(BUILD)
HANG_ECO      := $(HANG_BUILD)/eco
HANG_EDIT     := $(HANG_BUILD)/7_1_edit.odb
HANG_EDIT_TCL := flow/pbl_stream_hang/eco_edit.tcl
PATCH_LIBS    := $(SLOW_LIB) $(MACRO_SLOW_LIBS)

define hang_logged
@mkdir -p $(HANG_BUILD)/logs
@echo "hang $(2): running, log in $(HANG_BUILD)/logs/$(2).log"
@start=$$(date +%s); $(1) > $(HANG_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(HANG_BUILD)/logs/$(2).log; exit 1; }; \
echo "hang $(2): $$(( $$(date +%s) - start )) s" | tee -a $(HANG_BUILD)/logs/times.txt
endef

.PHONY: hang-patch hang-edit hang-edit-equivalence
hang-patch: $(HANG_ECO)/edits.tcl

$(HANG_ECO)/patch.sum: $(HANG_NETLIST) $(HANG_START)/6_final.odb FORCE
	$(call content_sum,$(HANG_START)/6_final.v $(HANG_NETLIST) scripts/eco_patch.py $(PATCH_LIBS),$(DESIGN))

$(HANG_ECO)/edits.tcl: $(HANG_ECO)/patch.sum
	$(call hang_logged,python3 scripts/eco_patch.py --top $(DESIGN) --old $(HANG_START)/6_final.v --new $(HANG_NETLIST) \
	  $(foreach lib,$(PATCH_LIBS),--lib $(lib)) --edits $@ --summary $(HANG_ECO)/patch.txt,7_0_patch)

hang-edit: $(HANG_EDIT)
$(HANG_BUILD)/7_1_edit.v: $(HANG_EDIT)

$(HANG_BUILD)/7_1_edit.sum: $(HANG_ECO)/edits.tcl FORCE
	$(call content_sum,$(HANG_START)/6_final.def $(HANG_ECO)/edits.tcl $(HANG_EDIT_TCL) $(COMMON_TCL) $(FLOW)/corners.tcl $(FLOW)/scan.tcl,$(FAST_LIB) $(MACRO_FAST_LIBS) $(SCAN_CHAINS) $(FILL_CELLS))

$(HANG_EDIT): $(HANG_BUILD)/7_1_edit.sum
	$(call hang_logged,ECO_START_DB=$(HANG_START)/6_final.odb ECO_EDITS=$(HANG_ECO)/edits.tcl ECO_BUILD=$(HANG_BUILD) \
	  START_FLOW=$(FLOW) $(PNR) $(PNR_FLAGS) $(HANG_EDIT_TCL),7_1_edit)

# The edited netlist is proved equal to the 1.1 RTL, as the placed netlist of
# release 1.0 is, with the 1.1 synthesis stages as hints.
hang-edit-equivalence: $(HANG_EDIT)
	$(call hang_logged,EQUIV_DIR=$(HANG_BUILD)/equivalence_edit EQUIV_NETLIST=$(HANG_BUILD)/7_1_edit_equiv.v \
	  RTL_FILES="$(HANG_RTL_FILES)" SYNTH_STAGES=$(HANG_BUILD)/synth_stages $(EQUIV),8_equivalence_edit)

include flow/pbl_stream_hang/stream_hang.mk
include flow/pbl_top_hang/top_hang.mk
