include tools/checks.mk

# The cell and SRAM model lists name their files under PDK_ROOT.
export PDK_ROOT

# SIGN-OFF RUNS
# Each check reads the final netlist, DEF and parasitics that sign-off wrote
# for each level, so make signoff points these at the runs it has just made.
CHECK_STREAM_OUT      ?= build/signoff/pbl_stream
CHECK_TOP_OUT         ?= build/signoff/pbl_top
CHECK_STREAM_NETLIST  ?= $(CHECK_STREAM_OUT)/layout/final.v
CHECK_STREAM_DEF      ?= $(CHECK_STREAM_OUT)/layout/final.def
CHECK_STREAM_SPEF_DIR ?= $(CHECK_STREAM_OUT)/parasitics
CHECK_TOP_NETLIST     ?= $(CHECK_TOP_OUT)/layout/final.v
CHECK_TOP_DEF         ?= $(CHECK_TOP_OUT)/layout/final.def
CHECK_TOP_SPEF_DIR    ?= $(CHECK_TOP_OUT)/parasitics
CHECK_STREAM_LEFS     ?= $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
CHECK_TOP_LEFS        ?= $(CHECK_STREAM_LEFS) $(TOP_PARTITION_LEF)
CHECK_PARTITION_LIB      ?= $(TOP_PARTITION_LIB)
CHECK_PARTITION_FAST_LIB ?= $(TOP_PARTITION_FAST_LIB)
CHECK_DIR             ?= build/checks
CHECK_TB              ?= tb

# Every tool run of these checks is stopped after half an hour, which then
# fails its check.
CHECK_TIMEOUT := timeout 1800

# PERIOD
# The workloads of the idle power and clock gate checks run at the core period
# of the grade under check.
CHECK_PERIOD_NS ?= 7.142

# LIMITS
CHECK_MAX_INSERTION_NS := 5.1
CHECK_MAX_SKEW_NS      := 0.7
CHECK_MAX_IDLE_PCT     := 15

# CORNERS
# Sign-off's parasitics of the slow corner carry the maximum RC, those of the
# fast corner the minimum. Sign-off times the cells with the flow platform's
# Liberty, an older revision than the kit's that gave the partition 0.24 ns
# more setup slack, so these checks read the same files.
CHECK_CORNERS   := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
CHECK_CELL_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
corner_libs = $(CHECK_CELL_LIBS)/sg13g2_stdcell_$(1).lib \
  $(if $(findstring slow,$(1)),$(MACRO_SLOW_LIBS),$(if $(findstring fast,$(1)),$(MACRO_FAST_LIBS),$(MACRO_TYP_LIBS)))

.PHONY: checks check-cases check-flat-timing check-flat-timing-case check-idle-power check-idle-power-case \
  check-clock-gates check-clock-gates-cases check-scan check-scan-stream check-scan-top check-scan-case \
  check-four-state check-four-state-case unit-size check-unit-size-case check-revision check-revision-case \
  spare-cells spare-cells-stream spare-cells-top spare-cells-case

checks: check-flat-timing check-idle-power check-clock-gates check-scan check-four-state
check-cases: check-flat-timing-case check-idle-power-case check-clock-gates-cases check-scan-case check-four-state-case \
  check-unit-size-case check-clock-slew-case check-revision-case spare-cells-case

# FLAT TIMING
# One session for each mode and corner, with both levels' netlists and
# parasitics and the top's constraints. core_clk insertion and skew are judged
# in func at the slow and fast corners. With FLAT_TOP_SPEF_DIR empty, a top
# that is not routed yet is timed without its wires and marked as an estimate.
FLAT_DIR          ?= $(CHECK_DIR)/flat_timing
FLAT_MODES        ?= func shift
FLAT_CORNERS      ?= $(CHECK_CORNERS)
FLAT_SDC          ?= $(TOP_SDC) $(TOP_SCAN_SDC)
FLAT_TOP_NETLIST  ?= $(CHECK_TOP_NETLIST)
FLAT_TOP_SPEF_DIR ?= $(CHECK_TOP_SPEF_DIR)

flat_session = LEVEL_LIBS="$(call corner_libs,$(2))" \
  LEVEL_NETLISTS="$(CHECK_STREAM_NETLIST) $(FLAT_TOP_NETLIST)" LEVEL_TOP=pbl_top \
  LEVEL_TOP_SPEF=$(if $(FLAT_TOP_SPEF_DIR),$(FLAT_TOP_SPEF_DIR)/$(2).spef) \
  LEVEL_BLOCK=pbl_stream LEVEL_BLOCK_SPEF=$(CHECK_STREAM_SPEF_DIR)/$(2).spef \
  FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC="$(FLAT_SDC)" FLAT_REPORT=$(FLAT_DIR)/$(1)_$(2).rpt \
  FLAT_CLOCK=$(if $(and $(filter func,$(1)),$(filter-out typ%,$(2))),core_clk) \
  FLAT_MAX_INSERTION=$(CHECK_MAX_INSERTION_NS) FLAT_MAX_SKEW=$(CHECK_MAX_SKEW_NS) \
  $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) scripts/flat_timing.tcl > $(FLAT_DIR)/$(1)_$(2).log 2>&1

