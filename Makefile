SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN := pbl_stream
BUILD  := build/$(DESIGN)
FLOW   := flow/$(DESIGN)

include tools/tools.mk

# KIT
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT       := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS    := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

export TECH_LEF        := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF          := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export MACRO_LEFS      := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lef/$(m).lef)
export SLOW_LIB        := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export MACRO_SLOW_LIBS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
export RC_FILE         := $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
export TYP_LIB         := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export FAST_LIB        := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export MACRO_TYP_LIBS  := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
export MACRO_FAST_LIBS := $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)
export RCX_RULES       := $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
CELL_GDS               := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach m,$(MACROS),$(KIT)/sg13g2_sram/gds/$(m).gds)
LAYER_MAP              := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map

# DESIGN
# CORE_PERIOD_NS is left unset for the 140 MHz grade, whose period the
# constraints hold, and set by a speed grade's make.
export DESIGN
export BUILD_DIR      := $(BUILD)
export FLOW_COMMON    := flow/common
export RTL_FILES      := $(sort $(wildcard rtl/*.sv))
export SDC_FILE       := constraints/$(DESIGN).sdc
export DONT_USE_CELLS := sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*

# SYNTHESIS
export NETLIST            := $(BUILD)/1_synth.v
export SYNTH_STAGES       := $(BUILD)/synth_stages
export SYNTH_THREADS
export SYNTH_KEEP_MODULES := pbl_detect* pbl_blank* pbl_ctl* pbl_fft* pbl_recon* pbl_sram_*

# FLOORPLAN
# The outline is frozen with the RTL. At the freeze, 622,323 um2 of cells (flops
# at their scan twins' area) and 243,022 um2 of macros at 52% gave a core of
# 1,177.44 x 1,413.72 um at 1.2:1 on the site and row grid. The floorplan check
# still holds the starting utilization within a point of 52%.
export CORE_WIDTH        := 1177.44
export CORE_HEIGHT       := 1413.72
export CORE_UTILIZATION  := 0.52
export MACRO_HALO        := 10
export SIGNAL_LAYERS     := Metal2-Metal5

# PLACEMENT
# Spare cells are placed only where SPARE_REACH, the farthest any row may lie
# from a spare group in um, is given. With a data transition limit, constant
# nets get local tie cells.
export PLACE_DENSITY := 0.65
export SCAN_CHAINS   := 4
export SPARE_REACH   ?=
export TIE_MAX_PINS  := 8
export TIE_SPAN      := 40
SPARE_TCL            := $(if $(SPARE_REACH),$(FLOW_COMMON)/spares.tcl)

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too. Each SRAM clock pin
# is tapped MEMORY_CLOCK_LEAD ahead of its port registers at the slow corner.
export CTS_BUF_LIST       := sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CTS_CLUSTER_SIZE   := 8
export CTS_MAX_SKEW       := 0.15
export MEMORY_CLOCK_LEAD  := 0.5
export MEMORY_TAP_BUFFER  := sg13g2_buf_8
export SETUP_SLACK_MARGIN := 0.1
export HOLD_SLACK_MARGIN  := 0.1

# ROUTING
# With Metal2 cut by 65%, the 10 um strip west of the memory stack overflowed.
export ROUTING_LAYER_ADJUSTMENTS := Metal2 0.3 Metal3 0.3 Metal4 0.15 Metal5 0.15
export ANTENNA_DIODE             := sg13g2_antennanp
export ANTENNA_MARGIN            := 10
# With a data transition limit, global routes are repaired with this margin (%),
# since the routed wires of long nets came out a third above their estimate.
export ROUTE_SLEW_MARGIN         := 40
export FILL_CELLS                := sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# VIEWS
VIEW_CORNERS := slow typ fast
KLAYOUT      := klayout

# CONTENT SUMS
# A stage reruns only when the sum of its inputs and settings changes, not
# when a file is merely touched.
define content_sum
@mkdir -p $(@D)
@{ sha1sum $(1); printf '%s\n' $(2); } > $@.new
@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Each stage keeps its log, and its run time goes to logs/times.txt.
define run_logged
@mkdir -p $(BUILD)/logs
@echo "$(2): running, log in $(BUILD)/logs/$(2).log"
@start=$$(date +%s); $(1) > $(BUILD)/logs/$(2).log 2>&1 || { tail -20 $(BUILD)/logs/$(2).log; exit 1; }; \
echo "$(2): $$(( $$(date +%s) - start )) s" | tee -a $(BUILD)/logs/times.txt
endef

COMMON_TCL := $(FLOW_COMMON)/stage.tcl $(SDC_FILE)

.PHONY: FORCE synth floorplan pdn place netlist abstract reports image flow equivalence ci-flow check-floorplan clean-$(DESIGN)
FORCE:

# STAGES
synth: $(NETLIST)
$(BUILD)/1_synth.sum: FORCE
	$(call content_sum,$(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES) $(CORE_PERIOD_NS) $(MAX_DATA_TRANSITION_NS) $(MAX_CLOCK_TRANSITION_NS))
$(NETLIST): $(BUILD)/1_synth.sum
	$(call run_logged,$(SYNTH) $(SYNTH_SCRIPT),1_synth)

floorplan: $(BUILD)/2_floorplan.odb
$(BUILD)/2_floorplan.sum: $(NETLIST) FORCE
	$(call content_sum,$(NETLIST) $(COMMON_TCL) $(FLOW)/floorplan.tcl $(FLOW)/scan.tcl,$(CORE_WIDTH) $(CORE_HEIGHT) $(MACRO_HALO) $(SIGNAL_LAYERS))
$(BUILD)/2_floorplan.odb: $(BUILD)/2_floorplan.sum
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/floorplan.tcl,2_floorplan)

pdn: $(BUILD)/3_pdn.odb
$(BUILD)/3_pdn.sum: $(BUILD)/2_floorplan.odb FORCE
	$(call content_sum,$(BUILD)/2_floorplan.def $(COMMON_TCL) $(FLOW)/pdn.tcl,)
$(BUILD)/3_pdn.odb: $(BUILD)/3_pdn.sum
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/pdn.tcl,3_pdn)

place: $(BUILD)/5_place.odb
$(BUILD)/5_place.sum: $(BUILD)/3_pdn.odb FORCE
	$(call content_sum,$(BUILD)/3_pdn.def $(COMMON_TCL) $(FLOW)/place.tcl $(FLOW)/scan.tcl $(SPARE_TCL) $(if $(MAX_DATA_TRANSITION_NS),$(FLOW_COMMON)/tie_nets.tcl),$(PLACE_DENSITY) $(SCAN_CHAINS) $(SPARE_REACH) $(MAX_DATA_TRANSITION_NS) $(MAX_CLOCK_TRANSITION_NS) $(if $(MAX_DATA_TRANSITION_NS),$(TIE_MAX_PINS) $(TIE_SPAN)))
$(BUILD)/5_place.odb: $(BUILD)/5_place.sum
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/place.tcl,5_place)

netlist: $(BUILD)/5_place.v
$(BUILD)/5_place.v: $(BUILD)/5_place.odb $(FLOW)/netlist.tcl $(COMMON_TCL)
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/netlist.tcl,5_netlist)

abstract: $(BUILD)/$(DESIGN).lef
$(BUILD)/$(DESIGN).lef: $(BUILD)/6_final.odb $(FLOW)/abstract.tcl $(COMMON_TCL)
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/abstract.tcl,6_abstract)

reports: $(BUILD)/reports/setup_ends.txt
$(BUILD)/reports/setup_ends.txt: $(BUILD)/5_place.odb $(FLOW)/reports.tcl $(COMMON_TCL)
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/reports.tcl,6_reports)

image: $(BUILD)/reports/$(DESIGN)_place.png
$(BUILD)/reports/$(DESIGN)_place.png: $(BUILD)/5_place.odb $(FLOW)/image.tcl
	@mkdir -p $(@D)
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/5_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=1.0 $(IMAGE) $(IMAGE_FLAGS) $(FLOW)/image.tcl,7_image)

flow: reports image

# ROUTED STAGES
# Each stage saves its database and DEF, and reports timing at both corners
# into reports/summary.txt.
ROUTE_TCL := $(COMMON_TCL) $(FLOW)/corners.tcl $(FLOW)/memory_clock.tcl $(FLOW)/stage_reports.tcl

.PHONY: cts global-route route final gds views stream-layout route-image equivalence-final

cts: $(BUILD)/6_1_cts.odb
$(BUILD)/6_1_cts.sum: $(BUILD)/5_place.odb FORCE
	$(call content_sum,$(BUILD)/5_place.def $(ROUTE_TCL) $(FLOW)/cts.tcl,$(FAST_LIB) $(MACRO_FAST_LIBS) $(CTS_BUF_LIST) $(CTS_CLUSTER_SIZE) $(CTS_MAX_SKEW) $(MEMORY_CLOCK_LEAD) $(MEMORY_TAP_BUFFER) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(MAX_DATA_TRANSITION_NS) $(MAX_CLOCK_TRANSITION_NS))
$(BUILD)/6_1_cts.odb: $(BUILD)/6_1_cts.sum
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/cts.tcl,6_1_cts)

global-route: $(BUILD)/6_2_grt.odb
$(BUILD)/6_2_grt.sum: $(BUILD)/6_1_cts.odb FORCE
	$(call content_sum,$(BUILD)/6_1_cts.def $(ROUTE_TCL) $(FLOW)/global_route.tcl,$(SIGNAL_LAYERS) $(ROUTING_LAYER_ADJUSTMENTS) $(ANTENNA_DIODE) $(ANTENNA_MARGIN) $(MAX_DATA_TRANSITION_NS) $(ROUTE_SLEW_MARGIN) $(if $(MAX_DATA_TRANSITION_NS),$(HOLD_SLACK_MARGIN)))
$(BUILD)/6_2_grt.odb: $(BUILD)/6_2_grt.sum
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/global_route.tcl,6_2_grt)

route: $(BUILD)/6_3_route.odb
$(BUILD)/6_3_route.sum: $(BUILD)/6_2_grt.odb FORCE
	$(call content_sum,$(BUILD)/6_2_grt.def $(ROUTE_TCL) $(FLOW)/route.tcl $(if $(MAX_DATA_TRANSITION_NS),$(FLOW)/route_repair.tcl),$(SIGNAL_LAYERS) $(RCX_RULES) $(if $(MAX_DATA_TRANSITION_NS),$(MAX_DATA_TRANSITION_NS) $(ROUTE_SLEW_MARGIN)))
$(BUILD)/6_3_route.odb: $(BUILD)/6_3_route.sum
	$(call run_logged,$(PNR) $(PNR_ROUTE_FLAGS) $(FLOW)/route.tcl,6_3_route)

final: $(BUILD)/6_final.odb
$(BUILD)/6_final.sum: $(BUILD)/6_3_route.odb FORCE
	$(call content_sum,$(BUILD)/6_3_route.def $(ROUTE_TCL) $(FLOW)/finish.tcl,$(FILL_CELLS) $(RCX_RULES))
$(BUILD)/6_final.odb: $(BUILD)/6_final.sum
	$(call run_logged,$(PNR) $(PNR_FLAGS) $(FLOW)/finish.tcl,6_final)

gds: $(BUILD)/6_final.gds
$(BUILD)/6_final.gds: $(BUILD)/6_final.odb $(FLOW)/gds.py
	$(call run_logged,$(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(BUILD)/6_final.def -rd gds_file=$@ -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd "cell_gds_files=$(CELL_GDS)" -rd layer_map=$(LAYER_MAP),6_gds)

# Each corner's view comes from a session of its own.
VIEW_LIBS := $(foreach c,$(VIEW_CORNERS),$(BUILD)/$(DESIGN)_$(c).lib)
views: $(VIEW_LIBS)
$(BUILD)/$(DESIGN)_%.lib: $(BUILD)/6_final.odb $(FLOW)/views.tcl $(FLOW)/corners.tcl $(COMMON_TCL)
	$(call run_logged,VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) $(FLOW)/views.tcl,6_view_$*)

route-image: $(BUILD)/reports/$(DESIGN)_route.png
$(BUILD)/reports/$(DESIGN)_route.png: $(BUILD)/6_final.odb $(FLOW)/image.tcl
	@mkdir -p $(@D)
	$(call run_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=1.0 $(IMAGE) $(IMAGE_FLAGS) $(FLOW)/image.tcl,7_route_image)

stream-layout: gds abstract views route-image


equivalence-final: $(BUILD)/6_final.odb
	$(call run_logged,EQUIV_DIR=$(BUILD)/equivalence_final EQUIV_NETLIST=$(BUILD)/6_final_equiv.v $(EQUIV),8_equivalence_final)

# CHECKS
equivalence: $(BUILD)/5_place.v
	$(call run_logged,EQUIV_DIR=$(BUILD)/equivalence EQUIV_NETLIST=$(BUILD)/5_place_equiv.v $(EQUIV),8_equivalence)

# Either design may be a DEF, such as a case kept in tests/cases.
CHECK_FLOORPLAN ?= $(BUILD)/2_floorplan.odb
CHECK_PLACED    ?= $(BUILD)/5_place.odb
check-floorplan: $(CHECK_FLOORPLAN) $(CHECK_PLACED)
	CHECK_STAGE=floorplan CHECK_DESIGN=$(CHECK_FLOORPLAN) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl
	CHECK_STAGE=placed CHECK_DESIGN=$(CHECK_PLACED) $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl

ci-flow: place check-floorplan equivalence

clean-$(DESIGN):
	rm -rf $(BUILD)

include flow/pbl_top/pbl_top.mk
include eco/eco.mk
include grade/grade.mk
include rel13/rel13.mk
include eco/rel14/rel14.mk
include eco/rel15/rel15.mk
include flow/handoff/handoff.mk
include scripts/checks.mk
include proofs/proofs.mk

# DOCUMENT PICTURES
# The README's pictures of both routed levels, drawn coarser than the reports'.
# A speed grade's pictures carry its name (DOC_IMAGE_GRADE).
DOC_IMAGE_GRADE ?=
.PHONY: doc-images
doc-images: $(BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(BUILD)/6_final.def IMAGE_FILE=doc/images/pbl_stream$(DOC_IMAGE_GRADE)_route_small.png \
	  IMAGE_RESOLUTION=3.0 $(IMAGE) $(IMAGE_FLAGS) $(FLOW)/image.tcl > $(BUILD)/logs/doc_image.log 2>&1
	QT_QPA_PLATFORM=offscreen $(TOP_ENV) IMAGE_DEF=$(TOP_BUILD)/6_final.def IMAGE_FILE=doc/images/pbl_top$(DOC_IMAGE_GRADE)_route_small.png \
	  IMAGE_RESOLUTION=5.0 $(IMAGE) $(IMAGE_FLAGS) $(TOP_FLOW)/image.tcl > $(TOP_BUILD)/logs/doc_image.log 2>&1

# CONTINUOUS INTEGRATION
# The repository's test command: the function checks of both levels in
# release 1.0 with coverage and in release 1.5's 140 MHz grade with mutants,
# the design and lock checks of 1.5's 160 MHz grade, release 1.4's unit cases
# and proofs, the partition's flow through placement
# with its floorplan check and equivalence for release 1.0 and both grades of
# 1.5, release 1.3's
# reconstruction unit testbench with its cases, the early constraint checks of
# both levels and of the 1.5 partitions on their placements, the own checks on
# their bad cases, and the proofs with theirs.
SIGNOFF      := signoff
SIGNOFF_JOBS := 7
CI_FUNCTION  := lock,design,bench,coverage,mutants
CI_HANG      := lock,design,bench,mutants
CI_GRADE     := lock,design,bench
CI_13        := lock,design,bench,mutants
CI_15        := lock,design,bench,mutants
CI_15_160    := lock,design

.PHONY: ci ci-layout ci-function ci-function-top ci-function-stream ci-function-top-hang ci-function-stream-hang \
  ci-function-top-160 ci-function-stream-160 ci-layout-160 ci-function-top-13 ci-function-stream-13 ci-layout-13 \
  ci-function-top-15-140 ci-function-stream-15-140 ci-function-top-15-160 ci-function-stream-15-160 \
  ci-cases-13 ci-cases-14 ci-layout-15 ci-early ci-bad-cases
ci:
	$(MAKE) --no-print-directory hang-sources grade-sources rel13-sources rel14-sources rel15-sources
	$(MAKE) --no-print-directory -j 9 ci-function-top ci-function-stream ci-function-top-15-140 ci-function-stream-15-140 \
	  ci-function-top-15-160 ci-function-stream-15-160 ci-layout ci-layout-15 ci-cases-13 ci-cases-14

# The layout part runs beside the function checks, one step after another.
ci-layout:
	$(MAKE) --no-print-directory -j 1 ci-flow ci-early ci-bad-cases proofs proofs-cases

# The two levels' function checks run side by side, each on half the cores.
ci-function:
	$(MAKE) --no-print-directory -j 2 ci-function-top ci-function-stream

ci-function-top:
	$(SIGNOFF) run signoff/pbl_top.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top

ci-function-stream:
	$(SIGNOFF) run signoff/pbl_stream.toml --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream

# Release 1.1's function checks on the patched copies. CI leaves them out,
# since the 140 MHz grade of release 1.5 is 1.1's function with three mends.
ci-function-top-hang: hang-sources
	$(SIGNOFF) run signoff/pbl_top_hang.toml --only $(CI_HANG) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_hang

ci-function-stream-hang: hang-sources
	$(SIGNOFF) run signoff/pbl_stream_hang.toml --only $(CI_HANG) -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_hang

# The 160 MHz grade's function checks of release 1.2, on release 1.1's RTL.
# CI leaves them out, since release 1.5's 160 MHz grade runs its bench at the
# same period.
ci-function-top-160: grade-sources
	$(SIGNOFF) run signoff/pbl_top_160.toml --only $(CI_GRADE) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_160

ci-function-stream-160: grade-sources
	$(SIGNOFF) run signoff/pbl_stream_160.toml --only $(CI_GRADE) -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_160

# Release 1.3's function checks with its mutants, since its RTL adds to 1.1's.
# CI leaves them out, since release 1.5's 160 MHz grade holds 1.3's sources
# with 1.4's and 1.5's patches.
ci-function-top-13: rel13-sources
	$(SIGNOFF) run signoff/pbl_top_13.toml --only $(CI_13) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_13

ci-function-stream-13: rel13-sources
	$(SIGNOFF) run signoff/pbl_stream_13.toml --only $(CI_13) -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_13

# Release 1.5's function checks with their mutants in the 140 MHz grade. The
# 160 MHz grade's bench and mutants are left to make signoff, as release 1.3's
# were, to hold CI's time: with them CI took over 4,400 s and had not ended.
ci-function-top-15-140: rel15-sources-140
	$(SIGNOFF) run signoff/pbl_top_15_140.toml --only $(CI_15) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_15_140

ci-function-stream-15-140: rel15-sources-140
	$(SIGNOFF) run signoff/pbl_stream_15_140.toml --only $(CI_15) -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_15_140

ci-function-top-15-160: rel15-sources-160
	$(SIGNOFF) run signoff/pbl_top_15_160.toml --only $(CI_15_160) -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_15_160

ci-function-stream-15-160: rel15-sources-160
	$(SIGNOFF) run signoff/pbl_stream_15_160.toml --only $(CI_15_160) -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_15_160

# Release 1.4's unit testbench of the hang write, the proofs of the mutant
# survivors and the clock gate check on 1.4's RTL, each with its bad cases.
ci-cases-14: rel14-sources
	$(MAKE) --no-print-directory -j 1 rel14-unit-hang rel14-hang-cases rel14-proofs rel14-proofs-cases rel14-clock-gate-cases

# Release 1.3's partition through placement, with spare cells and local tie
# cells, and its early checks. CI leaves it out, since release 1.5's 160 MHz
# grade takes the same flow at the same period.
ci-layout-13: rel13-place
	$(REL13_MAKE) check-floorplan equivalence
	$(SIGNOFF) run signoff/pbl_stream_13.toml --early $(REL13_BUILD)/5_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_13_early

# Release 1.3's reconstruction unit testbench with the read-back cases.
ci-cases-13: rel13-sources
	$(MAKE) --no-print-directory rel13-unit-recon rel13-read-back-cases

# Release 1.5's partitions through placement in both grades, with their
# early checks.
ci-layout-15: rel15-place-140 rel15-place-160
	$(REL15_140_MAKE) check-floorplan equivalence
	$(REL15_160_MAKE) check-floorplan equivalence
	$(SIGNOFF) run signoff/pbl_stream_15_140.toml --early $(REL15_140_BUILD)/5_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_15_140_early
	$(SIGNOFF) run signoff/pbl_stream_15_160.toml --early $(REL15_160_BUILD)/5_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_15_160_early

# The grade's partition through placement at 6.25 ns, with its early checks.
# CI leaves it out, since release 1.3 and release 1.5's 160 MHz grade take the
# same flow at the same period.
ci-layout-160: grade-place
	$(GRADE_MAKE) check-floorplan equivalence
	$(SIGNOFF) run signoff/pbl_stream_160.toml --early $(GRADE_BUILD)/5_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_160_early

# The top is judged on its placement, where the scan outputs that its own
# constraints name are driven.
ci-early: place views top-place
	$(SIGNOFF) run signoff/pbl_stream.toml --early $(BUILD)/5_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_stream_early
	$(SIGNOFF) run signoff/pbl_top.toml --early $(TOP_BUILD)/5_place.def -j $(SIGNOFF_JOBS) --out build/signoff/ci_top_early

# Each own check must reject its bad case with its own finding, not a crash.
ci-bad-cases: handoff-sdc-case
	@mkdir -p build/ci
	! CHECK_STAGE=floorplan CHECK_DESIGN=tests/cases/bad_floorplan.def $(PNR) $(PNR_FLAGS) scripts/check_floorplan.tcl > build/ci/bad_floorplan.log 2>&1
	grep -q "failures in tests/cases/bad_floorplan.def" build/ci/bad_floorplan.log
	! python3 scripts/check_tm2_spacing.py tests/cases/tm2_spacing_bad.def > build/ci/bad_tm2_spacing.log 2>&1
	grep -q "closer than 5 um" build/ci/bad_tm2_spacing.log
	$(MAKE) --no-print-directory check-unit-size-case
	$(MAKE) --no-print-directory lane-capture-doc-case
	$(MAKE) --no-print-directory check-clock-gates-cases
	$(MAKE) --no-print-directory check-clock-slew-case
	$(MAKE) --no-print-directory check-revision-case
	$(MAKE) --no-print-directory spare-cells-case

# SIGN-OFF
# Release 1.5 in both grades from its sources to GDS, each laid out anew. The
# layouts are built one after another first. The grades' sign-off runs then
# go side by side, each grade's partition before its top, whose levels check
# reads the partition's run, and the own checks of each grade follow.
# SIGNOFF_RELEASES can also name the layouts that the flow still builds
# anew, 1.0, 1.2 and 1.3, whose final DEF and netlists are then compared with
# the sums in runs/, and the constraints that sign-off reads for them. The
# ECOs of releases 1.1 and 1.4 run at the commits that released them. Every
# part runs even when an earlier one fails, and the target fails if any did.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the runs.
SIGNOFF_OUT      := build/signoff
SIGNOFF_FLAGS    ?=
SIGNOFF_RELEASES ?= 1.5-140 1.5-160
SIGNOFF_CHAINS   ?= 2

signoff_run = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/$(1) | sed 's/^/$(1): /'

.PHONY: signoff signoff-layouts signoff-runs-1.0 signoff-runs-1.2 signoff-runs-1.3 signoff-runs-1.5-140 signoff-runs-1.5-160 \
  signoff-stream signoff-top signoff-checks signoff-checks-1.0 layouts-1.0 layouts-1.2 layouts-1.3 layouts-1.5-140 layouts-1.5-160
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-layouts || status=1; \
	$(MAKE) --no-print-directory -j $(SIGNOFF_CHAINS) $(addprefix signoff-runs-,$(SIGNOFF_RELEASES)) || status=1; \
	for release in $(SIGNOFF_RELEASES); do \
	  $(MAKE) --no-print-directory -k signoff-checks-$$release || status=1; done; \
	exit $$status

signoff-layouts:
	$(MAKE) --no-print-directory -j 1 $(addprefix layouts-,$(SIGNOFF_RELEASES))
	$(if $(filter 1.0 1.2 1.3,$(SIGNOFF_RELEASES)),$(MAKE) --no-print-directory release-constraint-sums \
	  RELEASE_SDC_RELEASES="$(filter 1.0 1.2 1.3,$(SIGNOFF_RELEASES))")

layouts-1.0: stream-layout top-flow
	$(MAKE) --no-print-directory release-layout-sums RELEASE_LAYOUTS=1.0

layouts-1.2: grade-flow
	$(MAKE) --no-print-directory release-layout-sums RELEASE_LAYOUTS=1.2

layouts-1.3: rel13-flow
	$(MAKE) --no-print-directory release-layout-sums RELEASE_LAYOUTS=1.3

layouts-1.5-140: rel15-flow-140

layouts-1.5-160: rel15-flow-160

signoff-runs-1.0:
	@status=0; $(call signoff_run,pbl_stream) || status=1; $(call signoff_run,pbl_top) || status=1; exit $$status

signoff-runs-1.2:
	@status=0; $(call signoff_run,pbl_stream_160) || status=1; $(call signoff_run,pbl_top_160) || status=1; exit $$status

signoff-runs-1.3:
	@status=0; $(call signoff_run,pbl_stream_13) || status=1; $(call signoff_run,pbl_top_13) || status=1; exit $$status

signoff-runs-1.5-140:
	@status=0; $(call signoff_run,pbl_stream_15_140) || status=1; $(call signoff_run,pbl_top_15_140) || status=1; exit $$status

signoff-runs-1.5-160:
	@status=0; $(call signoff_run,pbl_stream_15_160) || status=1; $(call signoff_run,pbl_top_15_160) || status=1; exit $$status

signoff-stream: stream-layout
	$(call signoff_run,pbl_stream)

signoff-top: top-flow
	$(call signoff_run,pbl_top)

signoff-checks-1.0: signoff-checks
signoff-checks: CHECK_STREAM_OUT := $(SIGNOFF_OUT)/pbl_stream
signoff-checks: CHECK_TOP_OUT := $(SIGNOFF_OUT)/pbl_top
signoff-checks: checks top-lane-capture top-tm2-spacing

# RELEASED LAYOUTS
# Releases 1.0, 1.2 and 1.3 must rebuild byte for byte whatever later releases
# add to the flow and constraints. runs/release_layouts.sha1 holds the sums of
# their final DEF and netlists, written by make release-layout-sums-update
# from a build of the released commits. Its rows of release 1.1, an ECO that
# runs at its own commit, are no longer read.
RELEASE_LAYOUTS     ?= 1.0 1.2 1.3
RELEASE_FILES_1.0   := $(BUILD)/6_final.def $(BUILD)/6_final.v build/pbl_top/6_final.def build/pbl_top/6_final.v
RELEASE_FILES_1.2   := build/pbl_stream_160/6_final.def build/pbl_stream_160/6_final.v \
  build/pbl_top_160/6_final.def build/pbl_top_160/6_final.v
RELEASE_FILES_1.3   := build/pbl_stream_13/6_final.def build/pbl_stream_13/6_final.v \
  build/pbl_top_13/6_final.def build/pbl_top_13/6_final.v
RELEASE_SUMS        := runs/release_layouts.sha1

.PHONY: release-layout-sums release-layout-sums-update
release-layout-sums:
	@grep -F -f <(printf '%s\n' $(foreach release,$(RELEASE_LAYOUTS),$(RELEASE_FILES_$(release)))) $(RELEASE_SUMS) | sha1sum -c - \
	  || { echo "RELEASE LAYOUT FAIL: release $(RELEASE_LAYOUTS) no longer rebuilds byte for byte"; exit 1; }

release-layout-sums-update:
	sha1sum $(RELEASE_FILES_1.0) $(RELEASE_FILES_1.2) $(RELEASE_FILES_1.3) > $(RELEASE_SUMS)

# RELEASED CONSTRAINTS
# The constraints that sign-off reads for releases 1.0 to 1.3 must stay the
# same whatever later releases add to them. Each configuration's files are read
# in each mode with its settings on its final layout and written back out, and
# runs/release_constraints.sha1 holds the sums of what release 1.2's commit
# wrote for 1.0 to 1.2 and release 1.3's for 1.3, made by make
# release-constraint-sums-update. RELEASE_SDC_RELEASES picks releases.
RELEASE_SDC_DIR      := build/release_constraints
RELEASE_SDC_SUMS     := runs/release_constraints.sha1
RELEASE_SDC_RELEASES ?= 1.0 1.2 1.3
RELEASE_SDC_MODES    := func shift
release_sdc_configs_1.0 := pbl_stream pbl_top
release_sdc_configs_1.2 := pbl_stream_160 pbl_top_160
release_sdc_configs_1.3 := pbl_stream_13 pbl_top_13
RELEASE_SDC_CONFIGS  := $(foreach release,$(RELEASE_SDC_RELEASES),$(release_sdc_configs_$(release)))
release_sdc_build_pbl_stream      := $(BUILD)
release_sdc_build_pbl_top         := build/pbl_top
release_sdc_build_pbl_stream_160  := build/pbl_stream_160
release_sdc_build_pbl_top_160     := build/pbl_top_160
release_sdc_build_pbl_stream_13   := build/pbl_stream_13
release_sdc_build_pbl_top_13      := build/pbl_top_13
release_sdc_env = BUILD_DIR=$(release_sdc_build_$(1)) CORE_PERIOD_NS=$(if $(filter %_160,$(1)),$(GRADE_PERIOD_NS))$(if $(filter %_13,$(1)),$(REL13_PERIOD_NS)) \
  $(if $(filter %_13,$(1)),MAX_DATA_TRANSITION_NS=1.0 MAX_CLOCK_TRANSITION_NS=0.5) \
  $(if $(filter pbl_top%,$(1)),SDC_FILE="$(TOP_LAYOUT_SDC)" \
  MACRO_SLOW_LIBS=$(release_sdc_build_$(subst pbl_top,pbl_stream,$(1)))/pbl_stream_slow.lib)
RELEASE_SDC_FILES    := $(foreach config,$(RELEASE_SDC_CONFIGS),$(foreach mode,$(RELEASE_SDC_MODES),$(RELEASE_SDC_DIR)/$(config)_$(mode).sdc))

.PHONY: release-constraint-files release-constraint-sums release-constraint-sums-update
release-constraint-files:
	@mkdir -p $(RELEASE_SDC_DIR)
	@$(foreach config,$(RELEASE_SDC_CONFIGS),$(foreach mode,$(RELEASE_SDC_MODES),\
	  $(call release_sdc_env,$(config)) SUM_MODE=$(mode) SUM_FILE=$(RELEASE_SDC_DIR)/$(config)_$(mode).sdc \
	  $(PNR) $(PNR_FLAGS) scripts/constraint_sums.tcl > $(RELEASE_SDC_DIR)/$(config)_$(mode).log 2>&1 \
	  || { tail -5 $(RELEASE_SDC_DIR)/$(config)_$(mode).log; exit 1; };))

release-constraint-sums: release-constraint-files
	@grep -F -f <(printf '  build/release_constraints/%s\n' $(notdir $(RELEASE_SDC_FILES))) $(RELEASE_SDC_SUMS) \
	  | sed 's#  build/release_constraints/#  $(RELEASE_SDC_DIR)/#' | sha1sum -c - \
	  || { echo "RELEASE CONSTRAINTS FAIL: sign-off reads other constraints for release $(RELEASE_SDC_RELEASES)"; exit 1; }

release-constraint-sums-update: release-constraint-files
	sha1sum $(RELEASE_SDC_FILES) > $(RELEASE_SDC_SUMS)

# The clock gate check runs its workload with a hang time set, from release
# 1.1 on.
CHECK_HANG_TIME := 40
