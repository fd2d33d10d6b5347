# RELEASE 1.4 LAYOUTS
# Release 1.4 is a change on metal alone to release 1.3's routed databases.
# The rules run inside release 1.3's make (REL13_MAKE), so that BUILD and
# TOP_BUILD are 1.3's folders, which they only read. Every stage writes into
# 1.4's folders.
REL14_BUILD       ?= build/pbl_stream_14
REL14_TOP_BUILD   ?= build/pbl_top_14
REL14_STREAM_FLOW := flow/pbl_stream_14
REL14_TOP_FLOW    := flow/pbl_top_14
METAL_ECO_TCL     := $(FLOW_COMMON)/stage.tcl $(FLOW_COMMON)/metal_eco.tcl
REVISION_OLD      := 0x0103
REVISION_NEW      := 0x0104

define rel14_step
@mkdir -p $(3)/logs
@echo "1.4 $(2): running, log in $(3)/logs/$(2).log"
@start=$$(date +%s); $(1) > $(3)/logs/$(2).log 2>&1 || { tail -20 $(3)/logs/$(2).log; exit 1; }; \
echo "1.4 $(2): $$(( $$(date +%s) - start )) s" | tee -a $(3)/logs/times.txt
endef

.PHONY: eco14-stream-synth eco14-stream-eco eco14-stream-views eco14-stream-layout eco14-lef-pins \
  eco14-top-synth eco14-top-eco eco14-top-layout

# PARTITION SYNTHESIS
# The 1.4 RTL with 1.3's script and settings, as the reference of equivalence.
eco14-stream-synth: $(REL14_BUILD)/1_synth.v
$(REL14_BUILD)/1_synth.sum: FORCE
	$(call content_sum,$(REL14_RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES) $(CORE_PERIOD_NS) $(MAX_DATA_TRANSITION_NS) $(MAX_CLOCK_TRANSITION_NS))
$(REL14_BUILD)/1_synth.v: $(REL14_BUILD)/1_synth.sum
	$(call rel14_step,RTL_FILES="$(REL14_RTL_FILES)" NETLIST=$@ SYNTH_STAGES=$(REL14_BUILD)/synth_stages \
	  $(SYNTH) $(SYNTH_SCRIPT),1_synth,$(REL14_BUILD))

# Synthesis of the whole partition moves the gates of every module when one
# module changes, and the engine's multipliers from 1.4's synthesis then
# resist the equivalence proof against 1.3's gates (17 product bits of
# u_fft.u_rotator_2 undecided). The reference therefore takes the engine's
# modules, whose RTL 1.4 does not change, from 1.3's synthesis, and the rest
# from 1.4's.
REL14_REFERENCE_MODULES := pbl_fft*
REL14_REFERENCE_RTL     := $(filter %/pbl_fft.sv %/pbl_fft_rotator.sv %/pbl_fft_stage.sv %/pbl_fft_twiddle.sv,$(REL14_RTL_FILES))

$(REL14_BUILD)/1_reference.v: $(REL14_BUILD)/1_synth.v $(BUILD)/1_synth.v scripts/splice_modules.py
	@for file in $(REL14_REFERENCE_RTL); do cmp -s $$file $(REL13_SRC)/rtl/$$(basename $$file) \
	  || { echo "$$file differs from release 1.3's"; exit 1; }; done
	python3 scripts/splice_modules.py --base $(REL14_BUILD)/1_synth.v --source $(BUILD)/1_synth.v \
	  $(addprefix --module ,$(REL14_REFERENCE_MODULES)) --output $@

# PARTITION EDIT AND ROUTE
REL14_STREAM_ENV := BUILD_DIR=$(REL14_BUILD) STREAM_FLOW=$(FLOW)

eco14-stream-eco: $(REL14_BUILD)/6_final.odb
$(REL14_BUILD)/7_1_edit.sum: $(BUILD)/6_final.odb FORCE
	$(call content_sum,$(BUILD)/6_final.def $(REL14_STREAM_FLOW)/eco_edit.tcl $(METAL_ECO_TCL),)
$(REL14_BUILD)/7_1_edit.odb: $(REL14_BUILD)/7_1_edit.sum
	$(call rel14_step,$(REL14_STREAM_ENV) ECO_START_DB=$(BUILD)/6_final.odb \
	  $(PNR) $(PNR_FLAGS) $(REL14_STREAM_FLOW)/eco_edit.tcl,7_1_edit,$(REL14_BUILD))