check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	$(call flat_session,$(mode),$(corner)) || status=1; \
	grep -E '^(flat|core_clk|FAIL|FLAT|Error)' $(FLAT_DIR)/$(mode)_$(corner).log || tail -5 $(FLAT_DIR)/$(mode)_$(corner).log;)) \
	exit $$status

# The stand-in top clocks one partition through six extra buffers and asks
# for a 4 ns period, so both skew and setup must fail.
check-flat-timing-case:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing FLAT_DIR=$(CHECK_DIR)/flat_timing_case FLAT_MODES=func \
	  FLAT_CORNERS=slow_1p08V_125C FLAT_TOP_NETLIST=tests/cases/flat_timing_bad.v FLAT_TOP_SPEF_DIR= \
	  FLAT_SDC=tests/cases/flat_timing_bad.sdc > $(CHECK_DIR)/flat_timing_case.log 2>&1; then \
	  echo "flat timing passed its bad case"; exit 1; fi
	@grep -q '^FAIL .*setup slack' $(CHECK_DIR)/flat_timing_case.log
	@grep -q '^FAIL core_clk .*skew' $(CHECK_DIR)/flat_timing_case.log
	@echo "flat timing fails its bad case on setup and skew, as it must"

# IDLE POWER
# The workload runs on the final netlists of both levels, first whole, to pass
# the testbench and print its windows, then once for each window with its
# switching recorded. Standard-cell power at the typical corner is weighed in
# each window. POWER_FIGURES may name another log with the window figures.
# The bench first writes every entry of the position queues and, from release
# 1.5 on, of the blankers' owed-TLAST rings, which have no reset, and the time
# that stays unknown is bounded at no toggles and at each pin's own rate under
# load. Both the ratio and the high end of its bound must
# stay within the limit.
POWER_DIR         ?= $(CHECK_DIR)/idle_power
POWER_FIGURES     ?= $(POWER_DIR)/workload.log
POWER_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
POWER_TOP_SPEF    ?= $(if $(CHECK_TOP_SPEF_DIR),$(CHECK_TOP_SPEF_DIR)/typ_1p20V_25C.spef)
POWER_SCOPE       := power_window_tb.bench.dut
POWER_BENCH       := $(CHECK_TB)/pbl_model_pkg.sv $(CHECK_TB)/pbl_tb_pkg.sv $(CHECK_TB)/pbl_tb.sv $(CHECK_TB)/checks/power_window_tb.sv

power_sim = $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST) $(SIM_LIST) tb/checks/cells.f $(SIM_INCLUDE)$(CHECK_TB) $(POWER_BENCH) \
  $(CHECK_STREAM_NETLIST) $(POWER_TOP_NETLIST) $(SIM_TOP) power_window_tb +test=workload +period_ns=$(CHECK_PERIOD_NS) +fill_position_queues +fill_owed_rings
power_figure = $$(sed -n 's/^FIGURE $(1) //p' $(POWER_FIGURES))

check-idle-power:
	@mkdir -p $(POWER_DIR)
	@for file in $(CHECK_STREAM_NETLIST) $(POWER_TOP_NETLIST) $(CHECK_STREAM_SPEF_DIR)/typ_1p20V_25C.spef $(POWER_TOP_SPEF); do \
	  [ -f $$file ] || { echo "IDLE POWER FAIL: missing $$file"; exit 1; }; done
	@$(power_sim) > $(POWER_DIR)/workload.log 2>&1 || { tail -5 $(POWER_DIR)/workload.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_DIR)/workload.log || { echo "IDLE POWER FAIL: the workload fails on the netlists"; exit 1; }
	@load_start=$(call power_figure,load_start_ns); load_end=$(call power_figure,load_end_ns); \
	idle_start=$(call power_figure,idle_start_ns); idle_end=$(call power_figure,idle_end_ns); \
	echo "windows: load $$load_start to $$load_end ns, idle $$idle_start to $$idle_end ns"; \
	for time in "$$load_start" "$$load_end" "$$idle_start" "$$idle_end"; do \
	  [[ "$$time" =~ ^[0-9]+$$ ]] || { echo "IDLE POWER FAIL: a window is missing from $(POWER_FIGURES)"; exit 1; }; done; \
	$(power_sim) $(call sim_activity,$(POWER_DIR)/load.saif,$(POWER_SCOPE),$${load_start}) \
	  +window_end_ns=$$load_end > $(POWER_DIR)/load.log 2>&1 || { tail -5 $(POWER_DIR)/load.log; exit 1; }; \
	$(power_sim) $(call sim_activity,$(POWER_DIR)/idle.saif,$(POWER_SCOPE),$${idle_start}) \
	  +window_end_ns=$$idle_end > $(POWER_DIR)/idle.log 2>&1 || { tail -5 $(POWER_DIR)/idle.log; exit 1; }
	@status=0; LEVEL_LIBS="$(call corner_libs,typ_1p20V_25C)" LEVEL_NETLISTS="$(CHECK_STREAM_NETLIST) $(POWER_TOP_NETLIST)" \
	  LEVEL_TOP=pbl_top LEVEL_TOP_SPEF=$(POWER_TOP_SPEF) \
	  LEVEL_BLOCK=pbl_stream LEVEL_BLOCK_SPEF=$(CHECK_STREAM_SPEF_DIR)/typ_1p20V_25C.spef \
	  POWER_SDC="$(TOP_SDC)" POWER_SCOPE=$(POWER_SCOPE) POWER_MAX_RATIO_PCT=$(CHECK_MAX_IDLE_PCT) \
	  POWER_LOAD_SAIF=$(POWER_DIR)/load.saif POWER_IDLE_SAIF=$(POWER_DIR)/idle.saif POWER_REPORT=$(POWER_DIR)/idle_power.rpt \
	  $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) scripts/idle_power.tcl > $(POWER_DIR)/idle_power.log 2>&1 || status=1; \
	grep -E '^(load|idle|IDLE|no known|Error)|driver pins annotated' $(POWER_DIR)/idle_power.log || tail -5 $(POWER_DIR)/idle_power.log; \
	grep -q '^IDLE POWER PASS: .*, bound ' $(POWER_DIR)/idle_power.log || status=1; \
	exit $$status

