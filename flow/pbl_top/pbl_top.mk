# TOP LEVEL
TOP_BUILD := build/pbl_top
TOP_FLOW  := flow/pbl_top
TOP_SDC   := constraints/pbl_top.sdc

# The partition's own module is left out, so that synthesis takes the Liberty
# cell of the hardened block in its place. Modules the top does not use are ignored.
TOP_RTL   := $(filter-out rtl/pbl_stream.sv,$(sort $(wildcard rtl/*.sv)))

# PARTITION VIEWS
# The partitions are hardened blocks, seen by synthesis and layout through their
# abstract and Liberty views alone. Each can be pointed at other views.
TOP_PARTITION_LEF ?= build/pbl_stream/pbl_stream.lef
TOP_PARTITION_LIB ?= build/pbl_stream/pbl_stream_slow.lib
TOP_PARTITION_FAST_LIB ?= build/pbl_stream/pbl_stream_fast.lib

# SYNTHESIS
# Every unit that the floorplan fences keeps its hierarchy, so that all of its
# cells, gates included, carry the instance's name. The reset synchronizers and
# the slices must also stay apart, or synthesis would share one copy between
# partitions or bands and pull it away from the pins it serves.
TOP_NETLIST      := $(TOP_BUILD)/1_synth.v
TOP_KEEP_MODULES := pbl_lane_rx pbl_regs pbl_ctl_split pbl_out_merge pbl_merge_stage pbl_skid_buffer \
  pbl_pipe_fifo pbl_stream_slice pbl_rst_sync pbl_async_fifo pbl_sync

# KEPT CELLS
# Instance patterns, such as u_regs/gen_revision*, that layout keeps with their
# nets as synthesis left them, from the floorplan on. None by default. The marks
# are held in the databases and not in DEF, so the sums of the stages up to
# placement take the setting.
TOP_KEEP_CELLS :=

# REGIONS
# Instance name prefixes of the merge and split levels. The merge's pair stages
# and the split's slices for each pair of partitions face the partitions, so they
# form the first level in each band. The port stages form the last level, with
# the few gates of the split that choose between the two halves.
TOP_FIRST_LEVEL_NORTH := u_spec_merge/gen_pair[0].u_stage/ u_blank_merge/gen_pair[0].u_stage/ u_ctl_split/gen_half[0].u_slice/
TOP_FIRST_LEVEL_SOUTH := u_spec_merge/gen_pair[1].u_stage/ u_blank_merge/gen_pair[1].u_stage/ u_ctl_split/gen_half[1].u_slice/
TOP_LAST_LEVEL        := u_spec_merge/u_final_stage/ u_blank_merge/u_final_stage/ u_ctl_split/u_port_slice/ u_ctl_split/_

# CONSTRAINTS
# The scan outputs get their own file, because they are driven only once the
# chains are stitched. Synthesis reads the main file alone.
TOP_SCAN_SDC   := constraints/pbl_top_scan.sdc
TOP_LAYOUT_SDC := $(TOP_SDC) $(TOP_SCAN_SDC)

# FLOORPLAN
# The die is frozen with the RTL. Two 20.16 um margins, the 60 um west strip,
# two partitions of 1,197.60 um with a 29.76 um channel and the 80 um east strip
# give 2,605.44 um on the site grid, and 1.5 times that on the row grid gives
# 3,908.52 um. The floorplan stops if the partition's abstract no longer
# yields this outline.
TOP_DIE_SIZE := 2605.44 3908.52

# PLACEMENT
# TOP_ROW_HALO widens the strip without rows beside each partition (1 um if
# empty).
TOP_ROW_HALO           ?=
TOP_PLACE_DENSITY      := 0.60
TOP_REGION_UTILIZATION := 50

# CLOCK TREE
TOP_CTS_BUF_LIST     := sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
TOP_CTS_CLUSTER_SIZE := 8
TOP_CTS_MAX_SKEW     := 0.15
TOP_SETUP_MARGIN     := 0.1
TOP_HOLD_MARGIN      := 0.1
TOP_HOLD_SETUP_MARGIN :=

# CLOCK TRUNKS
# Where CLOCK_TRUNKS is set, the nets from the clock ports to the root muxes
# are built as clocks. Repeaters stand 400 um apart and are sized for 0.3 ns
# at the slow corner on placement's wire estimate, which leaves room below a
# clock transition limit of 0.5 ns for the routed wires.
CLOCK_TRUNKS         ?=
TOP_TRUNK_BUFFERS    := sg13g2_buf_8 sg13g2_buf_16
TOP_TRUNK_PITCH      := 400
TOP_TRUNK_MAX_SLEW   := 0.3

# ROUTING
# Signals stop at TopMetal1, since TopMetal2 carries the chip supply. The top
# fills a sixth of its tracks, but the gcells along the partitions' edges are
# part blocked. With 20% held back on Metal2 the global route still overflowed
# there by one or two tracks, so only a tenth or less is held back.
TOP_SIGNAL_LAYERS        := Metal2-TopMetal1
TOP_LAYER_ADJUSTMENTS    := Metal2 0.1 Metal3 0.1 Metal4 0.05 Metal5 0.05 TopMetal1 0.05
TOP_ANTENNA_MARGIN       := 10

# LONG NETS
# With LONG_NET_REPAIR set, the data nets of the register read-back, the stream
# slices, the control split and merge and the scan outputs that span
# TOP_LONG_NET_LENGTH um or more are driven by buffers or inverters sized to
# keep every pin within TOP_LONG_NET_SLEW ns on the global routes, repeated at
# TOP_LONG_NET_SPACING um at most, and kept to TOP_LONG_NET_LAYERS (all
# signal layers if empty). The sizes take Metal4 to TopMetal1 at the
# capacitance that extraction gives them at the slow corner,
# TOP_LONG_NET_WIRE_CAP fF/um. The run record *Long top nets* derives these
# figures, and why release 1.3 leaves the layer range empty.
LONG_NET_REPAIR        ?=
TOP_LONG_NET_LAYERS    :=
TOP_LONG_NET_LENGTH    := 200
TOP_LONG_NET_SPACING   := 1500
TOP_LONG_NET_SLEW      := 0.4
TOP_LONG_NET_BUFFER    := sg13g2_buf_4
TOP_LONG_NET_WIRE_CAP  := 0.22
TOP_LONG_NET_ENV := $(if $(LONG_NET_REPAIR),LONG_NET_REPAIR=1 LONG_NET_LAYERS=$(TOP_LONG_NET_LAYERS) \
  LONG_NET_LENGTH=$(TOP_LONG_NET_LENGTH) LONG_NET_SPACING=$(TOP_LONG_NET_SPACING) LONG_NET_SLEW=$(TOP_LONG_NET_SLEW) \
  LONG_NET_BUFFER=$(TOP_LONG_NET_BUFFER) LONG_NET_WIRE_CAP=$(TOP_LONG_NET_WIRE_CAP) NET_LAYERS_TCL=$(NET_LAYERS_TCL))
TOP_LONG_NET_FILES := $(if $(LONG_NET_REPAIR),$(TOP_FLOW)/long_nets.tcl $(NET_LAYERS_TCL))

TOP_ENV = DESIGN=pbl_top BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
  SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
  RTL_FILES="$(TOP_RTL)" SDC_FILE="$(TOP_LAYOUT_SDC)" \
  MACRO_LEFS=$(TOP_PARTITION_LEF) MACRO_SLOW_LIBS=$(TOP_PARTITION_LIB) MACRO_FAST_LIBS=$(TOP_PARTITION_FAST_LIB) \
  DIE_SIZE="$(TOP_DIE_SIZE)" SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) PLACE_DENSITY=$(TOP_PLACE_DENSITY) REGION_UTILIZATION=$(TOP_REGION_UTILIZATION) \
  FIRST_LEVEL_NORTH="$(TOP_FIRST_LEVEL_NORTH)" FIRST_LEVEL_SOUTH="$(TOP_FIRST_LEVEL_SOUTH)" LAST_LEVEL="$(TOP_LAST_LEVEL)" \
  CTS_BUF_LIST="$(TOP_CTS_BUF_LIST)" CTS_CLUSTER_SIZE=$(TOP_CTS_CLUSTER_SIZE) CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) \
  TRUNK_BUFFERS="$(TOP_TRUNK_BUFFERS)" TRUNK_PITCH=$(TOP_TRUNK_PITCH) TRUNK_MAX_SLEW=$(TOP_TRUNK_MAX_SLEW) \
  SETUP_SLACK_MARGIN=$(TOP_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(TOP_HOLD_MARGIN) HOLD_SETUP_MARGIN=$(TOP_HOLD_SETUP_MARGIN) \
  ROUTING_LAYER_ADJUSTMENTS="$(TOP_LAYER_ADJUSTMENTS)" ANTENNA_MARGIN=$(TOP_ANTENNA_MARGIN) \
  KEEP_CELLS="$(TOP_KEEP_CELLS)" ROW_HALO=$(TOP_ROW_HALO) $(TOP_LONG_NET_ENV)

define top_step
mkdir -p $(TOP_BUILD)/logs
$(TOP_ENV) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-global-route top-route top-final top-gds \
  top-image top-route-image top-views top-tm2-spacing top-lane-capture top-lane-capture-case top-flow \
  top-layout clean-pbl_top lane-capture-doc lane-capture-doc-case

# STAGES
# Each stage starts from the database of the one before it. A stage reruns
# only when the sum of its input files and settings changes, so make restarts
# the flow from the stage whose inputs changed.
TOP_STAGE_TCL := $(FLOW_COMMON)/stage.tcl $(TOP_FLOW)/corners.tcl $(TOP_FLOW)/reports.tcl $(TOP_LAYOUT_SDC)

top-synth: $(TOP_NETLIST)
$(TOP_BUILD)/1_synth.sum: $(TOP_PARTITION_LIB) FORCE
	$(call content_sum,$(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LIB) $(SYNTH_SCRIPT),$(SYNTH) $(SLOW_LIB) $(DONT_USE_CELLS) $(TOP_KEEP_MODULES) $(CORE_PERIOD_NS) $(MAX_DATA_TRANSITION_NS) $(MAX_CLOCK_TRANSITION_NS))
$(TOP_NETLIST): $(TOP_BUILD)/1_synth.sum
	$(call top_step,SDC_FILE=$(TOP_SDC) $(SYNTH) $(SYNTH_SCRIPT),1_synth)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.sum: $(TOP_NETLIST) $(TOP_PARTITION_LEF) FORCE
	$(call content_sum,$(TOP_NETLIST) $(TOP_PARTITION_LEF) $(TOP_FLOW)/floorplan.tcl $(TOP_FLOW)/scan.tcl $(TOP_STAGE_TCL),$(TOP_DIE_SIZE) $(TOP_REGION_UTILIZATION) $(TOP_ROW_HALO) $(TOP_FIRST_LEVEL_NORTH) $(TOP_FIRST_LEVEL_SOUTH) $(TOP_LAST_LEVEL) $(TOP_KEEP_CELLS))
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/2_floorplan.sum
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/floorplan.tcl,2_floorplan)

top-pdn: $(TOP_BUILD)/3_pdn.odb
$(TOP_BUILD)/3_pdn.sum: $(TOP_BUILD)/2_floorplan.odb FORCE
	$(call content_sum,$(TOP_BUILD)/2_floorplan.def $(TOP_FLOW)/pdn.tcl $(TOP_STAGE_TCL),$(TOP_KEEP_CELLS))
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/3_pdn.sum
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/pdn.tcl,3_pdn)

top-place: $(TOP_BUILD)/5_place.odb
$(TOP_BUILD)/5_place.sum: $(TOP_BUILD)/3_pdn.odb FORCE
	$(call content_sum,$(TOP_BUILD)/3_pdn.def $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan.tcl $(TOP_STAGE_TCL) $(SPARE_TCL) $(if $(MAX_DATA_TRANSITION_NS),$(FLOW_COMMON)/tie_nets.tcl),$(TOP_PLACE_DENSITY) $(TOP_SIGNAL_LAYERS) $(TOP_KEEP_CELLS) $(SPARE_REACH) $(MAX_DATA_TRANSITION_NS) $(MAX_CLOCK_TRANSITION_NS) $(if $(MAX_DATA_TRANSITION_NS),$(TIE_MAX_PINS) $(TIE_SPAN)))
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_place.sum
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/place.tcl,5_place)

top-cts: $(TOP_BUILD)/6_1_cts.odb
$(TOP_BUILD)/6_1_cts.sum: $(TOP_BUILD)/5_place.odb $(TOP_PARTITION_FAST_LIB) FORCE
	$(call content_sum,$(TOP_BUILD)/5_place.def $(TOP_PARTITION_FAST_LIB) $(TOP_FLOW)/cts.tcl $(if $(CLOCK_TRUNKS),$(TOP_FLOW)/trunks.tcl) $(TOP_STAGE_TCL),$(TOP_CTS_BUF_LIST) $(TOP_CTS_CLUSTER_SIZE) $(TOP_CTS_MAX_SKEW) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_SETUP_MARGIN) $(TOP_SIGNAL_LAYERS) $(if $(CLOCK_TRUNKS),$(CLOCK_TRUNKS) $(TOP_TRUNK_BUFFERS) $(TOP_TRUNK_PITCH) $(TOP_TRUNK_MAX_SLEW)))
$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/6_1_cts.sum
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/cts.tcl,6_1_cts)

top-global-route: $(TOP_BUILD)/6_2_grt.odb
$(TOP_BUILD)/6_2_grt.sum: $(TOP_BUILD)/6_1_cts.odb FORCE
	$(call content_sum,$(TOP_BUILD)/6_1_cts.def $(TOP_FLOW)/global_route.tcl $(TOP_STAGE_TCL) $(TOP_LONG_NET_FILES),$(TOP_LAYER_ADJUSTMENTS) $(TOP_ANTENNA_MARGIN) $(ANTENNA_DIODE) $(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_SETUP_MARGIN) $(TOP_SIGNAL_LAYERS) $(TOP_LONG_NET_ENV))
$(TOP_BUILD)/6_2_grt.odb: $(TOP_BUILD)/6_2_grt.sum
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/global_route.tcl,6_2_grt)

top-route: $(TOP_BUILD)/6_3_route.odb
$(TOP_BUILD)/6_3_route.sum: $(TOP_BUILD)/6_2_grt.odb FORCE
	$(call content_sum,$(TOP_BUILD)/6_2_grt.def $(TOP_FLOW)/route.tcl $(TOP_STAGE_TCL),$(TOP_SETUP_MARGIN) $(TOP_HOLD_MARGIN) $(TOP_HOLD_SETUP_MARGIN) $(TOP_SIGNAL_LAYERS))
$(TOP_BUILD)/6_3_route.odb: $(TOP_BUILD)/6_3_route.sum
	$(call top_step,$(PNR) $(PNR_ROUTE_FLAGS) $(TOP_FLOW)/route.tcl,6_3_route)

top-final: $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/6_final.sum: $(TOP_BUILD)/6_3_route.odb FORCE
	$(call content_sum,$(TOP_BUILD)/6_3_route.def $(TOP_FLOW)/finish.tcl $(TOP_STAGE_TCL),$(FILL_CELLS))
$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/6_final.sum
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/finish.tcl,6_final)

# GDS
# The partitions' GDS fills their cells, and the kit's GDS the standard cells.
TOP_PARTITION_GDS ?= build/pbl_stream/6_final.gds
top-gds: $(TOP_BUILD)/6_final.gds
$(TOP_BUILD)/6_gds.sum: $(TOP_BUILD)/6_final.odb $(TOP_PARTITION_GDS) FORCE
	$(call content_sum,$(TOP_BUILD)/6_final.def $(TOP_PARTITION_GDS) $(TOP_FLOW)/gds.py,$(LAYER_MAP))
$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_gds.sum
	$(call top_step,$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(TOP_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(TOP_PARTITION_LEF)" -rd cell_gds_files=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd block_gds_files=$(TOP_PARTITION_GDS) -rd layer_map=$(LAYER_MAP),6_gds)

# HAND-OFF VIEWS
# The block's abstract, and its timing view at the slow and the fast corner,
# each corner in a session of its own.
TOP_VIEW_CORNERS := slow fast
TOP_VIEWS := $(TOP_BUILD)/pbl_top.lef $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP_BUILD)/pbl_top_$(corner).lib)
top-views: $(TOP_VIEWS)
$(TOP_BUILD)/pbl_top_%.lib: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/views.tcl $(TOP_STAGE_TCL)
	$(call top_step,VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) $(TOP_FLOW)/views.tcl,6_view_$*)
$(TOP_BUILD)/pbl_top.lef: $(TOP_BUILD)/pbl_top_slow.lib

# PICTURES
top-image: $(TOP_BUILD)/reports/pbl_top_place.png
$(TOP_BUILD)/reports/pbl_top_place.png: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/image.tcl
	mkdir -p $(@D)
	$(call top_step,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/5_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 $(IMAGE) $(IMAGE_FLAGS) $(TOP_FLOW)/image.tcl,6_image)

top-route-image: $(TOP_BUILD)/reports/pbl_top_route.png
$(TOP_BUILD)/reports/pbl_top_route.png: $(TOP_BUILD)/6_final.odb $(TOP_FLOW)/image.tcl
	mkdir -p $(@D)
	$(call top_step,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 $(IMAGE) $(IMAGE_FLAGS) $(TOP_FLOW)/image.tcl,7_route_image)

# CHECKS
top-tm2-spacing: $(TOP_BUILD)/6_final.odb
	python3 scripts/check_tm2_spacing.py $(TOP_BUILD)/6_final.def

# LANE CAPTURE
# Setup and hold at every capture flop and the clock minus data spread of each
# lane, at the slow and the fast corner, one corner a session, in the functional
# mode as sign-off sets it up. The case in
# tests/cases must fail on its spread, or the check has stopped seeing it.
TOP_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
lane_capture = SIGNOFF_MODE=func LANE_DESIGN=$(1) LANE_SDC=$(2) LANE_CORNER=$(3) LANE_LIBS="$(4)" \
  LANE_REPORT=$(TOP_BUILD)/reports/$(5)_$(3).rpt $(PNR) $(PNR_FLAGS) scripts/lane_capture_report.tcl

top-lane-capture: $(TOP_BUILD)/6_final.odb scripts/lane_capture_report.tcl
	mkdir -p $(TOP_BUILD)/reports
	status=0; \
	LANE_SPEF=$(TOP_BUILD)/6_final_slow.spef $(call lane_capture,$<,$(TOP_SDC),slow,$(SLOW_LIB) $(TOP_PARTITION_LIB),lane_capture) || status=1; \
	LANE_SPEF=$(TOP_BUILD)/6_final_fast.spef $(call lane_capture,$<,$(TOP_SDC),fast,$(TOP_FAST_LIB) $(TOP_PARTITION_FAST_LIB),lane_capture) || status=1; \
	exit $$status

top-lane-capture-case: tests/cases/lane_capture_bad.def tests/cases/lane_capture_bad.sdc scripts/lane_capture_report.tcl
	mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	for corner in slow fast; do \
	  libs=$$([ $$corner = slow ] && echo $(SLOW_LIB) || echo $(TOP_FAST_LIB)); \
	  if $(call lane_capture,$<,tests/cases/lane_capture_bad.sdc,$$corner,$$libs,lane_capture_case) \
	    > $(TOP_BUILD)/logs/lane_capture_case_$$corner.log 2>&1; then \
	    echo "lane capture check passed the bad case at $$corner"; exit 1; \
	  fi; \
	  grep -q '^FAIL lane 0 clock minus data spread' $(TOP_BUILD)/logs/lane_capture_case_$$corner.log || \
	    { tail -5 $(TOP_BUILD)/logs/lane_capture_case_$$corner.log; exit 1; }; \
	  echo "lane capture check fails the bad case at $$corner, as it must"; \
	done

# LANE CAPTURE DOCUMENT
# The two corners' reports become doc/lane_capture.rst. The reports do not say
# which run made the layout, so the run and its commit must be named, for example
# make lane-capture-doc LANE_CAPTURE_RUN="sign-off run" LANE_CAPTURE_COMMIT=90d3c26
LANE_CAPTURE_RUN    ?=
LANE_CAPTURE_COMMIT ?=
lane_capture_doc = python3 scripts/lane_capture_doc.py --slow $(1) --fast $(2) \
  --run "$(LANE_CAPTURE_RUN)" --commit "$(LANE_CAPTURE_COMMIT)" --output $(3)

lane-capture-doc:
	$(call lane_capture_doc,$(TOP_BUILD)/reports/lane_capture_slow.rpt,$(TOP_BUILD)/reports/lane_capture_fast.rpt,doc/lane_capture.rst)

# The case is a slow report cut off inside lane 2, which must stop the document.
lane-capture-doc-case: LANE_CAPTURE_RUN := case
lane-capture-doc-case: LANE_CAPTURE_COMMIT := none
lane-capture-doc-case:
	mkdir -p build/ci
	if $(call lane_capture_doc,tests/cases/lane_capture_truncated.rpt,tests/cases/lane_capture_truncated.rpt,build/ci/lane_capture_case.rst) \
	  > build/ci/lane_capture_doc_case.log 2>&1; then \
	  echo "lane capture document was written from a truncated report"; exit 1; fi
	grep -q 'ends inside lane 2' build/ci/lane_capture_doc_case.log || { cat build/ci/lane_capture_doc_case.log; exit 1; }
	echo "lane capture document fails on the truncated report, as it must"

top-layout: top-gds top-views top-route-image top-tm2-spacing
top-flow: top-layout top-image top-lane-capture top-lane-capture-case

clean-pbl_top:
	rm -rf $(TOP_BUILD)