$(REL14_BUILD)/7_2_route.sum: $(REL14_BUILD)/7_1_edit.odb FORCE
	$(call content_sum,$(REL14_BUILD)/7_1_edit.def $(REL14_BUILD)/eco/changed_nets.txt $(FLOW_COMMON)/metal_eco_route.tcl $(COMMON_TCL),$(SIGNAL_LAYERS) $(ROUTING_LAYER_ADJUSTMENTS))
$(REL14_BUILD)/7_2_route.odb: $(REL14_BUILD)/7_2_route.sum
	$(call rel14_step,$(REL14_STREAM_ENV) $(PNR) $(PNR_ROUTE_FLAGS) $(FLOW_COMMON)/metal_eco_route.tcl,7_2_route,$(REL14_BUILD))

$(REL14_BUILD)/6_final.sum: $(REL14_BUILD)/7_2_route.odb FORCE
	$(call content_sum,$(REL14_BUILD)/7_2_route.def $(REL14_STREAM_FLOW)/finish.tcl $(ROUTE_TCL),$(FILL_CELLS) $(RCX_RULES))
$(REL14_BUILD)/6_final.odb: $(REL14_BUILD)/6_final.sum
	$(call rel14_step,$(REL14_STREAM_ENV) $(PNR) $(PNR_FLAGS) $(REL14_STREAM_FLOW)/finish.tcl,6_final,$(REL14_BUILD))
$(REL14_BUILD)/6_final.def $(REL14_BUILD)/6_final.v $(REL14_BUILD)/6_final.spef: $(REL14_BUILD)/6_final.odb