# The case's idle window lies inside the receive window, so the ratio and the
# high end of its bound must both be far over the limit.
check-idle-power-case:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-idle-power POWER_DIR=$(CHECK_DIR)/idle_power_case \
	  POWER_FIGURES=tests/cases/idle_power_bad.log > $(CHECK_DIR)/idle_power_case.log 2>&1; then \
	  echo "idle power passed its bad case"; exit 1; fi
	@grep -q '^IDLE POWER FAIL: [0-9.]*% exceeds' $(CHECK_DIR)/idle_power_case.log
	@grep -q '^IDLE POWER FAIL: the high end of the idle ratio bound .* exceeds' $(CHECK_DIR)/idle_power_case.log
	@echo "idle power fails its bad case on the ratio and its bound, as it must"

# A report beside the check: the power of the idle window (POWER_GROUPS_WINDOW
# = load for the other) by level and group of cells, on the SAIF that
# check-idle-power wrote, into $(POWER_DIR)/idle_power_groups_WINDOW.rpt.
POWER_GROUPS_WINDOW ?= idle
.PHONY: idle-power-groups
idle-power-groups:
	LEVEL_LIBS="$(call corner_libs,typ_1p20V_25C)" LEVEL_NETLISTS="$(CHECK_STREAM_NETLIST) $(POWER_TOP_NETLIST)" \
	  LEVEL_TOP=pbl_top LEVEL_TOP_SPEF=$(POWER_TOP_SPEF) \
	  LEVEL_BLOCK=pbl_stream LEVEL_BLOCK_SPEF=$(CHECK_STREAM_SPEF_DIR)/typ_1p20V_25C.spef \
	  POWER_SDC="$(TOP_SDC)" POWER_SCOPE=$(POWER_SCOPE) POWER_SAIF=$(POWER_DIR)/$(POWER_GROUPS_WINDOW).saif \
	  POWER_GROUPS_REPORT=$(POWER_DIR)/idle_power_groups_$(POWER_GROUPS_WINDOW).rpt \
	  $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) scripts/idle_power_groups.tcl > $(POWER_DIR)/idle_power_groups_$(POWER_GROUPS_WINDOW).log 2>&1 || \
	  { tail -5 $(POWER_DIR)/idle_power_groups_$(POWER_GROUPS_WINDOW).log; exit 1; }
	@cat $(POWER_DIR)/idle_power_groups_$(POWER_GROUPS_WINDOW).rpt

# CLOCK GATES
# The workload on the RTL, with every partition's three gate enables held
# against its units' own state. A cycle is idle once no port of the top has
# carried a beat, a register access or a lane frame mark for
# CLOCK_GATE_SETTLE_NS, and every enable must then be low. The longest quiet
# spell inside a frame of the workload is 1.2 us, between two spectrum
# windows. The bench's own idle window must lie in an idle span, allowing the
# settling time at its start.
CLOCK_GATE_DIR       ?= $(CHECK_DIR)/clock_gates
CLOCK_GATE_RTL       ?= $(RTL_FILES)
CLOCK_GATE_LOG       ?= $(CLOCK_GATE_DIR)/workload.log
CLOCK_GATE_SETTLE_NS := 2000
CLOCK_GATE_BENCH     := $(CHECK_TB)/pbl_model_pkg.sv $(CHECK_TB)/pbl_tb_pkg.sv $(CHECK_TB)/pbl_tb.sv $(CHECK_TB)/checks/clock_gate_tb.sv
CLOCK_GATE_ARGS      ?=

clock_gate_sim = $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_LIST) tb/checks/cells.f $(CLOCK_GATE_RTL) $(SIM_INCLUDE)$(CHECK_TB) \
  $(CLOCK_GATE_BENCH) $(SIM_TOP) clock_gate_tb +test=workload +period_ns=$(CHECK_PERIOD_NS) +idle_settle_ns=$(CLOCK_GATE_SETTLE_NS) $(CLOCK_GATE_ARGS)
clock_gate_figure = $$(sed -n 's/^FIGURE $(1) //p' $(CLOCK_GATE_LOG))

