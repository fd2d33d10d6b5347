# PARTITION SYNTHESIS
# The patched RTL is synthesized with the released script and settings. The
# netlist is the ECO's functional target and sign-off's synthesis netlist.
HANG_BUILD   := build/pbl_stream_hang
HANG_NETLIST := $(HANG_BUILD)/1_synth.v

.PHONY: hang-synth
hang-synth: $(HANG_NETLIST)

$(HANG_BUILD)/1_synth.sum: $(HANG_SRC)/sources.done FORCE
	$(call content_sum,$(HANG_RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT),$(SYNTH) $(SLOW_LIB) $(MACRO_SLOW_LIBS) $(DONT_USE_CELLS) $(SYNTH_KEEP_MODULES))

$(HANG_NETLIST): $(HANG_BUILD)/1_synth.sum
	@mkdir -p $(HANG_BUILD)/logs
	@echo "hang 1_synth: running, log in $(HANG_BUILD)/logs/1_synth.log"
	@start=$$(date +%s); RTL_FILES="$(HANG_RTL_FILES)" NETLIST=$@ SYNTH_STAGES=$(HANG_BUILD)/synth_stages \
	  $(SYNTH) $(SYNTH_SCRIPT) > $(HANG_BUILD)/logs/1_synth.log 2>&1 || { tail -20 $(HANG_BUILD)/logs/1_synth.log; exit 1; }; \
	echo "hang 1_synth: $$(( $$(date +%s) - start )) s" | tee -a $(HANG_BUILD)/logs/times.txt

# PARTITION EDIT
# The functional patch is taken from release 1.0's routed netlist to the 1.1
# netlist, and the edit applies it to 1.0's routed database. Neither writes
# into release 1.0's build folder.
HANG_START    := $(BUILD)
HANG_ECO      := $(HANG_BUILD)/eco
HANG_EDIT     := $(HANG_BUILD)/7_1_edit.odb
HANG_EDIT_TCL := flow/pbl_stream_hang/eco_edit.tcl
PATCH_LIBS    := $(SLOW_LIB) $(MACRO_SLOW_LIBS)

define hang_logged
@mkdir -p $(HANG_BUILD)/logs
@echo "hang $(2): running, log in $(HANG_BUILD)/logs/$(2).log"
@start=$$(date +%s); $(1) > $(HANG_BUILD)/logs/$(2).log 2>&1 || { tail -20 $(HANG_BUILD)/logs/$(2).log; exit 1; }; \
echo "hang $(2): $$(( $$(date +%s) - start )) s" | tee -a $(HANG_BUILD)/logs/times.txt
endef

.PHONY: hang-patch hang-edit hang-edit-equivalence
hang-patch: $(HANG_ECO)/edits.tcl

$(HANG_ECO)/patch.sum: $(HANG_NETLIST) $(HANG_START)/6_final.odb FORCE
	$(call content_sum,$(HANG_START)/6_final.v $(HANG_NETLIST) scripts/eco_patch.py $(PATCH_LIBS),$(DESIGN))

$(HANG_ECO)/edits.tcl: $(HANG_ECO)/patch.sum
	$(call hang_logged,python3 scripts/eco_patch.py --top $(DESIGN) --old $(HANG_START)/6_final.v --new $(HANG_NETLIST) \
	  $(foreach lib,$(PATCH_LIBS),--lib $(lib)) --edits $@ --summary $(HANG_ECO)/patch.txt,7_0_patch)

hang-edit: $(HANG_EDIT)
$(HANG_BUILD)/7_1_edit.v: $(HANG_EDIT)

$(HANG_BUILD)/7_1_edit.sum: $(HANG_ECO)/edits.tcl FORCE
	$(call content_sum,$(HANG_START)/6_final.def $(HANG_ECO)/edits.tcl $(HANG_EDIT_TCL) $(COMMON_TCL) $(FLOW)/corners.tcl $(FLOW)/scan.tcl,$(FAST_LIB) $(MACRO_FAST_LIBS) $(SCAN_CHAINS) $(FILL_CELLS))

$(HANG_EDIT): $(HANG_BUILD)/7_1_edit.sum
	$(call hang_logged,ECO_START_DB=$(HANG_START)/6_final.odb ECO_EDITS=$(HANG_ECO)/edits.tcl ECO_BUILD=$(HANG_BUILD) \
	  START_FLOW=$(FLOW) $(PNR) $(PNR_FLAGS) $(HANG_EDIT_TCL),7_1_edit)

# The edited netlist is proved equal to the 1.1 RTL, as the placed netlist of
# release 1.0 is, with the 1.1 synthesis stages as hints.
hang-edit-equivalence: $(HANG_EDIT)
	$(call hang_logged,EQUIV_DIR=$(HANG_BUILD)/equivalence_edit EQUIV_NETLIST=$(HANG_BUILD)/7_1_edit_equiv.v \
	  RTL_FILES="$(HANG_RTL_FILES)" SYNTH_STAGES=$(HANG_BUILD)/synth_stages $(EQUIV),8_equivalence_edit)

# PARTITION ECO STAGES
# The stages after the edit route the changed nets, finish and extract the
# layout and write the partition's views, all in HANG_BUILD. Release 1.0's
# build folder is only read.
HANG_FLOW := flow/pbl_stream_hang
HANG_ENV  := BUILD_DIR=$(HANG_BUILD) STREAM_FLOW=$(FLOW) TOP_FLOW=flow/pbl_top

.PHONY: hang-route hang-final hang-gds hang-abstract hang-views hang-route-image hang-layout hang-eco-image

