# RELEASE 1.3
# Release 1.3 is the 160 MHz grade laid out anew with its latency bounded,
# spare cells, a revision register and transition limits. Its sources are a
# copy of their own: rtl/ and tb/, then release 1.1's patches, then 1.3's in
# rel13/rtl and rel13/tb. New files in those folders join the copy as they
# are. Releases 1.0 to 1.2 keep their sources and settings.
REL13_PERIOD_NS   := 6.25
REL13_SRC         := build/src_13
REL13_RTL_PATCHES := $(sort $(wildcard rel13/rtl/*.patch))
REL13_TB_PATCHES  := $(sort $(wildcard rel13/tb/*.patch))
REL13_RTL_NEW     := $(sort $(wildcard rel13/rtl/*.sv))
REL13_TB_NEW      := $(sort $(wildcard rel13/tb/*.sv rel13/tb/*.svh))
REL13_RTL_FILES   := $(patsubst rtl/%,$(REL13_SRC)/rtl/%,$(RTL_FILES)) $(patsubst rel13/rtl/%,$(REL13_SRC)/rtl/%,$(REL13_RTL_NEW))
REL13_BUILD       := build/pbl_stream_13
REL13_TOP_BUILD   := build/pbl_top_13

.PHONY: rel13-sources
rel13-sources: $(REL13_SRC)/sources.done

$(REL13_SRC)/sources.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(HANG_TB_FILES) $(HANG_PATCHES) $(REL13_RTL_PATCHES) $(REL13_TB_PATCHES) $(REL13_RTL_NEW) $(REL13_TB_NEW),)

$(REL13_SRC)/sources.done: $(REL13_SRC)/sources.sum
	rm -rf $(REL13_SRC)/rtl $(REL13_SRC)/tb
	cp -r rtl tb $(REL13_SRC)/
	@for patch in $(HANG_PATCHES) $(REL13_RTL_PATCHES) $(REL13_TB_PATCHES); do \
	  patch -s -p1 -d $(REL13_SRC) < $$patch || { echo "$$patch does not apply"; exit 1; }; done
	@for file in $(REL13_RTL_NEW) $(REL13_TB_NEW); do cp $$file $(REL13_SRC)/$${file#rel13/}; done
	@touch $@

# SETTINGS
# Hold repair at the top keeps 0.5 ns of setup, as for release 1.2. The
# transition limits reach the constraints, and through them synthesis, layout
# and sign-off. Spare cells, the clock trunks and the drivers and repeaters of
# the top's long nets are built by the layout scripts where their settings are
# given.
REL13_SETTINGS := TOP_HOLD_SETUP_MARGIN=0.5 MAX_DATA_TRANSITION_NS=1.0 MAX_CLOCK_TRANSITION_NS=0.5 \
  SPARE_REACH=150 CLOCK_TRUNKS=1 LONG_NET_REPAIR=1 TOP_ROW_HALO=7.2

# The revision register's 32 tie cells stay whole through layout, so that a
# new revision moves a bit's net from one tie cell of its pair to the other.
REL13_SETTINGS += TOP_KEEP_CELLS='u_regs/gen_revision*'

REL13_MAKE = $(MAKE) --no-print-directory CORE_PERIOD_NS=$(REL13_PERIOD_NS) \
  BUILD=$(REL13_BUILD) RTL_FILES="$(REL13_RTL_FILES)" \
  TOP_BUILD=$(REL13_TOP_BUILD) TOP_RTL="$(filter-out %/pbl_stream.sv,$(REL13_RTL_FILES))" \
  TOP_PARTITION_LEF=$(REL13_BUILD)/pbl_stream.lef TOP_PARTITION_LIB=$(REL13_BUILD)/pbl_stream_slow.lib \
  TOP_PARTITION_FAST_LIB=$(REL13_BUILD)/pbl_stream_fast.lib TOP_PARTITION_GDS=$(REL13_BUILD)/6_final.gds \
  $(REL13_SETTINGS)

# GRANT TRACE
# The latency run in the simulator with the engine's frame grants printed.
# The trace binds into the reconstruction unit and reads the scheduler's own
# signals, so it stays out of the sign-off bench, whose runs also take the
# netlists.
REL13_TRACE_DIR  := build/trace_13
REL13_TRACE_ARGS ?= +test=latency +period_ns=$(REL13_PERIOD_NS)

.PHONY: rel13-grant-trace
rel13-grant-trace: rel13-sources
	@mkdir -p $(REL13_TRACE_DIR)
	$(SIM) $(SIM_FLAGS) $(SIM_LIST) tb/checks/cells.f $(REL13_RTL_FILES) $(SIM_INCLUDE)$(REL13_SRC)/tb \
	  $(addprefix $(REL13_SRC)/tb/,pbl_model_pkg.sv pbl_tb_pkg.sv pbl_tb.sv 20_pbl_grant_trace.sv) \
	  $(SIM_TOP) pbl_tb $(REL13_TRACE_ARGS) +trace_grants > $(REL13_TRACE_DIR)/grants.log
	@grep -E '^(GRANT|FIGURE|BENCH)' $(REL13_TRACE_DIR)/grants.log

# READ-BACK CASES
# Each case breaks the read-back of release 1.3's slots in a copy of the
# sources, one of them with the unit's assertions removed, and the unit
# testbench of the reconstruction unit must reject it with its own message.
READ_BACK_CASE_DIR        := build/read_back_cases
READ_BACK_CASES           := early late unchecked gap
read_back_early_SAYS      := engine input reads a slot address in the cycle it is written
read_back_late_SAYS       := with the engine free from
read_back_unchecked_SAYS  := frame 1: spectrum word 7 read at
read_back_gap_SAYS        := slot writes are not on consecutive cycles

.PHONY: rel13-read-back-cases $(addprefix rel13-read-back-case-,$(READ_BACK_CASES))
rel13-read-back-cases: $(addprefix rel13-read-back-case-,$(READ_BACK_CASES))

$(addprefix rel13-read-back-case-,$(READ_BACK_CASES)): rel13-read-back-case-%: rel13-sources
	@rm -rf $(READ_BACK_CASE_DIR)/$* && mkdir -p $(READ_BACK_CASE_DIR)/$*
	@cp -r $(REL13_SRC)/rtl $(REL13_SRC)/tb $(READ_BACK_CASE_DIR)/$*/
	@patch -s -p1 -d $(READ_BACK_CASE_DIR)/$* < tests/cases/read_back_$*_bad.patch
	@if $(MAKE) --no-print-directory -C $(READ_BACK_CASE_DIR)/$*/tb/unit/recon run \
	  BUILD=$(abspath $(READ_BACK_CASE_DIR)/$*/unit) > $(READ_BACK_CASE_DIR)/$*.log 2>&1; then \
	  echo "read-back case $* passed the unit testbench"; exit 1; fi
	@grep -q '$(read_back_$*_SAYS)' $(READ_BACK_CASE_DIR)/$*.log \
	  || { echo "read-back case $* fails without the expected message"; tail -5 $(READ_BACK_CASE_DIR)/$*.log; exit 1; }
	@echo "read-back case $* fails with '$(read_back_$*_SAYS)', as it must"

# The unit testbench of the reconstruction unit on release 1.3's sources.
.PHONY: rel13-unit-recon
rel13-unit-recon: rel13-sources
	$(MAKE) --no-print-directory -C $(REL13_SRC)/tb/unit/recon run BUILD=$(abspath $(REL13_SRC)/unit_recon)

# LAYOUTS
.PHONY: rel13-place rel13-layout rel13-top-place rel13-top-layout rel13-flow rel13-doc-images
rel13-place: rel13-sources
	$(REL13_MAKE) place

rel13-layout: rel13-sources
	$(REL13_MAKE) stream-layout

rel13-top-place: rel13-layout
	$(REL13_MAKE) top-place

rel13-top-layout: rel13-layout
	$(REL13_MAKE) top-flow

rel13-flow: rel13-top-layout

rel13-doc-images: rel13-flow
	$(REL13_MAKE) doc-images DOC_IMAGE_GRADE=_13

# SIGN-OFF
.PHONY: signoff-stream-13 signoff-top-13 signoff-checks-1.3
signoff-stream-13: rel13-layout
	$(call signoff_run,pbl_stream_13)

signoff-top-13: rel13-top-layout
	$(call signoff_run,pbl_top_13)

signoff-checks-1.3: rel13-sources
	$(REL13_MAKE) -k checks clock-slew top-lane-capture top-tm2-spacing check-revision spare-cells \
	  CHECK_STREAM_OUT=$(SIGNOFF_OUT)/pbl_stream_13 CHECK_TOP_OUT=$(SIGNOFF_OUT)/pbl_top_13 \
	  CHECK_DIR=build/checks_13 CHECK_TB=$(REL13_SRC)/tb CHECK_PERIOD_NS=$(REL13_PERIOD_NS) \
	  CLOCK_GATE_RTL="$(REL13_RTL_FILES)" FOUR_STATE_RTL="$(REL13_RTL_FILES)" CLOCK_GATE_ARGS=+hang=$(CHECK_HANG_TIME)

# REVISION
.PHONY: rel13-check-revision
rel13-check-revision: rel13-top-layout
	$(REL13_MAKE) check-revision

# TIMING BY CLASS
.PHONY: rel13-path-classes
rel13-path-classes: rel13-sources
	$(REL13_MAKE) path-classes CHECK_STREAM_OUT=$(SIGNOFF_OUT)/pbl_stream_13 CHECK_TOP_OUT=$(SIGNOFF_OUT)/pbl_top_13 \
	  CHECK_DIR=build/checks_13

# HAND-OFF
.PHONY: handoff-1.3 handoff-readback-1.3 rel13-lane-capture
handoff-1.3: rel13-flow
	$(REL13_MAKE) handoff HANDOFF_RELEASE=1.3

handoff-readback-1.3: handoff-1.3
	$(REL13_MAKE) handoff-readback HANDOFF_RELEASE=1.3

rel13-lane-capture: rel13-sources
	$(REL13_MAKE) top-lane-capture