check-clock-gates:
	@mkdir -p $(CLOCK_GATE_DIR) $(dir $(CLOCK_GATE_LOG))
	@status=0; $(clock_gate_sim) > $(CLOCK_GATE_LOG) 2>&1 || status=1; \
	grep -q '^BENCH PASS' $(CLOCK_GATE_LOG) || { echo "CLOCK GATE FAIL: the workload did not pass"; status=1; }; \
	idle_start=$(call clock_gate_figure,idle_start_ns); idle_end=$(call clock_gate_figure,idle_end_ns); \
	if [[ "$$idle_start" =~ ^[0-9]+$$ && "$$idle_end" =~ ^[0-9]+$$ ]]; then \
	  awk -v start=$$idle_start -v end=$$idle_end -v settle=$(CLOCK_GATE_SETTLE_NS) \
	    '/^GATE IDLE / && $$3 <= start + settle && $$4 >= end { found = 1 } END { exit !found }' $(CLOCK_GATE_LOG) \
	  || { echo "CLOCK GATE FAIL: the bench's idle window $$idle_start to $$idle_end ns lies in no idle span"; status=1; }; \
	else echo "CLOCK GATE FAIL: the idle window is missing from $(CLOCK_GATE_LOG)"; status=1; fi; \
	awk '/^GATE IDLE / { print "idle " $$3 " to " $$4 " ns" }' $(CLOCK_GATE_LOG); \
	grep -m 6 '^CLOCK GATE FAIL: ' $(CLOCK_GATE_LOG) || true; \
	grep -E '^CLOCK GATE (PASS|FAIL) [a-z]+:' $(CLOCK_GATE_LOG) || tail -5 $(CLOCK_GATE_LOG); \
	[ $$(grep -c '^CLOCK GATE PASS [a-z]*:' $(CLOCK_GATE_LOG)) -eq 3 ] || status=1; \
	exit $$status

# Each case patches a copy of the RTL under CLOCK_GATE_DIR. The first five
# must fail with the named fault in u_stream0: two surviving mutants that hold
# the reconstruction clock open, and three enables with a busy term taken out.
# The last two are surviving mutants whose term is never the only one holding
# the reconstruction enable in the workload. check-clock-gates-unchanged shows
# that the check passes on them, and stays out of the cases.
clock_gate_read_pending_FAULT := recon gate open in the idle part of a frame
clock_gate_recon_busy_FAULT   := recon gate open in the idle part of a frame
clock_gate_fft_busy_FAULT     := fft gate closed while the engine holds a frame
clock_gate_drain_busy_FAULT   := recon gate closed while the drain has credits outstanding
clock_gate_detect_busy_FAULT  := datapath gate closed while the detector holds samples
CLOCK_GATE_CAUGHT             := read_pending recon_busy fft_busy drain_busy detect_busy
CLOCK_GATE_UNCHANGED          := recon_credits equalize_busy

clock_gate_copy = rm -rf $(CLOCK_GATE_DIR)/$(1) && mkdir -p $(CLOCK_GATE_DIR)/$(1) && cp -r rtl $(CLOCK_GATE_DIR)/$(1)/ && \
  { patch -s -p0 -d $(CLOCK_GATE_DIR)/$(1) < tests/cases/clock_gate_$(1)_bad.patch \
    || { echo "tests/cases/clock_gate_$(1)_bad.patch no longer applies"; exit 1; }; }
clock_gate_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-clock-gates \
  CLOCK_GATE_RTL="$(patsubst rtl/%,$(CLOCK_GATE_DIR)/$(1)/rtl/%,$(RTL_FILES))" CLOCK_GATE_LOG=$(CLOCK_GATE_DIR)/$(1)/workload.log \
  > $(CLOCK_GATE_DIR)/$(1).log 2>&1

.PHONY: check-clock-gates-unchanged $(addprefix check-clock-gates-case-,$(CLOCK_GATE_CAUGHT) $(CLOCK_GATE_UNCHANGED))
check-clock-gates-cases: $(addprefix check-clock-gates-case-,$(CLOCK_GATE_CAUGHT))
check-clock-gates-unchanged: $(addprefix check-clock-gates-case-,$(CLOCK_GATE_UNCHANGED))

$(addprefix check-clock-gates-case-,$(CLOCK_GATE_CAUGHT)): check-clock-gates-case-%:
	@$(call clock_gate_copy,$*)
	@if $(call clock_gate_case,$*); then echo "clock gate check passed its bad case $*"; exit 1; fi
	@grep -q '^CLOCK GATE FAIL: u_stream0 $(clock_gate_$*_FAULT)' $(CLOCK_GATE_DIR)/$*/workload.log \
	  || { echo "clock gate check fails on $* without the expected fault"; tail -8 $(CLOCK_GATE_DIR)/$*.log; exit 1; }
	@echo "clock gate check fails on $* with u_stream0 $(clock_gate_$*_FAULT), as it must"

