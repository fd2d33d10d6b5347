# SPEED GRADE 160 MHZ
# Release 1.2 is release 1.1's function with core_clk at 6.25 ns, laid out anew
# with the same flow scripts and floorplan. Its sources are a copy of their
# own: rtl/, then release 1.1's patches, then the grade's patches in
# grade/rtl. Release 1.1's copy under HANG_SRC keeps 1.1's patches only. The
# grade is judged by release 1.1's testbench as make builds it.
GRADE_PERIOD_NS := 6.25
GRADE_SRC       := build/grade_src
GRADE_PATCHES   := $(sort $(wildcard grade/rtl/*.patch))
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(RTL_FILES))
GRADE_BUILD     := build/pbl_stream_160
GRADE_TOP_BUILD := build/pbl_top_160

.PHONY: grade-sources
grade-sources: $(GRADE_SRC)/sources.done hang-sources

$(GRADE_SRC)/sources.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(sort $(wildcard eco/rtl/*.patch)) $(GRADE_PATCHES),)

$(GRADE_SRC)/sources.done: $(GRADE_SRC)/sources.sum
	rm -rf $(GRADE_SRC)/rtl
	cp -r rtl $(GRADE_SRC)/
	@for patch in $(sort $(wildcard eco/rtl/*.patch)) $(GRADE_PATCHES); do \
	  patch -s -p1 -d $(GRADE_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@touch $@

# SETTINGS
# The grade runs the released stage rules in a make of its own, with its
# build folders, sources and views, its period and the settings below in place
# of release 1.0's. At 6.25 ns the top's hold repair gave each stream input two
# delay cells (1.3 ns at the slow corner), where one left 0.25 ns of hold at
# the fast corner, and the routed inputs kept 0.02 ns of setup. Hold repair
# therefore leaves every path 0.5 ns of setup at the top. With 0.3 ns the
# spectrum port's ready input still took three delay cells.
GRADE_SETTINGS := TOP_HOLD_SETUP_MARGIN=0.5

GRADE_MAKE = $(MAKE) --no-print-directory CORE_PERIOD_NS=$(GRADE_PERIOD_NS) \
  BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" \
  TOP_BUILD=$(GRADE_TOP_BUILD) TOP_RTL="$(filter-out %/pbl_stream.sv,$(GRADE_RTL_FILES))" \
  TOP_PARTITION_LEF=$(GRADE_BUILD)/pbl_stream.lef TOP_PARTITION_LIB=$(GRADE_BUILD)/pbl_stream_slow.lib \
  TOP_PARTITION_FAST_LIB=$(GRADE_BUILD)/pbl_stream_fast.lib TOP_PARTITION_GDS=$(GRADE_BUILD)/6_final.gds \
  $(GRADE_SETTINGS)

# LAYOUTS
.PHONY: grade-place grade-layout grade-top-place grade-top-layout grade-flow grade-doc-images
grade-place: grade-sources
	$(GRADE_MAKE) place

grade-layout: grade-sources
	$(GRADE_MAKE) stream-layout

grade-top-place: grade-layout
	$(GRADE_MAKE) top-place

grade-top-layout: grade-layout
	$(GRADE_MAKE) top-flow

grade-flow: grade-top-layout

grade-doc-images: grade-flow
	$(GRADE_MAKE) doc-images DOC_IMAGE_GRADE=_160

# SIGN-OFF
# Each configuration alone, and the own checks on the grade's RTL, release
# 1.1's testbench and the grade's layouts, with the workloads at 6.25 ns. The
# clock gate check runs its workload with a hang time set, as for 1.1.
.PHONY: signoff-stream-160 signoff-top-160
signoff-stream-160: grade-layout
	$(call signoff_run,pbl_stream_160)

signoff-top-160: grade-top-layout
	$(call signoff_run,pbl_top_160)

signoff-checks-1.2: grade-sources
	$(GRADE_MAKE) -k checks top-lane-capture top-tm2-spacing \
	  CHECK_STREAM_OUT=$(SIGNOFF_OUT)/pbl_stream_160 CHECK_TOP_OUT=$(SIGNOFF_OUT)/pbl_top_160 \
	  CHECK_DIR=build/checks_160 CHECK_TB=$(HANG_SRC)/tb CHECK_PERIOD_NS=$(GRADE_PERIOD_NS) \
	  CLOCK_GATE_RTL="$(GRADE_RTL_FILES)" FOUR_STATE_RTL="$(GRADE_RTL_FILES)" CLOCK_GATE_ARGS=+hang=$(CHECK_HANG_TIME)

# TIMING BY CLASS
# The grade's worst path into every endpoint by class, from its sign-off runs
# and the flat timing logs of signoff-checks-1.2.
.PHONY: grade-path-classes
grade-path-classes: grade-sources
	$(GRADE_MAKE) path-classes CHECK_STREAM_OUT=$(SIGNOFF_OUT)/pbl_stream_160 CHECK_TOP_OUT=$(SIGNOFF_OUT)/pbl_top_160 \
	  CHECK_DIR=build/checks_160

# HAND-OFF
# The grade's hand-off files go to build/handoff_1.2, beside 1.1's.
.PHONY: handoff-1.2 handoff-readback-1.2 grade-lane-capture
handoff-1.2: grade-flow
	$(GRADE_MAKE) handoff HANDOFF_RELEASE=1.2

handoff-readback-1.2: handoff-1.2
	$(GRADE_MAKE) handoff-readback HANDOFF_RELEASE=1.2

grade-lane-capture: grade-sources
	$(GRADE_MAKE) top-lane-capture
