# HAND-OFF
# Everything that chip integration takes from both levels, in one folder that
# is built and never committed. make handoff-1.5-140 and make handoff-1.5-160
# build release 1.5's files of each grade from the make of that grade, whose
# build folders are the main ones. make handoff builds release 1.0's files,
# and make handoff-1.2 and make handoff-1.3 those of the layouts that the flow
# still builds anew, at their period and with their transition limits. The
# views of the ECO releases 1.1 and 1.4 are built at their own commits.
HANDOFF_RELEASE ?= 1.0
ifeq ($(HANDOFF_RELEASE),1.5-140)
HANDOFF        := build/handoff_1.5_140
HANDOFF_LOGS   := build/handoff_1.5_140_logs
HANDOFF_STREAM := $(BUILD)
HANDOFF_TOP    := $(TOP_BUILD)
HANDOFF_LANES  := top-lane-capture
else ifeq ($(HANDOFF_RELEASE),1.5-160)
HANDOFF        := build/handoff_1.5_160
HANDOFF_LOGS   := build/handoff_1.5_160_logs
HANDOFF_STREAM := $(BUILD)
HANDOFF_TOP    := $(TOP_BUILD)
HANDOFF_LANES  := top-lane-capture
export CORE_PERIOD_NS := $(REL13_PERIOD_NS)
export MAX_DATA_TRANSITION_NS := 1.0
export MAX_CLOCK_TRANSITION_NS := 0.5
else ifeq ($(HANDOFF_RELEASE),1.3)
HANDOFF        := build/handoff_1.3
HANDOFF_LOGS   := build/handoff_1.3_logs
HANDOFF_STREAM := $(REL13_BUILD)
HANDOFF_TOP    := $(REL13_TOP_BUILD)
HANDOFF_LANES  := rel13-lane-capture
export CORE_PERIOD_NS := $(REL13_PERIOD_NS)
export MAX_DATA_TRANSITION_NS := 1.0
export MAX_CLOCK_TRANSITION_NS := 0.5
else ifeq ($(HANDOFF_RELEASE),1.2)
HANDOFF        := build/handoff_1.2
HANDOFF_LOGS   := build/handoff_1.2_logs
HANDOFF_STREAM := $(GRADE_BUILD)
HANDOFF_TOP    := $(GRADE_TOP_BUILD)
HANDOFF_LANES  := grade-lane-capture
export CORE_PERIOD_NS := $(GRADE_PERIOD_NS)
else ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF        := build/handoff_1.0
HANDOFF_LOGS   := build/handoff_1.0_logs
HANDOFF_STREAM := $(BUILD)
HANDOFF_TOP    := $(TOP_BUILD)
HANDOFF_LANES  := top-lane-capture
else
$(error HANDOFF_RELEASE is 1.5-160, 1.5-140, 1.3, 1.2 or 1.0, not $(HANDOFF_RELEASE))
endif
HANDOFF_STREAM_LEF := $(HANDOFF_STREAM)/pbl_stream.lef
HANDOFF_LEVELS := pbl_stream pbl_top
HANDOFF_MODES  := func shift
STA            := sta
STA_FLAGS      := -no_init -no_splash -exit -threads 1

# Power is weighed in the functional mode at the typical corner, so only func
# has a typical view.
HANDOFF_CORNERS_func  := slow typ fast
HANDOFF_CORNERS_shift := slow fast
HANDOFF_SPEF_CORNERS  := slow typ fast

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
  $(foreach corner,$(HANDOFF_CORNERS_$(mode)),$(level)_$(mode)_$(corner))))
HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level).gds $(HANDOFF)/$(level).lef $(HANDOFF)/$(level).v \
  $(foreach corner,$(HANDOFF_SPEF_CORNERS),$(HANDOFF)/$(level)_$(corner).spef)) \
  $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(view).lib $(HANDOFF)/$(view).sdc) \
  $(HANDOFF)/lane_capture_slow.rpt $(HANDOFF)/lane_capture_fast.rpt