$(addprefix check-clock-gates-case-,$(CLOCK_GATE_UNCHANGED)): check-clock-gates-case-%:
	@$(call clock_gate_copy,$*)
	@$(call clock_gate_case,$*) || { echo "clock gate check now fails on $*"; tail -8 $(CLOCK_GATE_DIR)/$*.log; exit 1; }
	@echo "clock gate check passes on $*, whose enable is unchanged in the workload"

# SCAN CHAINS
# Each level's chains are traced in its layout, a partition being one macro
# with its own chains inside, and every chain is then flushed on the final
# netlist in four states.
SCAN_DIR := $(CHECK_DIR)/scan

scan_chains = CHAIN_DESIGN=$(1) CHAIN_LEFS="$(2)" CHAIN_COUNT=$(3) CHAIN_REPORT=$(4) CHAIN_BLOCK_REPORT=$(5) \
  $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) scripts/scan_chains.tcl
scan_flush = $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_NETLIST) $(SIM_LIST) tb/checks/cells.f $(SIM_INCLUDE)tb/checks tb/checks/$(1).sv $(2) \
  $(SIM_TOP) $(1) +chains=$(3)

check-scan: check-scan-stream check-scan-top

check-scan-stream:
	@mkdir -p $(SCAN_DIR)
	@$(call scan_chains,$(CHECK_STREAM_DEF),$(CHECK_STREAM_LEFS),4,$(SCAN_DIR)/pbl_stream.chains,) \
	  > $(SCAN_DIR)/pbl_stream_chains.log 2>&1 || { tail -8 $(SCAN_DIR)/pbl_stream_chains.log; exit 1; }
	@grep '^chain' $(SCAN_DIR)/pbl_stream_chains.log
	@status=0; $(call scan_flush,scan_stream_tb,$(CHECK_STREAM_NETLIST),$(SCAN_DIR)/pbl_stream.chains) \
	  > $(SCAN_DIR)/pbl_stream_flush.log 2>&1 || status=1; tail -6 $(SCAN_DIR)/pbl_stream_flush.log; exit $$status

check-scan-top: check-scan-stream
	@$(call scan_chains,$(CHECK_TOP_DEF),$(CHECK_TOP_LEFS),22,$(SCAN_DIR)/pbl_top.chains,$(SCAN_DIR)/pbl_stream.chains) \
	  > $(SCAN_DIR)/pbl_top_chains.log 2>&1 || { tail -8 $(SCAN_DIR)/pbl_top_chains.log; exit 1; }
	@grep '^chain' $(SCAN_DIR)/pbl_top_chains.log
	@status=0; $(call scan_flush,scan_top_tb,$(CHECK_STREAM_NETLIST) $(CHECK_TOP_NETLIST),$(SCAN_DIR)/pbl_top.chains) \
	  > $(SCAN_DIR)/pbl_top_flush.log 2>&1 || status=1; tail -24 $(SCAN_DIR)/pbl_top_flush.log; exit $$status

# The first case holds one flop of chain 2 out of shift, so its chains trace
# but do not flush. The second case leaves two flops of chain 1 unstitched.
SCAN_CASE_LEFS := $(TECH_LEF) $(SC_LEF)

check-scan-case:
	@mkdir -p $(SCAN_DIR)
	@$(call scan_chains,tests/cases/scan_bad.def,$(SCAN_CASE_LEFS),4,$(SCAN_DIR)/scan_bad.chains,) \
	  > $(SCAN_DIR)/scan_bad_chains.log 2>&1 || { tail -8 $(SCAN_DIR)/scan_bad_chains.log; exit 1; }
	@if $(call scan_flush,scan_stream_tb,tests/cases/scan_bad.v,$(SCAN_DIR)/scan_bad.chains) \
	  > $(SCAN_DIR)/scan_bad_flush.log 2>&1; then echo "scan flush passed its bad case"; exit 1; fi
	@grep -q '^chain 2: 3 flops, [1-9][0-9]* mismatches' $(SCAN_DIR)/scan_bad_flush.log
	@if $(call scan_chains,tests/cases/scan_chains_bad.def,$(SCAN_CASE_LEFS),4,$(SCAN_DIR)/scan_chains_bad.chains,) \
	  > $(SCAN_DIR)/scan_chains_bad.log 2>&1; then echo "scan chain trace passed its bad case"; exit 1; fi
	@grep -q '^FAIL chain1_flop1 is on no chain' $(SCAN_DIR)/scan_chains_bad.log
	@echo "scan checks fail their bad cases on chain 2's flush and chain 1's stitching, as they must"

# SPARE CELLS
# The spare groups in each level's final database: the count by cell, their
# share of the placed cells and the farthest row point from a group, which
# SPARE_REACH bounds. Every spare must be fixed with its inputs tied, every
# spare gate dont_touch, and every spare flop clocked and on a chain.
SPARE_DIR           := $(CHECK_DIR)/spare_cells
SPARE_STREAM_LAYOUT ?= $(BUILD)/6_final.odb
SPARE_TOP_LAYOUT    ?= $(TOP_BUILD)/6_final.odb

spare_cells = SPARE_DESIGN=$(1) SPARE_LEFS="$(2)" SPARE_REACH=$(3) $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) scripts/spare_cells.tcl

spare-cells: spare-cells-stream spare-cells-top

