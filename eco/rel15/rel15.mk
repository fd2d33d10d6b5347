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