# The cells and nets that the edit changed, against release 1.0's netlist.
$(HANG_BUILD)/eco/edit_cells.txt: $(HANG_BUILD)/7_1_edit.v $(BUILD)/6_final.v scripts/eco_touched.py
	@mkdir -p $(@D)
	python3 scripts/eco_touched.py $(BUILD)/6_final.v $(HANG_BUILD)/7_1_edit.v $@ $(HANG_BUILD)/eco/edit_nets.txt

hang-route: $(HANG_BUILD)/7_2_route.odb
$(HANG_BUILD)/7_2_route.sum: $(HANG_BUILD)/eco/edit_cells.txt FORCE
	$(call content_sum,$(HANG_BUILD)/7_1_edit.def $(HANG_BUILD)/eco/edit_cells.txt $(HANG_BUILD)/eco/edit_nets.txt $(ROUTE_TCL) $(HANG_FLOW)/route.tcl,$(SIGNAL_LAYERS) $(ROUTING_LAYER_ADJUSTMENTS) $(SETUP_SLACK_MARGIN) $(HOLD_SLACK_MARGIN) $(FAST_LIB))
$(HANG_BUILD)/7_2_route.odb: $(HANG_BUILD)/7_2_route.sum
	$(call hang_logged,$(HANG_ENV) ECO_CELLS=$(HANG_BUILD)/eco/edit_cells.txt ECO_NETS=$(HANG_BUILD)/eco/edit_nets.txt \
	  $(PNR) $(PNR_ROUTE_FLAGS) $(HANG_FLOW)/route.tcl,7_2_route)

hang-final: $(HANG_BUILD)/6_final.odb
$(HANG_BUILD)/6_final.sum: $(HANG_BUILD)/7_2_route.odb FORCE
	$(call content_sum,$(HANG_BUILD)/7_2_route.def $(ROUTE_TCL) $(HANG_FLOW)/finish.tcl flow/pbl_top/corners.tcl,$(FILL_CELLS) $(RCX_RULES) $(TECH_LEF))
$(HANG_BUILD)/6_final.odb: $(HANG_BUILD)/6_final.sum
	$(call hang_logged,$(HANG_ENV) $(PNR) $(PNR_FLAGS) $(HANG_FLOW)/finish.tcl,6_final)
	python3 scripts/eco_touched.py $(BUILD)/6_final.v $(HANG_BUILD)/6_final.v $(HANG_BUILD)/eco/final_cells.txt $(HANG_BUILD)/eco/final_nets.txt

hang-gds: $(HANG_BUILD)/6_final.gds
$(HANG_BUILD)/6_final.gds: $(HANG_BUILD)/6_final.odb $(FLOW)/gds.py
	$(call hang_logged,$(KLAYOUT) -zz -r $(FLOW)/gds.py -rd def_file=$(HANG_BUILD)/6_final.def -rd gds_file=$@ -rd "lef_files=$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)" -rd "cell_gds_files=$(CELL_GDS)" -rd layer_map=$(LAYER_MAP),6_gds)

hang-abstract: $(HANG_BUILD)/$(DESIGN).lef
$(HANG_BUILD)/$(DESIGN).lef: $(HANG_BUILD)/6_final.odb $(FLOW)/abstract.tcl $(COMMON_TCL)
	$(call hang_logged,$(HANG_ENV) $(PNR) $(PNR_FLAGS) $(FLOW)/abstract.tcl,6_abstract)

HANG_VIEW_LIBS := $(foreach c,$(VIEW_CORNERS),$(HANG_BUILD)/$(DESIGN)_$(c).lib)
hang-views: $(HANG_VIEW_LIBS)
$(HANG_BUILD)/$(DESIGN)_%.lib: $(HANG_BUILD)/6_final.odb $(HANG_FLOW)/views.tcl $(FLOW)/corners.tcl $(COMMON_TCL)
	$(call hang_logged,$(HANG_ENV) VIEW_CORNER=$* $(PNR) $(PNR_FLAGS) $(HANG_FLOW)/views.tcl,6_view_$*)

hang-route-image: $(HANG_BUILD)/reports/$(DESIGN)_route.png
$(HANG_BUILD)/reports/$(DESIGN)_route.png: $(HANG_BUILD)/6_final.odb $(FLOW)/image.tcl
	@mkdir -p $(@D)
	$(call hang_logged,QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(HANG_BUILD)/6_final.def IMAGE_FILE=$@ IMAGE_RESOLUTION=1.0 $(IMAGE) $(IMAGE_FLAGS) $(FLOW)/image.tcl,7_route_image)

hang-layout: hang-gds hang-abstract hang-views hang-route-image hang-eco-image

# The ECO's added cells over the final layout, around the detector's new logic.
hang-eco-image: $(HANG_BUILD)/reports/eco_cells_detect.png
$(HANG_BUILD)/reports/eco_cells_detect.png: $(HANG_BUILD)/6_final.gds $(HANG_FLOW)/eco_image.py
	@mkdir -p $(@D)
	$(call hang_logged,$(KLAYOUT) -zz -r $(HANG_FLOW)/eco_image.py -rd gds_file=$(HANG_BUILD)/6_final.gds \
	  -rd def_file=$(HANG_BUILD)/6_final.def -rd "lef_files=$(SC_LEF) $(MACRO_LEFS)" \
	  -rd cells_file=$(HANG_BUILD)/eco/final_cells.txt -rd unit=u_detect -rd image_file=$@,7_eco_image)