spare-cells-stream:
	@[ -n "$(SPARE_REACH)" ] || { echo "SPARE CELLS FAIL: SPARE_REACH is not given"; exit 1; }
	@mkdir -p $(SPARE_DIR)
	@status=0; $(call spare_cells,$(SPARE_STREAM_LAYOUT),$(CHECK_STREAM_LEFS),$(SPARE_REACH)) \
	  > $(SPARE_DIR)/pbl_stream.log 2>&1 || status=1; grep -E '^(spare|farthest|dont_touch|FAIL|SPARE)' $(SPARE_DIR)/pbl_stream.log \
	  || tail -5 $(SPARE_DIR)/pbl_stream.log; exit $$status

spare-cells-top:
	@[ -n "$(SPARE_REACH)" ] || { echo "SPARE CELLS FAIL: SPARE_REACH is not given"; exit 1; }
	@mkdir -p $(SPARE_DIR)
	@status=0; $(call spare_cells,$(SPARE_TOP_LAYOUT),$(CHECK_TOP_LEFS),$(SPARE_REACH)) \
	  > $(SPARE_DIR)/pbl_top.log 2>&1 || status=1; grep -E '^(spare|farthest|dont_touch|FAIL|SPARE)' $(SPARE_DIR)/pbl_top.log \
	  || tail -5 $(SPARE_DIR)/pbl_top.log; exit $$status

# The case holds one group with an open NAND2 input, an inverter that is not
# fixed and a flop with neither clock nor chain, at one end of rows 400 um long.
SPARE_CASE_FAULTS := 'spare_0_nand2_a/B is not tied' 'spare_0_inv_b is not fixed' 'spare_0_flop is on no clock' \
  'spare_0_flop is on no chain' 'from the nearest spare group, over 150.0 um'

spare-cells-case:
	@mkdir -p $(SPARE_DIR)
	@if $(call spare_cells,tests/cases/spare_cells_bad.def,$(TECH_LEF) $(SC_LEF),150) > $(SPARE_DIR)/spare_cells_bad.log 2>&1; then \
	  echo "spare cell check passed its bad case"; exit 1; fi
	@for fault in $(SPARE_CASE_FAULTS); do \
	  grep -q "^FAIL .*$$fault" $(SPARE_DIR)/spare_cells_bad.log || { echo "spare cell check missed: $$fault"; exit 1; }; done
	@echo "spare cell check fails its bad case on ties, fixing, clock, chain and reach, as it must"

# FOUR-STATE RESET CHECK
# The top's RTL from an unknown start, with no control output unknown once
# reset has ended.
FOUR_STATE_DIR := $(CHECK_DIR)/four_state
FOUR_STATE_RTL ?= $(RTL_FILES)

four_state_sim = $(CHECK_TIMEOUT) $(SIM) $(SIM_FLAGS) $(SIM_LIST) tb/checks/cells.f $(1) tb/checks/control_known_tb.sv $(SIM_TOP) control_known_tb

check-four-state:
	@mkdir -p $(FOUR_STATE_DIR)
	@status=0; $(call four_state_sim,$(FOUR_STATE_RTL)) > $(FOUR_STATE_DIR)/pbl_top.log 2>&1 || status=1; \
	tail -12 $(FOUR_STATE_DIR)/pbl_top.log; exit $$status

check-four-state-case:
	@mkdir -p $(FOUR_STATE_DIR)
	@if $(call four_state_sim,tests/cases/control_x_top.sv) > $(FOUR_STATE_DIR)/control_x_top.log 2>&1; then \
	  echo "four-state check passed its bad case"; exit 1; fi
	@grep -q 's_axis_tready is x' $(FOUR_STATE_DIR)/control_x_top.log
	@echo "four-state check fails its bad case on s_axis_tready, as it must"

# UNIT SIZE
# Cells, flops and area by unit from each level's synthesized netlist, and the
# placed cells by the layout step that added them. Every total must agree with
# the figures of the level's sign-off report.
SIZE_STREAM_NETLIST ?= $(NETLIST)
SIZE_TOP_NETLIST    ?= $(TOP_NETLIST)

unit_size = python3 scripts/unit_size.py synth --design $(1) --netlist $(2) --liberty $(SLOW_LIB) --figures $(4)/report.json && \
  python3 scripts/unit_size.py placed --design $(1) --netlist $(2) --def $(3) --lef $(5) --figures $(4)/report.json

unit-size:
	@status=0; \
	$(call unit_size,pbl_stream,$(SIZE_STREAM_NETLIST),$(CHECK_STREAM_DEF),$(CHECK_STREAM_OUT),$(CHECK_STREAM_LEFS)) || status=1; \
	$(call unit_size,pbl_top,$(SIZE_TOP_NETLIST),$(CHECK_TOP_DEF),$(CHECK_TOP_OUT),$(CHECK_TOP_LEFS)) || status=1; \
	exit $$status