# CORNER LIBRARIES
HANDOFF_CELL_LIB_slow   := $(SLOW_LIB)
HANDOFF_CELL_LIB_typ    := $(TYP_LIB)
HANDOFF_CELL_LIB_fast   := $(FAST_LIB)
HANDOFF_MACRO_LIBS_slow := $(MACRO_SLOW_LIBS)
HANDOFF_MACRO_LIBS_typ  := $(MACRO_TYP_LIBS)
HANDOFF_MACRO_LIBS_fast := $(MACRO_FAST_LIBS)

define handoff_step
@mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
@echo "$(1): running, log in $(HANDOFF_LOGS)/$(1).log"
@$(2) > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -20 $(HANDOFF_LOGS)/$(1).log; exit 1; }
endef

.PHONY: handoff handoff-sdc-case clean-handoff
handoff: $(HANDOFF_FILES)

# LAYOUTS
# The top's GDS already holds its partitions.
$(HANDOFF)/pbl_stream.gds: $(HANDOFF_STREAM)/6_final.gds
$(HANDOFF)/pbl_top.gds: $(HANDOFF_TOP)/6_final.gds
$(HANDOFF)/pbl_stream.lef: $(HANDOFF_STREAM_LEF)
$(HANDOFF)/pbl_top.lef: $(HANDOFF_TOP)/pbl_top.lef
$(HANDOFF)/pbl_stream.gds $(HANDOFF)/pbl_top.gds $(HANDOFF)/pbl_stream.lef $(HANDOFF)/pbl_top.lef:
	@mkdir -p $(@D)
	cp $< $@

# NETLISTS
# Both netlists are written without fill cells by the final stage.
$(HANDOFF)/pbl_stream.v: $(HANDOFF_STREAM)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_STREAM)/6_final.v $@

$(HANDOFF)/pbl_top.v: $(HANDOFF_TOP)/6_final.odb
	@mkdir -p $(@D)
	cp $(HANDOFF_TOP)/6_final.v $@

# PARASITICS
# Both levels are extracted from their final DEF by OpenROAD, the extractor
# that sign-off runs, because the router's own extraction times the top's worst
# setup path tens of ps away from sign-off. The slow and fast corners take the
# capacitance 12% up and down, the spread of the top's flow.
RCX                 := openroad
RCX_FLAGS           := -exit -no_init -no_splash -threads 4
HANDOFF_C_UNIT_slow := 1.12
HANDOFF_C_UNIT_fast := 0.88

$(HANDOFF)/pbl_stream_typ.spef: $(HANDOFF_STREAM)/6_final.odb flow/handoff/extract.tcl $(TOP_FLOW)/corners.tcl
	$(call handoff_step,pbl_stream_extraction,EXTRACT_DEF=$(HANDOFF_STREAM)/6_final.def EXTRACT_SPEF=$@ \
	  $(RCX) $(RCX_FLAGS) flow/handoff/extract.tcl)

$(HANDOFF)/pbl_top_typ.spef: $(HANDOFF_TOP)/6_final.odb $(HANDOFF_STREAM_LEF) flow/handoff/extract.tcl $(TOP_FLOW)/corners.tcl
	$(call handoff_step,pbl_top_extraction,MACRO_LEFS=$(HANDOFF_STREAM_LEF) EXTRACT_DEF=$(HANDOFF_TOP)/6_final.def EXTRACT_SPEF=$@ \
	  $(RCX) $(RCX_FLAGS) flow/handoff/extract.tcl)

spread_spef = sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(1) PF/' $< > $@.new && grep -q '^\*C_UNIT $(1) PF$$' $@.new && mv $@.new $@
$(HANDOFF)/%_slow.spef: $(HANDOFF)/%_typ.spef
	$(call spread_spef,$(HANDOFF_C_UNIT_slow))
$(HANDOFF)/%_fast.spef: $(HANDOFF)/%_typ.spef
	$(call spread_spef,$(HANDOFF_C_UNIT_fast))

# LANE CAPTURE
$(HANDOFF)/lane_capture_slow.rpt $(HANDOFF)/lane_capture_fast.rpt &: $(HANDOFF_LANES)
	@mkdir -p $(HANDOFF)
	cp $(HANDOFF_TOP)/reports/lane_capture_slow.rpt $(HANDOFF_TOP)/reports/lane_capture_fast.rpt $(HANDOFF)/