# PARTITION GDS AND VIEWS
# Each timing view comes from a session with its corner alone.
$(REL14_BUILD)/6_final.gds: $(REL14_BUILD)/6_final.odb $(FLOW)/gds.py
	$(call rel14_step,$(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(REL14_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd "cell_gds_files=$(CELL_GDS)" -rd layer_map=$(LAYER_MAP),6_gds,$(REL14_BUILD))

$(REL14_BUILD)/$(DESIGN).lef: $(REL14_BUILD)/6_final.odb $(FLOW)/abstract.tcl $(COMMON_TCL)
	$(call rel14_step,$(REL14_STREAM_ENV) $(PNR) $(PNR_FLAGS) $(FLOW)/abstract.tcl,6_abstract,$(REL14_BUILD))

REL14_VIEW_LIBS := $(foreach c,$(VIEW_CORNERS),$(REL14_BUILD)/$(DESIGN)_$(c).lib)
eco14-stream-views: $(REL14_VIEW_LIBS)
$(REL14_BUILD)/$(DESIGN)_%.lib: $(REL14_BUILD)/6_final.odb $(FLOW)/views.tcl $(FLOW)/corners.tcl $(COMMON_TCL)
	$(call rel14_step,$(REL14_STREAM_ENV) VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) $(FLOW)/views.tcl,6_view_$*,$(REL14_BUILD))

# The partition's pins must keep 1.3's shapes, so that the top's wires still
# meet them.
eco14-lef-pins: $(REL14_BUILD)/$(DESIGN).lef
	python3 scripts/lef_pins.py $(BUILD)/$(DESIGN).lef $(REL14_BUILD)/$(DESIGN).lef

# The case moves one pin and swaps the order of two.
.PHONY: lef-pins-case
lef-pins-case:
	@mkdir -p build/ci
	@if python3 scripts/lef_pins.py tests/cases/lef_pins_start.lef tests/cases/lef_pins_bad.lef > build/ci/lef_pins_bad.log 2>&1; then \
	  echo "pin comparison passed its bad case"; exit 1; fi
	@grep -q '^FAIL pin cfg_wdata\[9\] differs' build/ci/lef_pins_bad.log && grep -q '^FAIL the pins stand in another order' build/ci/lef_pins_bad.log \
	  || { cat build/ci/lef_pins_bad.log; exit 1; }
	@echo "pin comparison fails its bad case on a moved pin and the order, as it must"

eco14-stream-layout: $(REL14_BUILD)/6_final.gds $(REL14_BUILD)/$(DESIGN).lef $(REL14_VIEW_LIBS) eco14-lef-pins

# TOP
# The top makes its own change on 1.3's database and is timed on 1.4's
# partition views.
REL14_TOP_ENV = $(TOP_ENV) TOP_FLOW=$(TOP_FLOW) BUILD_DIR=$(REL14_TOP_BUILD) NETLIST=$(REL14_TOP_BUILD)/1_synth.v \
  MACRO_LEFS=$(REL14_BUILD)/$(DESIGN).lef MACRO_SLOW_LIBS=$(REL14_BUILD)/$(DESIGN)_slow.lib \
  MACRO_FAST_LIBS=$(REL14_BUILD)/$(DESIGN)_fast.lib
REL14_TOP_RTL = $(filter-out %/pbl_stream.sv,$(REL14_RTL_FILES))

eco14-top-synth: $(REL14_TOP_BUILD)/1_synth.v
$(REL14_TOP_BUILD)/1_synth.sum: $(REL14_BUILD)/$(DESIGN)_slow.lib FORCE
	$(call content_sum,$(REL14_TOP_RTL) $(TOP_SDC) $(REL14_BUILD)/$(DESIGN)_slow.lib $(SYNTH_SCRIPT),$(SYNTH) $(SLOW_LIB) $(DONT_USE_CELLS) $(TOP_KEEP_MODULES) $(CORE_PERIOD_NS) $(MAX_DATA_TRANSITION_NS) $(MAX_CLOCK_TRANSITION_NS))
$(REL14_TOP_BUILD)/1_synth.v: $(REL14_TOP_BUILD)/1_synth.sum
	$(call rel14_step,$(REL14_TOP_ENV) RTL_FILES="$(REL14_TOP_RTL)" SYNTH_STAGES=$(REL14_TOP_BUILD)/synth_stages \
	  SDC_FILE=$(TOP_SDC) $(SYNTH) $(SYNTH_SCRIPT),1_synth,$(REL14_TOP_BUILD))

eco14-top-eco: $(REL14_TOP_BUILD)/6_final.odb
$(REL14_TOP_BUILD)/7_1_edit.sum: $(TOP_BUILD)/6_final.odb FORCE
	$(call content_sum,$(TOP_BUILD)/6_final.def $(REL14_TOP_FLOW)/eco_edit.tcl $(METAL_ECO_TCL),$(REVISION_OLD) $(REVISION_NEW))
$(REL14_TOP_BUILD)/7_1_edit.odb: $(REL14_TOP_BUILD)/7_1_edit.sum
	$(call rel14_step,$(REL14_TOP_ENV) ECO_START_DB=$(TOP_BUILD)/6_final.odb REVISION_OLD=$(REVISION_OLD) REVISION_NEW=$(REVISION_NEW) \
	  $(PNR) $(PNR_FLAGS) $(REL14_TOP_FLOW)/eco_edit.tcl,7_1_edit,$(REL14_TOP_BUILD))

$(REL14_TOP_BUILD)/7_2_route.sum: $(REL14_TOP_BUILD)/7_1_edit.odb FORCE
	$(call content_sum,$(REL14_TOP_BUILD)/7_1_edit.def $(REL14_TOP_BUILD)/eco/changed_nets.txt $(FLOW_COMMON)/metal_eco_route.tcl $(TOP_STAGE_TCL),$(TOP_SIGNAL_LAYERS) $(TOP_LAYER_ADJUSTMENTS))
$(REL14_TOP_BUILD)/7_2_route.odb: $(REL14_TOP_BUILD)/7_2_route.sum
	$(call rel14_step,$(REL14_TOP_ENV) $(PNR) $(PNR_ROUTE_FLAGS) $(FLOW_COMMON)/metal_eco_route.tcl,7_2_route,$(REL14_TOP_BUILD))

$(REL14_TOP_BUILD)/6_final.sum: $(REL14_TOP_BUILD)/7_2_route.odb $(REL14_VIEW_LIBS) FORCE
	$(call content_sum,$(REL14_TOP_BUILD)/7_2_route.def $(REL14_VIEW_LIBS) $(REL14_TOP_FLOW)/finish.tcl $(TOP_STAGE_TCL),$(FILL_CELLS) $(RCX_RULES))
$(REL14_TOP_BUILD)/6_final.odb: $(REL14_TOP_BUILD)/6_final.sum
	$(call rel14_step,$(REL14_TOP_ENV) $(PNR) $(PNR_FLAGS) $(REL14_TOP_FLOW)/finish.tcl,6_final,$(REL14_TOP_BUILD))
$(REL14_TOP_BUILD)/6_final.def $(REL14_TOP_BUILD)/6_final.v: $(REL14_TOP_BUILD)/6_final.odb

# The top's GDS takes 1.4's partition GDS.
$(REL14_TOP_BUILD)/6_gds.sum: $(REL14_TOP_BUILD)/6_final.odb $(REL14_BUILD)/6_final.gds FORCE
	$(call content_sum,$(REL14_TOP_BUILD)/6_final.def $(REL14_BUILD)/6_final.gds $(REL14_BUILD)/$(DESIGN).lef $(TOP_FLOW)/gds.py,$(LAYER_MAP))
$(REL14_TOP_BUILD)/6_final.gds: $(REL14_TOP_BUILD)/6_gds.sum
	$(call rel14_step,$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(REL14_TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(REL14_BUILD)/$(DESIGN).lef" -rd cell_gds_files=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd block_gds_files=$(REL14_BUILD)/6_final.gds -rd layer_map=$(LAYER_MAP),6_gds,$(REL14_TOP_BUILD))

eco14-top-layout: $(REL14_TOP_BUILD)/6_final.gds

# TOP VIEWS
# The top's abstract and timing views for the hand-off, each corner in a
# session of its own.
$(REL14_TOP_BUILD)/pbl_top_%.lib: $(REL14_TOP_BUILD)/6_final.odb $(TOP_FLOW)/views.tcl $(TOP_STAGE_TCL)
	$(call rel14_step,$(REL14_TOP_ENV) VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) $(TOP_FLOW)/views.tcl,6_view_$*,$(REL14_TOP_BUILD))
$(REL14_TOP_BUILD)/pbl_top.lef: $(REL14_TOP_BUILD)/pbl_top_slow.lib

# RECORD OF THE CHANGE
# Slack of the paths through the changed nets, one corner a session, and a
# picture of each level's changed wires.
ECO_IMAGE_RESOLUTION     := 0.2
ECO_TOP_IMAGE_RESOLUTION := 0.08

.PHONY: eco14-paths eco14-images
eco14_stream_paths = $(call rel14_step,$(REL14_STREAM_ENV) ECO_CORNER=$(1) ECO_SPEF=$(REL14_BUILD)/6_final.spef \
  ECO_NETS=$(REL14_BUILD)/eco/changed_nets.txt ECO_FLOP=$$(awk '/sdfrbpq/ {print $$1}' $(REL14_BUILD)/eco/spares_used.txt) \
  ECO_REPORT=$(REL14_BUILD)/reports/eco_paths_$(1).txt $(PNR) $(PNR_FLAGS) $(FLOW_COMMON)/eco_paths.tcl,eco_paths_$(1),$(REL14_BUILD))
eco14_top_paths = $(call rel14_step,$(REL14_TOP_ENV) ECO_CORNER=$(1) ECO_SPEF=$(REL14_TOP_BUILD)/6_final_$(1).spef \
  ECO_NETS=$(REL14_TOP_BUILD)/eco/changed_nets.txt ECO_REPORT=$(REL14_TOP_BUILD)/reports/eco_paths_$(1).txt \
  $(PNR) $(PNR_FLAGS) $(FLOW_COMMON)/eco_paths.tcl,eco_paths_$(1),$(REL14_TOP_BUILD))

eco14-paths: $(REL14_BUILD)/6_final.odb $(REL14_TOP_BUILD)/6_final.odb
	$(call eco14_stream_paths,slow)
	$(call eco14_stream_paths,fast)
	$(call eco14_top_paths,slow)
	$(call eco14_top_paths,fast)
	@cat $(REL14_BUILD)/reports/eco_paths_slow.txt $(REL14_BUILD)/reports/eco_paths_fast.txt \
	  $(REL14_TOP_BUILD)/reports/eco_paths_slow.txt $(REL14_TOP_BUILD)/reports/eco_paths_fast.txt

eco14-images: $(REL14_BUILD)/6_final.odb $(REL14_TOP_BUILD)/6_final.odb
	$(call rel14_step,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(REL14_BUILD)/6_final.def ECO_NETS=$(REL14_BUILD)/eco/changed_nets.txt \
	  IMAGE_RESOLUTION=$(ECO_IMAGE_RESOLUTION) IMAGE_FILE=$(REL14_BUILD)/reports/eco_nets.png \
	  $(IMAGE) $(IMAGE_FLAGS) $(FLOW_COMMON)/eco_image.tcl,eco_image,$(REL14_BUILD))
	$(call rel14_step,QT_QPA_PLATFORM=offscreen MACRO_LEFS=$(REL14_BUILD)/$(DESIGN).lef IMAGE_DEF=$(REL14_TOP_BUILD)/6_final.def \
	  ECO_NETS=$(REL14_TOP_BUILD)/eco/changed_nets.txt IMAGE_RESOLUTION=$(ECO_TOP_IMAGE_RESOLUTION) \
	  IMAGE_FILE=$(REL14_TOP_BUILD)/reports/eco_nets.png $(IMAGE) $(IMAGE_FLAGS) $(FLOW_COMMON)/eco_image.tcl,eco_image,$(REL14_TOP_BUILD))

# ENTRY POINTS
.PHONY: rel14-layout rel14-top-layout rel14-flow
rel14-layout: rel13-layout rel14-sources
	$(REL13_MAKE) eco14-stream-synth $(REL14_BUILD)/1_reference.v eco14-stream-layout

rel14-top-layout: rel14-layout rel13-top-layout
	$(REL13_MAKE) eco14-top-synth eco14-top-layout

rel14-flow: rel14-top-layout

.PHONY: handoff-1.4 handoff-readback-1.4
handoff-1.4: rel14-flow
	$(REL13_MAKE) handoff HANDOFF_RELEASE=1.4

handoff-readback-1.4: handoff-1.4
	$(REL13_MAKE) handoff-readback HANDOFF_RELEASE=1.4

.PHONY: rel14-record
rel14-record: rel14-flow
	$(REL13_MAKE) eco14-paths eco14-images

# CHECKS ON 1.4'S LAYOUTS
# The top's lane capture, TopMetal2 spacing and revision on 1.4's final top.
# The revision check must fail on 1.3's value. Every chain keeps 1.3's length.
.PHONY: eco14-lane-capture eco14-tm2-spacing eco14-check-revision eco14-check-revision-case eco14-chain-lengths
eco14-lane-capture: $(REL14_TOP_BUILD)/6_final.odb scripts/lane_capture_report.tcl
	mkdir -p $(REL14_TOP_BUILD)/reports
	status=0; \
	LANE_SPEF=$(REL14_TOP_BUILD)/6_final_slow.spef SIGNOFF_MODE=func LANE_DESIGN=$< LANE_SDC=$(TOP_SDC) \
	  LANE_CORNER=slow LANE_LIBS="$(SLOW_LIB) $(REL14_BUILD)/$(DESIGN)_slow.lib" LANE_REPORT=$(REL14_TOP_BUILD)/reports/lane_capture_slow.rpt \
	  $(PNR) $(PNR_FLAGS) scripts/lane_capture_report.tcl || status=1; \
	LANE_SPEF=$(REL14_TOP_BUILD)/6_final_fast.spef SIGNOFF_MODE=func LANE_DESIGN=$< LANE_SDC=$(TOP_SDC) \
	  LANE_CORNER=fast LANE_LIBS="$(TOP_FAST_LIB) $(REL14_BUILD)/$(DESIGN)_fast.lib" LANE_REPORT=$(REL14_TOP_BUILD)/reports/lane_capture_fast.rpt \
	  $(PNR) $(PNR_FLAGS) scripts/lane_capture_report.tcl || status=1; \
	exit $$status

eco14-tm2-spacing: $(REL14_TOP_BUILD)/6_final.odb
	python3 scripts/check_tm2_spacing.py $(REL14_TOP_BUILD)/6_final.def

eco14-check-revision: $(REL14_TOP_BUILD)/6_final.odb
	python3 scripts/check_revision.py --netlist $(REL14_TOP_BUILD)/6_final.v --def $(REL14_TOP_BUILD)/6_final.def \
	  --liberty $(SLOW_LIB) --liberty $(REL14_BUILD)/$(DESIGN)_slow.lib --expect $(REVISION_NEW)

eco14-check-revision-case: $(REL14_TOP_BUILD)/6_final.odb
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/check_revision.py --netlist $(REL14_TOP_BUILD)/6_final.v --def $(REL14_TOP_BUILD)/6_final.def \
	  --liberty $(SLOW_LIB) --liberty $(REL14_BUILD)/$(DESIGN)_slow.lib --expect $(REVISION_OLD) > $(CHECK_DIR)/revision_old.log 2>&1; then \
	  echo "revision check passed 1.4's top against $(REVISION_OLD)"; exit 1; fi
	@grep -q '^FAIL the bits give $(REVISION_NEW), not $(REVISION_OLD)' $(CHECK_DIR)/revision_old.log \
	  || { tail -3 $(CHECK_DIR)/revision_old.log; exit 1; }
	@echo "revision check fails 1.4's top against $(REVISION_OLD), as it must"

eco14-chain-lengths: $(REL14_BUILD)/$(DESIGN).lef
	@mkdir -p $(SCAN_DIR)/start
	@$(call scan_chains,$(BUILD)/6_final.def,$(CHECK_STREAM_LEFS),4,$(SCAN_DIR)/start/pbl_stream.chains,) \
	  > $(SCAN_DIR)/start/pbl_stream_chains.log 2>&1 || { tail -8 $(SCAN_DIR)/start/pbl_stream_chains.log; exit 1; }
	@$(call scan_chains,$(TOP_BUILD)/6_final.def,$(CHECK_STREAM_LEFS) $(BUILD)/$(DESIGN).lef,22,$(SCAN_DIR)/start/pbl_top.chains,$(SCAN_DIR)/start/pbl_stream.chains) \
	  > $(SCAN_DIR)/start/pbl_top_chains.log 2>&1 || { tail -8 $(SCAN_DIR)/start/pbl_top_chains.log; exit 1; }
	@for level in pbl_stream pbl_top; do \
	  cmp -s $(SCAN_DIR)/start/$$level.chains $(SCAN_DIR)/$$level.chains \
	    || { echo "CHAIN LENGTHS FAIL: $$level's chains differ from release 1.3's"; diff $(SCAN_DIR)/start/$$level.chains $(SCAN_DIR)/$$level.chains | head; exit 1; }; done
	@echo "CHAIN LENGTHS PASS: $$(grep -c '^chain' $(SCAN_DIR)/pbl_stream.chains) partition and $$(grep -c '^chain' $(SCAN_DIR)/pbl_top.chains) top chains as in release 1.3"

# SIGN-OFF
.PHONY: signoff-stream-14 signoff-top-14 signoff-checks-1.4
signoff-stream-14: rel14-layout
	$(call signoff_run,pbl_stream_14)

signoff-top-14: rel14-top-layout
	$(call signoff_run,pbl_top_14)

signoff-checks-1.4: rel14-sources
	$(REL13_MAKE) -k checks clock-slew eco14-lane-capture eco14-tm2-spacing eco14-check-revision eco14-check-revision-case \
	  spare-cells eco14-lef-pins eco14-chain-lengths \
	  CHECK_STREAM_OUT=$(SIGNOFF_OUT)/pbl_stream_14 CHECK_TOP_OUT=$(SIGNOFF_OUT)/pbl_top_14 \
	  CHECK_DIR=build/checks_14 CHECK_TB=$(REL14_SRC)/tb CHECK_PERIOD_NS=$(REL14_PERIOD_NS) \
	  CHECK_TOP_LEFS="$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(REL14_BUILD)/$(DESIGN).lef" \
	  CHECK_PARTITION_LIB=$(REL14_BUILD)/$(DESIGN)_slow.lib CHECK_PARTITION_FAST_LIB=$(REL14_BUILD)/$(DESIGN)_fast.lib \
	  SPARE_STREAM_LAYOUT=$(REL14_BUILD)/6_final.odb SPARE_TOP_LAYOUT=$(REL14_TOP_BUILD)/6_final.odb \
	  CLOCK_GATE_RTL="$(REL14_RTL_FILES)" FOUR_STATE_RTL="$(REL14_RTL_FILES)" CLOCK_GATE_ARGS=+hang=$(CHECK_HANG_TIME)