# The case is a three-cell partition netlist held against the signed-off
# figures, so the cell count must disagree.
check-unit-size-case:
	@mkdir -p $(CHECK_DIR)
	@if python3 scripts/unit_size.py synth --design pbl_stream --netlist tests/cases/unit_size_bad.v --liberty $(SLOW_LIB) \
	  --figures tests/cases/unit_size_bad.json > $(CHECK_DIR)/unit_size_case.log 2>&1; then \
	  echo "unit size passed its bad case"; exit 1; fi
	@grep -q '^UNIT SIZE FAIL: synth_cells is 30,809 in the sign-off report, 3 here' $(CHECK_DIR)/unit_size_case.log
	@echo "unit size fails its bad case on the cell count, as it must"

# CLOCK SLEW
# The constraints' limit on clock-path transitions, read at every pin that
# carries a clock (ports, trunks, buffers, gates, muxes, clock pins) of each
# level alone, as sign-off times it: each mode and corner in a session of its
# own, on sign-off's netlists and parasitics. The top reads the partition by
# its timing view of the corner. The limit is MAX_CLOCK_TRANSITION_NS, which
# the constraints read.
SLEW_DIR     ?= $(CHECK_DIR)/clock_slew
SLEW_LEVELS  ?= stream top
SLEW_MODES   ?= func shift
SLEW_CORNERS ?= $(CHECK_CORNERS)

slew_view = $(if $(findstring slow,$(1)),$(CHECK_PARTITION_LIB),$(if $(findstring fast,$(1)),$(CHECK_PARTITION_FAST_LIB),$(subst _slow.lib,_typ.lib,$(CHECK_PARTITION_LIB))))
slew_stream = LEVEL_LIBS="$(call corner_libs,$(1))" LEVEL_NETLISTS=$(CHECK_STREAM_NETLIST) LEVEL_TOP=pbl_stream \
  LEVEL_TOP_SPEF=$(CHECK_STREAM_SPEF_DIR)/$(1).spef SLEW_SDC=constraints/pbl_stream.sdc
slew_top = LEVEL_LIBS="$(call corner_libs,$(1)) $(call slew_view,$(1))" LEVEL_NETLISTS=$(CHECK_TOP_NETLIST) LEVEL_TOP=pbl_top \
  LEVEL_TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$(1).spef SLEW_SDC="$(TOP_SDC) $(TOP_SCAN_SDC)"
slew_case = LEVEL_LIBS="$(call corner_libs,$(1))" LEVEL_NETLISTS=tests/cases/clock_slew_bad.v LEVEL_TOP=clock_slew_bad \
  LEVEL_TOP_SPEF=tests/cases/clock_slew_bad.spef SLEW_SDC=tests/cases/clock_slew_bad.sdc

# $(call slew_session,LEVEL,MODE,CORNER)
slew_session = $(call slew_$(1),$(3)) LEVEL_BLOCK= SLEW_LEVEL=$(1) SLEW_MODE=$(2) SLEW_CORNER=$(3) \
  SLEW_REPORT=$(SLEW_DIR)/$(1)_$(2)_$(3).rpt $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) scripts/clock_slew.tcl \
  > $(SLEW_DIR)/$(1)_$(2)_$(3).log 2>&1

.PHONY: clock-slew check-clock-slew-case
clock-slew:
	@mkdir -p $(SLEW_DIR)
	@status=0; \
	$(foreach level,$(SLEW_LEVELS),$(foreach mode,$(SLEW_MODES),$(foreach corner,$(SLEW_CORNERS), \
	$(call slew_session,$(level),$(mode),$(corner)) || status=1; \
	grep -E '^(clock slew|FAIL|Error)' $(SLEW_DIR)/$(level)_$(mode)_$(corner).log || tail -5 $(SLEW_DIR)/$(level)_$(mode)_$(corner).log;))) \
	exit $$status

# The case's eight flops hang on a minimum-size buffer 2.5 mm away. Its
# parasitics are the extraction of its layout, clock_slew_bad.def, routed on
# Metal2 and Metal3, so the flops' clock pins must be far over release 1.3's
# limit of 0.5 ns at both corners.
check-clock-slew-case:
	@mkdir -p $(CHECK_DIR)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-slew SLEW_DIR=$(CHECK_DIR)/clock_slew_case SLEW_LEVELS=case \
	  SLEW_MODES=func SLEW_CORNERS="slow_1p08V_125C fast_1p32V_m40C" MAX_CLOCK_TRANSITION_NS=0.5 \
	  > $(CHECK_DIR)/clock_slew_case.log 2>&1; then \
	  echo "clock slew passed its bad case"; exit 1; fi
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  grep -q "^FAIL case func $$corner: [0-9.]* ns at u_far_flop[0-7]/CLK" $(CHECK_DIR)/clock_slew_case.log || \
	  { echo "clock slew fails its bad case at $$corner without the far flops"; tail -8 $(CHECK_DIR)/clock_slew_case.log; exit 1; }; done
	@echo "clock slew fails its bad case on the far flops' clock pins, as it must"

# REVISION
# Release 1.3 on. Each revision bit of the final top must be a net from one of
# its two tie cells, in the netlist and the DEF alike, and its read-back
# register must load it under a read of address 0x03. The value as wired must
# be the release's.
REVISION_VALUE ?= 0x0103
revision_check = python3 scripts/check_revision.py --netlist $(1) --def $(2) --liberty $(SLOW_LIB) $(3) \
  --expect $(REVISION_VALUE)

