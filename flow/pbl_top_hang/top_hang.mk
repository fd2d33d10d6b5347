# TOP ON THE RELEASE 1.1 PARTITION
# The top keeps release 1.0's routed database. It is copied into a build
# folder of its own, timed on the partition's 1.1 views and merged with the
# partition's 1.1 GDS.
TOP_HANG_BUILD := build/pbl_top_hang
TOP_HANG_FLOW  := flow/pbl_top_hang
TOP_HANG_FILES := 1_synth.v 6_final.odb 6_final.def 6_final.v 6_final.spef 6_final_slow.spef 6_final_fast.spef pbl_top.lef
TOP_HANG_ENV    = $(TOP_ENV) BUILD_DIR=$(TOP_HANG_BUILD) TOP_FLOW=$(TOP_FLOW) \
  MACRO_LEFS=$(HANG_BUILD)/pbl_stream.lef MACRO_SLOW_LIBS=$(HANG_BUILD)/pbl_stream_slow.lib \
  MACRO_FAST_LIBS=$(HANG_BUILD)/pbl_stream_fast.lib

.PHONY: top-hang-copy top-hang-timing top-hang-gds top-hang-layout

top-hang-copy: $(TOP_HANG_BUILD)/copy.done
$(TOP_HANG_BUILD)/copy.sum: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/pbl_top.lef FORCE
	$(call content_sum,$(addprefix $(TOP_BUILD)/,$(filter-out 6_final.odb,$(TOP_HANG_FILES))),)
$(TOP_HANG_BUILD)/copy.done: $(TOP_HANG_BUILD)/copy.sum
	cp $(addprefix $(TOP_BUILD)/,$(TOP_HANG_FILES)) $(TOP_HANG_BUILD)/
	cmp $(TOP_BUILD)/6_final.def $(TOP_HANG_BUILD)/6_final.def
	touch $@
$(addprefix $(TOP_HANG_BUILD)/,$(TOP_HANG_FILES)): $(TOP_HANG_BUILD)/copy.done

top-hang-timing: $(TOP_HANG_BUILD)/reports/6_final_hang_setup_slow.txt
$(TOP_HANG_BUILD)/reports/6_final_hang_setup_slow.txt: $(TOP_HANG_BUILD)/copy.done $(HANG_VIEW_LIBS) $(TOP_HANG_FLOW)/timing.tcl $(TOP_STAGE_TCL)
	@mkdir -p $(TOP_HANG_BUILD)/logs
	$(TOP_HANG_ENV) $(PNR) $(PNR_FLAGS) $(TOP_HANG_FLOW)/timing.tcl > $(TOP_HANG_BUILD)/logs/6_final_hang.log 2>&1 \
	  || { tail -20 $(TOP_HANG_BUILD)/logs/6_final_hang.log; exit 1; }
	grep '^6_final_hang' $(TOP_HANG_BUILD)/logs/6_final_hang.log

top-hang-gds: $(TOP_HANG_BUILD)/6_final.gds
$(TOP_HANG_BUILD)/6_gds.sum: $(TOP_HANG_BUILD)/copy.done $(HANG_BUILD)/6_final.gds FORCE
	$(call content_sum,$(TOP_HANG_BUILD)/6_final.def $(HANG_BUILD)/6_final.gds $(HANG_BUILD)/pbl_stream.lef $(TOP_FLOW)/gds.py,$(LAYER_MAP))
$(TOP_HANG_BUILD)/6_final.gds: $(TOP_HANG_BUILD)/6_gds.sum
	@mkdir -p $(TOP_HANG_BUILD)/logs
	$(KLAYOUT) -zz -r $(TOP_FLOW)/gds.py -rd def_file=$(TOP_HANG_BUILD)/6_final.def -rd gds_file=$@ \
	  -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(HANG_BUILD)/pbl_stream.lef" -rd cell_gds_files=$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  -rd block_gds_files=$(HANG_BUILD)/6_final.gds -rd layer_map=$(LAYER_MAP) > $(TOP_HANG_BUILD)/logs/6_gds.log 2>&1 \
	  || { tail -20 $(TOP_HANG_BUILD)/logs/6_gds.log; exit 1; }

top-hang-layout: top-hang-timing top-hang-gds

# CHECKS
.PHONY: top-hang-tm2-spacing top-hang-lane-capture
top-hang-tm2-spacing: $(TOP_HANG_BUILD)/copy.done
	python3 scripts/check_tm2_spacing.py $(TOP_HANG_BUILD)/6_final.def

top-hang-lane-capture: $(TOP_HANG_BUILD)/copy.done $(HANG_VIEW_LIBS) scripts/lane_capture_report.tcl
	mkdir -p $(TOP_HANG_BUILD)/reports
	status=0; \
	LANE_SPEF=$(TOP_HANG_BUILD)/6_final_slow.spef SIGNOFF_MODE=func LANE_DESIGN=$(TOP_HANG_BUILD)/6_final.odb LANE_SDC=$(TOP_SDC) \
	  LANE_CORNER=slow LANE_LIBS="$(SLOW_LIB) $(HANG_BUILD)/pbl_stream_slow.lib" LANE_REPORT=$(TOP_HANG_BUILD)/reports/lane_capture_slow.rpt \
	  $(PNR) $(PNR_FLAGS) scripts/lane_capture_report.tcl || status=1; \
	LANE_SPEF=$(TOP_HANG_BUILD)/6_final_fast.spef SIGNOFF_MODE=func LANE_DESIGN=$(TOP_HANG_BUILD)/6_final.odb LANE_SDC=$(TOP_SDC) \
	  LANE_CORNER=fast LANE_LIBS="$(TOP_FAST_LIB) $(HANG_BUILD)/pbl_stream_fast.lib" LANE_REPORT=$(TOP_HANG_BUILD)/reports/lane_capture_fast.rpt \
	  $(PNR) $(PNR_FLAGS) scripts/lane_capture_report.tcl || status=1; \
	exit $$status