# TIMING VIEWS AND CONSTRAINTS
# Each Liberty view and each SDC comes from a session with one mode and one
# corner. The partition's views are timed on the extraction that the top was
# signed off on, and are the same as the layout's views apart from the library
# name, on the flow's extraction. The top's views take the partition's view
# of the same mode.
handoff_env_pbl_stream = BUILD_DIR=$(HANDOFF_STREAM)
handoff_env_pbl_top = $(TOP_ENV) BUILD_DIR=$(HANDOFF_TOP) MACRO_SLOW_LIBS=$(HANDOFF)/pbl_stream_$(1)_slow.lib \
  MACRO_TYP_LIBS=$(HANDOFF)/pbl_stream_$(1)_typ.lib MACRO_FAST_LIBS=$(HANDOFF)/pbl_stream_$(1)_fast.lib

handoff_inputs_pbl_stream = $(HANDOFF_STREAM)/6_final.odb $(COMMON_TCL)
handoff_inputs_pbl_top = $(HANDOFF_TOP)/6_final.odb $(FLOW_COMMON)/stage.tcl $(TOP_LAYOUT_SDC) $(HANDOFF)/pbl_stream_$(1)_$(2).lib

handoff_view_spef_pbl_stream = $(HANDOFF_STREAM)/6_final.spef
handoff_view_spef_pbl_top = $(HANDOFF)/pbl_top_$(1).spef

# The written SDC must read back in OpenSTA against the hand-off netlist with
# no warning, so that nothing it names has gone missing.
handoff_sdc_libs_pbl_stream = $(HANDOFF_CELL_LIB_$(2)) $(HANDOFF_MACRO_LIBS_$(2))
handoff_sdc_libs_pbl_top = $(HANDOFF_CELL_LIB_$(2)) $(HANDOFF)/pbl_stream_$(1)_$(2).lib
sdc_readback = READBACK_LIBS="$(1)" READBACK_NETLIST=$(2) READBACK_TOP=$(3) READBACK_SDC=$(4) \
  $(STA) $(STA_FLAGS) scripts/sdc_readback.tcl > $(5) 2>&1 && grep -q '^SDC READ' $(5) && ! grep -Eq 'Warning|Error' $(5)

# $(call handoff_view,LEVEL,MODE,CORNER)
define handoff_view
$(HANDOFF)/$(1)_$(2)_$(3).lib: $(call handoff_inputs_$(1),$(2),$(3)) $(call handoff_view_spef_$(1),$(3)) flow/handoff/views.tcl
	$$(call handoff_step,$(1)_$(2)_$(3)_lib,$(call handoff_env_$(1),$(2)) TIMING_VIEW=1 VIEW_MODE=$(2) VIEW_CORNER=$(3) \
	  VIEW_SPEF=$(call handoff_view_spef_$(1),$(3)) VIEW_FILE=$$@ $$(PNR) $$(PNR_FLAGS) flow/handoff/views.tcl)

$(HANDOFF)/$(1)_$(2)_$(3).sdc: $(call handoff_inputs_$(1),$(2),$(3)) $(HANDOFF)/$(1)_$(3).spef $(HANDOFF)/$(1).v \
  flow/handoff/views.tcl scripts/sdc_readback.tcl
	$$(call handoff_step,$(1)_$(2)_$(3)_sdc,$(call handoff_env_$(1),$(2)) VIEW_MODE=$(2) VIEW_CORNER=$(3) \
	  VIEW_SPEF=$(HANDOFF)/$(1)_$(3).spef VIEW_FILE=$$@ $$(PNR) $$(PNR_FLAGS) flow/handoff/views.tcl)
	@$(call sdc_readback,$(call handoff_sdc_libs_$(1),$(2),$(3)),$(HANDOFF)/$(1).v,$(1),$$@,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_readback.log) || \
	  { cat $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_readback.log; rm -f $$@; echo "$$@ does not read back cleanly"; exit 1; }
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS_$(mode)), \
  $(eval $(call handoff_view,$(level),$(mode),$(corner))))))

