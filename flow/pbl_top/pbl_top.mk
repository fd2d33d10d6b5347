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

# REGIONS
# Instance name prefixes of the merge and split levels. The merge's pair stages
# and the split's slices for each pair of partitions face the partitions, so they
# form the first level in each band. The port stages form the last level, with
# the few gates of the split that choose between the two halves.
TOP_FIRST_LEVEL_NORTH := u_spec_merge/gen_pair[0].u_stage/ u_blank_merge/gen_pair[0].u_stage/ u_ctl_split/gen_half[0].u_slice/
TOP_FIRST_LEVEL_SOUTH := u_spec_merge/gen_pair[1].u_stage/ u_blank_merge/gen_pair[1].u_stage/ u_ctl_split/gen_half[1].u_slice/
TOP_LAST_LEVEL        := u_spec_merge/u_final_stage/ u_blank_merge/u_final_stage/ u_ctl_split/u_port_slice/ u_ctl_split/_

# SETTINGS
TOP_PLACE_DENSITY      := 0.60
TOP_REGION_UTILIZATION := 50
TOP_ENV = DESIGN=pbl_top BUILD_DIR=$(TOP_BUILD) NETLIST=$(TOP_NETLIST) \
  SYNTH_STAGES=$(TOP_BUILD)/synth_stages SYNTH_KEEP_MODULES="$(TOP_KEEP_MODULES)" \
  RTL_FILES="$(TOP_RTL)" SDC_FILE=$(TOP_SDC) \
  MACRO_LEFS=$(TOP_PARTITION_LEF) MACRO_SLOW_LIBS=$(TOP_PARTITION_LIB) \
  SIGNAL_LAYERS=Metal2-TopMetal1 PLACE_DENSITY=$(TOP_PLACE_DENSITY) REGION_UTILIZATION=$(TOP_REGION_UTILIZATION) \
  FIRST_LEVEL_NORTH="$(TOP_FIRST_LEVEL_NORTH)" FIRST_LEVEL_SOUTH="$(TOP_FIRST_LEVEL_SOUTH)" LAST_LEVEL="$(TOP_LAST_LEVEL)"

define top_step
mkdir -p $(TOP_BUILD)/logs
$(TOP_ENV) $(1) > $(TOP_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1; }
endef

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-image top-tm2-spacing top-lane-capture top-lane-capture-case top-flow clean-pbl_top

# STAGES
top-synth: $(TOP_NETLIST)
$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC) $(TOP_PARTITION_LIB) $(SYNTH_SCRIPT) $(TOP_FLOW)/pbl_top.mk
	$(call top_step,$(SYNTH) $(SYNTH_SCRIPT),1_synth)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_PARTITION_LEF) $(TOP_FLOW)/floorplan.tcl $(FLOW_COMMON)/stage.tcl
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/floorplan.tcl,2_floorplan)

top-pdn: $(TOP_BUILD)/3_pdn.odb
$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_FLOW)/pdn.tcl
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/pdn.tcl,3_pdn)

top-place: $(TOP_BUILD)/5_place.odb
$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/3_pdn.odb $(TOP_FLOW)/place.tcl
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/place.tcl,5_place)

top-cts: $(TOP_BUILD)/6_cts.odb
$(TOP_BUILD)/6_cts.odb: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/cts.tcl
	$(call top_step,$(PNR) $(PNR_FLAGS) $(TOP_FLOW)/cts.tcl,6_cts)

top-image: $(TOP_BUILD)/reports/pbl_top_place.png
$(TOP_BUILD)/reports/pbl_top_place.png: $(TOP_BUILD)/5_place.odb $(TOP_FLOW)/image.tcl
	mkdir -p $(@D)
	$(call top_step,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(TOP_BUILD)/5_place.def IMAGE_FILE=$@ IMAGE_RESOLUTION=2.0 $(IMAGE) $(IMAGE_FLAGS) $(TOP_FLOW)/image.tcl,6_image)

# CHECKS
top-tm2-spacing: $(TOP_BUILD)/3_pdn.odb
	python3 scripts/check_tm2_spacing.py $(TOP_BUILD)/3_pdn.def

# LANE CAPTURE
# Setup and hold at every capture flop and the clock minus data spread of each
# lane, at the slow and the fast corner, one corner a session. The case in
# tests/cases must fail on its spread, or the check has stopped seeing it.
TOP_FAST_LIB := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
lane_capture = LANE_DESIGN=$(1) LANE_SDC=$(2) LANE_CORNER=$(3) LANE_LIBS="$(4)" \
  LANE_REPORT=$(TOP_BUILD)/reports/$(5)_$(3).rpt $(PNR) $(PNR_FLAGS) scripts/lane_capture_report.tcl

top-lane-capture: $(TOP_BUILD)/6_cts.odb scripts/lane_capture_report.tcl
	mkdir -p $(TOP_BUILD)/reports
	status=0; \
	$(call lane_capture,$<,$(TOP_SDC),slow,$(SLOW_LIB) $(TOP_PARTITION_LIB),lane_capture) || status=1; \
	$(call lane_capture,$<,$(TOP_SDC),fast,$(TOP_FAST_LIB) $(TOP_PARTITION_FAST_LIB),lane_capture) || status=1; \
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

top-flow: top-place top-cts top-image top-tm2-spacing top-lane-capture top-lane-capture-case

clean-pbl_top:
	rm -rf $(TOP_BUILD)
