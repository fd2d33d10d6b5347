# RELEASE 1.5
# Release 1.5 mends the blanked stream's owed TLAST, the staleness of a
# position whose receive window has ended, and the error count of a malformed
# set in flight, in both speed grades. The 140 MHz grade starts from release
# 1.1's sources and the 160 MHz grade from release 1.4's. Each copy takes the
# patches in eco/rel15/rtl and then those in eco/rel15/tb, in order of their
# names. REL15_RTL_PATCHES and the source folders can be set to build a copy
# without a mend, for the bench's bad cases.
REL15_RTL_PATCHES ?= $(sort $(wildcard eco/rel15/rtl/*.patch))
REL15_TB_PATCHES  ?= $(sort $(wildcard eco/rel15/tb/*.patch))
REL15_140_SRC     ?= build/src_15_140
REL15_160_SRC     ?= build/src_15_160
REL15_140_FILES   := $(patsubst rtl/%,$(REL15_140_SRC)/rtl/%,$(RTL_FILES))
REL15_160_FILES   := $(patsubst $(REL13_SRC)/rtl/%,$(REL15_160_SRC)/rtl/%,$(REL13_RTL_FILES))

.PHONY: rel15-sources rel15-sources-140 rel15-sources-160
rel15-sources: rel15-sources-140 rel15-sources-160
rel15-sources-140: $(REL15_140_SRC)/sources.done
rel15-sources-160: $(REL15_160_SRC)/sources.done

# The sum of the copy a grade starts from stands for the whole of it.
$(REL15_140_SRC)/sources.sum: $(HANG_SRC)/sources.done FORCE
	$(call content_sum,$(HANG_SRC)/sources.sum $(REL15_RTL_PATCHES) $(REL15_TB_PATCHES),)

$(REL15_160_SRC)/sources.sum: $(REL14_SRC)/sources.done FORCE
	$(call content_sum,$(REL14_SRC)/sources.sum $(REL15_RTL_PATCHES) $(REL15_TB_PATCHES),)

rel15_copy = rm -rf $(2)/rtl $(2)/tb && cp -r $(1)/rtl $(1)/tb $(2)/ && \
  for patch in $(REL15_RTL_PATCHES) $(REL15_TB_PATCHES); do \
    patch -s -p1 -d $(2) < $$patch || { echo "$$patch does not apply to $(2)"; exit 1; }; done && touch $(2)/sources.done

$(REL15_140_SRC)/sources.done: $(REL15_140_SRC)/sources.sum
	@$(call rel15_copy,$(HANG_SRC),$(REL15_140_SRC))

$(REL15_160_SRC)/sources.done: $(REL15_160_SRC)/sources.sum
	@$(call rel15_copy,$(REL14_SRC),$(REL15_160_SRC))

# BENCH
# The sign-off bench on one grade's RTL in the simulator, with the runs in
# REL15_BENCH_ARGS and the grade's period.
REL15_BENCH_DIR  ?= build/bench_15
REL15_BENCH_ARGS ?= +test=backpressure

.PHONY: rel15-bench-140 rel15-bench-160
rel15-bench-140: rel15-sources-140
	@mkdir -p $(REL15_BENCH_DIR)
	$(SIM) $(SIM_FLAGS) $(SIM_LIST) tb/checks/cells.f $(REL15_140_FILES) $(SIM_INCLUDE)$(REL15_140_SRC)/tb \
	  $(addprefix $(REL15_140_SRC)/tb/,pbl_model_pkg.sv pbl_tb_pkg.sv pbl_tb.sv) \
	  $(SIM_TOP) pbl_tb $(REL15_BENCH_ARGS) > $(REL15_BENCH_DIR)/bench_140.log 2>&1 \
	  || { grep -E 'BENCH|FAIL|rror' $(REL15_BENCH_DIR)/bench_140.log | head -20; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(REL15_BENCH_DIR)/bench_140.log | tail -5

rel15-bench-160: rel15-sources-160
	@mkdir -p $(REL15_BENCH_DIR)
	$(SIM) $(SIM_FLAGS) $(SIM_LIST) tb/checks/cells.f $(REL15_160_FILES) $(SIM_INCLUDE)$(REL15_160_SRC)/tb \
	  $(addprefix $(REL15_160_SRC)/tb/,pbl_model_pkg.sv pbl_tb_pkg.sv pbl_tb.sv) \
	  $(SIM_TOP) pbl_tb $(REL15_BENCH_ARGS) +period_ns=$(REL14_PERIOD_NS) > $(REL15_BENCH_DIR)/bench_160.log 2>&1 \
	  || { grep -E 'BENCH|FAIL|rror' $(REL15_BENCH_DIR)/bench_160.log | head -20; exit 1; }
	@grep -E '^(FIGURE|BENCH)' $(REL15_BENCH_DIR)/bench_160.log | tail -5

# LAYOUTS
# Each grade is laid out anew with the released flow of its last layout: the
# 140 MHz grade with release 1.0's settings, the 160 MHz grade with release
# 1.3's. Both levels are built, the top on the new partition's views.
REL15_140_BUILD     := build/pbl_stream_15_140
REL15_140_TOP_BUILD := build/pbl_top_15_140
REL15_160_BUILD     := build/pbl_stream_15_160
REL15_160_TOP_BUILD := build/pbl_top_15_160

# The outline is frozen, and the owed-TLAST ring's 256 flops in each
# partition raise its starting utilization from 52% to 54%, the floorplan
# check's target for release 1.5.
REL15_UTILIZATION := 0.54

rel15_make = $(MAKE) --no-print-directory BUILD=$(1) RTL_FILES="$(3)" CORE_UTILIZATION=$(REL15_UTILIZATION) \
  TOP_BUILD=$(2) TOP_RTL="$(filter-out %/pbl_stream.sv,$(3))" \
  TOP_PARTITION_LEF=$(1)/pbl_stream.lef TOP_PARTITION_LIB=$(1)/pbl_stream_slow.lib \
  TOP_PARTITION_FAST_LIB=$(1)/pbl_stream_fast.lib TOP_PARTITION_GDS=$(1)/6_final.gds

REL15_140_MAKE = $(call rel15_make,$(REL15_140_BUILD),$(REL15_140_TOP_BUILD),$(REL15_140_FILES))
REL15_160_MAKE = $(call rel15_make,$(REL15_160_BUILD),$(REL15_160_TOP_BUILD),$(REL15_160_FILES)) \
  CORE_PERIOD_NS=$(REL13_PERIOD_NS) $(REL13_SETTINGS)

.PHONY: rel15-place-140 rel15-layout-140 rel15-flow-140 rel15-place-160 rel15-layout-160 rel15-flow-160 rel15-flow
rel15-place-140: rel15-sources-140
	$(REL15_140_MAKE) place

rel15-layout-140: rel15-sources-140
	$(REL15_140_MAKE) stream-layout

rel15-flow-140: rel15-layout-140
	$(REL15_140_MAKE) top-flow

rel15-place-160: rel15-sources-160
	$(REL15_160_MAKE) place

rel15-layout-160: rel15-sources-160
	$(REL15_160_MAKE) stream-layout

rel15-flow-160: rel15-layout-160
	$(REL15_160_MAKE) top-flow

rel15-flow: rel15-flow-140 rel15-flow-160

# SIGN-OFF
.PHONY: signoff-stream-15-140 signoff-top-15-140 signoff-stream-15-160 signoff-top-15-160
signoff-stream-15-140: rel15-layout-140
	$(call signoff_run,pbl_stream_15_140)

signoff-top-15-140: rel15-flow-140
	$(call signoff_run,pbl_top_15_140)

signoff-stream-15-160: rel15-layout-160
	$(call signoff_run,pbl_stream_15_160)

signoff-top-15-160: rel15-flow-160
	$(call signoff_run,pbl_top_15_160)

# OWN CHECKS
# Those of release 1.1 for the 140 MHz grade and of release 1.3 for the
# 160 MHz grade, each on its grade's RTL, bench and sign-off runs. REVISION
# keeps release 1.4's value.
.PHONY: signoff-checks-1.5-140 signoff-checks-1.5-160
signoff-checks-1.5-140: rel15-sources-140
	$(REL15_140_MAKE) -k checks top-lane-capture top-tm2-spacing \
	  CHECK_STREAM_OUT=$(SIGNOFF_OUT)/pbl_stream_15_140 CHECK_TOP_OUT=$(SIGNOFF_OUT)/pbl_top_15_140 \
	  CHECK_DIR=build/checks_15_140 CHECK_TB=$(REL15_140_SRC)/tb \
	  CLOCK_GATE_RTL="$(REL15_140_FILES)" FOUR_STATE_RTL="$(REL15_140_FILES)" CLOCK_GATE_ARGS=+hang=$(CHECK_HANG_TIME)

signoff-checks-1.5-160: rel15-sources-160
	$(REL15_160_MAKE) -k checks clock-slew top-lane-capture top-tm2-spacing check-revision spare-cells \
	  CHECK_STREAM_OUT=$(SIGNOFF_OUT)/pbl_stream_15_160 CHECK_TOP_OUT=$(SIGNOFF_OUT)/pbl_top_15_160 \
	  CHECK_DIR=build/checks_15_160 CHECK_TB=$(REL15_160_SRC)/tb CHECK_PERIOD_NS=$(REL13_PERIOD_NS) REVISION_VALUE=0x0104 \
	  CLOCK_GATE_RTL="$(REL15_160_FILES)" FOUR_STATE_RTL="$(REL15_160_FILES)" CLOCK_GATE_ARGS=+hang=$(CHECK_HANG_TIME)

# HAND-OFF
.PHONY: handoff-1.5-140 handoff-readback-1.5-140 handoff-1.5-160 handoff-readback-1.5-160
handoff-1.5-140: rel15-flow-140
	$(REL15_140_MAKE) handoff HANDOFF_RELEASE=1.5-140

handoff-readback-1.5-140: handoff-1.5-140
	$(REL15_140_MAKE) handoff-readback HANDOFF_RELEASE=1.5-140

handoff-1.5-160: rel15-flow-160
	$(REL15_160_MAKE) handoff HANDOFF_RELEASE=1.5-160

handoff-readback-1.5-160: handoff-1.5-160
	$(REL15_160_MAKE) handoff-readback HANDOFF_RELEASE=1.5-160

# PICTURES
.PHONY: rel15-doc-images
rel15-doc-images: rel15-flow
	$(REL15_140_MAKE) doc-images DOC_IMAGE_GRADE=_15_140
	$(REL15_160_MAKE) doc-images DOC_IMAGE_GRADE=_15_160