# The case names a port that its netlist lacks, so the read-back must fail.
handoff-sdc-case: tests/cases/sdc_readback_bad.v tests/cases/sdc_readback_bad.sdc scripts/sdc_readback.tcl
	@mkdir -p $(HANDOFF_LOGS)
	@if $(call sdc_readback,$(SLOW_LIB),tests/cases/sdc_readback_bad.v,sdc_readback_bad,tests/cases/sdc_readback_bad.sdc,$(HANDOFF_LOGS)/sdc_readback_bad.log); then \
	  echo "SDC read-back passed its bad case"; exit 1; fi
	@grep -q "port 'sample_in' not found" $(HANDOFF_LOGS)/sdc_readback_bad.log
	@echo "SDC read-back fails its bad case on the missing port, as it must"

# READ-BACK
# The top's worst setup and hold slack from the hand-off files and the kit's
# cell Liberty alone, in each mode at the slow and fast corner, beside the
# figures of a sign-off run of the top. READBACK_CELL_LIBS can name another
# folder of cell Liberty, such as the one sign-off times with.
READBACK_DIR       := $(HANDOFF)_readback
READBACK_TOP_RUN_1.0 := pbl_top
READBACK_TOP_RUN_1.2 := pbl_top_160
READBACK_TOP_RUN_1.3 := pbl_top_13
READBACK_TOP_RUN_1.5-140 := pbl_top_15_140
READBACK_TOP_RUN_1.5-160 := pbl_top_15_160
READBACK_SIGNOFF   ?= $(SIGNOFF_OUT)/$(READBACK_TOP_RUN_$(HANDOFF_RELEASE))/report.json
READBACK_CELL_LIBS ?= $(KIT)/sg13g2_stdcell/lib
READBACK_CORNERS   := slow fast
READBACK_CORNER_slow := slow_1p08V_125C
READBACK_CORNER_fast := fast_1p32V_m40C
READBACK_INPUTS := $(HANDOFF)/pbl_top.v $(foreach corner,$(READBACK_CORNERS),$(HANDOFF)/pbl_top_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/pbl_top_$(mode)_$(corner).sdc $(HANDOFF)/pbl_stream_$(mode)_$(corner).lib))

readback_session = READBACK_MODE=$(1) READBACK_CORNER=$(2) READBACK_SIGNOFF=$(READBACK_SIGNOFF) \
  READBACK_SIGNOFF_CORNER=$(READBACK_CORNER_$(2)) READBACK_NETLIST=$(HANDOFF)/pbl_top.v \
  READBACK_LIBS="$(READBACK_CELL_LIBS)/sg13g2_stdcell_$(READBACK_CORNER_$(2)).lib $(HANDOFF)/pbl_stream_$(1)_$(2).lib" \
  READBACK_SPEF=$(HANDOFF)/pbl_top_$(2).spef READBACK_SDC=$(HANDOFF)/pbl_top_$(1)_$(2).sdc \
  $(STA) $(STA_FLAGS) scripts/handoff_readback.tcl > $(READBACK_DIR)/$(1)_$(2).log 2>&1

.PHONY: handoff-readback
handoff-readback: $(READBACK_INPUTS) scripts/handoff_readback.tcl
	@[ -f $(READBACK_SIGNOFF) ] || { echo "no sign-off report at $(READBACK_SIGNOFF)"; exit 1; }
	@mkdir -p $(READBACK_DIR)
	@status=0; \
	echo "mode  corner check sign-off read-back difference (ns)"; \
	$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(READBACK_CORNERS), \
	$(call readback_session,$(mode),$(corner)) || status=1; \
	grep -E '^(READBACK|Warning|Error)' $(READBACK_DIR)/$(mode)_$(corner).log || { tail -5 $(READBACK_DIR)/$(mode)_$(corner).log; status=1; }; \
	! grep -q '^Warning' $(READBACK_DIR)/$(mode)_$(corner).log || status=1;)) \
	exit $$status

clean-handoff:
	rm -rf $(HANDOFF) $(HANDOFF_LOGS) $(READBACK_DIR)