check-revision: $(TOP_BUILD)/6_final.odb
	$(call revision_check,$(TOP_BUILD)/6_final.v,$(TOP_BUILD)/6_final.def,--liberty $(TOP_PARTITION_LIB))

# The case folds bit 2 and bit 8 of the read-back, lacks a tie cell of bit 5
# in the netlist and one of bit 14 in the DEF, and wires bit 9 unlike in the two.
check-revision-case:
	@mkdir -p $(CHECK_DIR)
	@if $(call revision_check,tests/cases/revision_bad.v,tests/cases/revision_bad.def,) \
	  > $(CHECK_DIR)/revision_case.log 2>&1; then echo "revision check passed its bad case"; exit 1; fi
	@for finding in "bit 2: the bit's net is on neither tie cell" "bit 5: .* is missing from the netlist" \
	  "bit 8: the read-back loads 0 whatever" "bit 9: the DEF and the netlist disagree" "bit 14: .* missing or unplaced in the DEF"; do \
	  grep -q "^FAIL $$finding" $(CHECK_DIR)/revision_case.log || { echo "revision check missed: $$finding"; exit 1; }; done
	@echo "revision check fails its bad case on all five faults, as it must"

# WORST PATHS BY CLASS
# A report, not a check. Each level's worst setup path at the slow corner and
# worst hold path at the fast corner, in each class of path and in both modes:
# the partition alone, the top alone on the partition's timing views, and both
# levels flat. The classes are defined in scripts/path_classes.tcl.
PATHS_DIR          ?= $(CHECK_DIR)/path_classes
PATHS_LEVELS       := stream top flat
PATHS_MODES        := func shift
PATHS_SETUP_CORNER := slow_1p08V_125C
PATHS_HOLD_CORNER  := fast_1p32V_m40C
PATHS_TOP_SDC      := $(TOP_SDC) $(TOP_SCAN_SDC)

paths_view = $(if $(findstring slow,$(1)),$(TOP_PARTITION_LIB),$(TOP_PARTITION_FAST_LIB))
paths_stream = LEVEL_LIBS="$(call corner_libs,$(1))" LEVEL_NETLISTS=$(CHECK_STREAM_NETLIST) LEVEL_TOP=pbl_stream \
  LEVEL_TOP_SPEF=$(CHECK_STREAM_SPEF_DIR)/$(1).spef LEVEL_BLOCK= PATHS_SDC=constraints/pbl_stream.sdc
paths_top = LEVEL_LIBS="$(call corner_libs,$(1)) $(call paths_view,$(1))" LEVEL_NETLISTS=$(CHECK_TOP_NETLIST) LEVEL_TOP=pbl_top \
  LEVEL_TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$(1).spef LEVEL_BLOCK= PATHS_SDC="$(PATHS_TOP_SDC)"
paths_flat = LEVEL_LIBS="$(call corner_libs,$(1))" LEVEL_NETLISTS="$(CHECK_STREAM_NETLIST) $(CHECK_TOP_NETLIST)" LEVEL_TOP=pbl_top \
  LEVEL_TOP_SPEF=$(CHECK_TOP_SPEF_DIR)/$(1).spef LEVEL_BLOCK=pbl_stream LEVEL_BLOCK_SPEF=$(CHECK_STREAM_SPEF_DIR)/$(1).spef \
  PATHS_SDC="$(PATHS_TOP_SDC)"

# $(call paths_session,LEVEL,MODE,SIDE,CORNER)
paths_session = $(call paths_$(1),$(4)) PATHS_MODE=$(2) PATHS_SIDE=$(3) PATHS_CORNER=$(4) \
  PATHS_TABLE=$(PATHS_DIR)/$(1)_$(2)_$(3).tsv PATHS_REPORT=$(PATHS_DIR)/$(1)_$(2)_$(3).rpt \
  $(CHECK_TIMEOUT) $(PNR) $(PNR_FLAGS) scripts/path_classes.tcl > $(PATHS_DIR)/$(1)_$(2)_$(3).log 2>&1

paths_run = $(call paths_session,$(1),$(2),$(3),$(4)) || status=1; \
  grep -E '^(paths|Error)' $(PATHS_DIR)/$(1)_$(2)_$(3).log | sed 's/^/$(1) /' || tail -5 $(PATHS_DIR)/$(1)_$(2)_$(3).log;

.PHONY: path-classes
path-classes:
	@mkdir -p $(PATHS_DIR)
	@status=0; \
	$(foreach level,$(PATHS_LEVELS),$(foreach mode,$(PATHS_MODES), \
	$(call paths_run,$(level),$(mode),max,$(PATHS_SETUP_CORNER)) \
	$(call paths_run,$(level),$(mode),min,$(PATHS_HOLD_CORNER)))) \
	exit $$status
	python3 scripts/path_classes_table.py $(PATHS_DIR) --report pbl_stream=$(CHECK_STREAM_OUT)/report.json \
	  --report pbl_top=$(CHECK_TOP_OUT)/report.json --flat $(FLAT_DIR) > $(PATHS_DIR)/classes.rst
	@cat $(PATHS_DIR)/classes.rst
