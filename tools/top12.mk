# Top of release 1.2 with laypnr under OpenROAD-flow-scripts: revision 2's synthesis laid out
# afresh by a flow variant of its own, next to the top of release 1.0
# Included after tools.mk, top.mk and eco.mk, whose paths and stamps it uses.

# The same rules lay out release 1.3's top (tools/top13.mk) in a make of their own, with the name,
# flow variant, configuration and extra inputs below given on its command line.
TOP12_NAME ?= top12
TOP12_VARIANT ?= rel12
TOP12_CONFIG ?= $(REPO_DIR)/flow/top12/config.mk
TOP12_EXTRA_INPUTS ?=
TOP12_EXTRA_HOOKS ?=
TOP12_FLOW_ARGS ?=
# The netlist, constraints and slice views that the layout reads: revision 2's synthesis and the 1.x
# slice unless a make of its own names others (the 900 MHz grade's, in tools/g900.mk)
TOP12_NETLIST ?= $(ECO1_SYNTH)/atu_top.v
TOP12_SDC ?= $(REPO_DIR)/constraints/atu_top.sdc
TOP12_SLICE_VIEWS ?= $(SLICE_VIEWS)
TOP12_VIEWS_STAMP ?= $(TOP_VIEWS_STAMP)
TOP12_BUILD := $(REPO_DIR)/build/$(TOP12_NAME)
TOP12_WORK := $(TOP12_BUILD)/flow
TOP12_RESULTS := $(TOP12_WORK)/results/asap7/atu_top/$(TOP12_VARIANT)
TOP12_REPORTS := $(TOP12_BUILD)/reports
TOP12_PICTURES := $(TOP12_BUILD)/pictures
TOP12_STAMPS := $(TOP12_BUILD)/stamps
TOP12_ROUTED_DEF := $(TOP12_BUILD)/atu_top_routed.def
TOP12_HOOKS = $(sort $(wildcard $(REPO_DIR)/flow/top12/*.mk $(REPO_DIR)/flow/top12/*.tcl \
  $(dir $(TOP12_CONFIG))*.mk $(dir $(TOP12_CONFIG))*.tcl)) $(TOP_HOOKS) \
  $(TOOLS_DIR)/top_route.tcl $(TOOLS_DIR)/top12_route.tcl $(TOP12_EXTRA_HOOKS)

TOP12_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP12_CONFIG) \
  WORK_HOME=$(TOP12_WORK) \
  FLOW_VARIANT=$(TOP12_VARIANT) \
  SLICE_VIEWS=$(TOP12_SLICE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  PRE_GLOBAL_ROUTE_TCL=$(TOOLS_DIR)/top12_route.tcl $(TOP12_FLOW_ARGS) \
  -o $(TOP12_RESULTS)/1_2_yosys.v -o $(TOP12_RESULTS)/1_2_yosys.sdc

$(call update_stamp,$(TOP12_STAMPS)/hooks,$(TOP12_HOOKS))

.PHONY: top12 top12-floorplan top12-place top12-cts top12-grt top12-route top12-final top12-gds \
  top12-timing top12-views top12-routed-def top12-routed-picture top12-spares

top12: top12-gds top12-timing top12-routed-picture

# Revision 2's netlist is the one that the ECO's equivalence check reads. Any change of the hooks
# or of the netlist starts the layout afresh.
$(TOP12_RESULTS)/1_2_yosys.v: $(TOP12_NETLIST) $(TOP12_STAMPS)/hooks $(TOP12_EXTRA_INPUTS)
	rm -rf $(TOP12_RESULTS) $(TOP12_WORK)/logs $(TOP12_WORK)/reports $(TOP12_WORK)/objects
	mkdir -p $(TOP12_RESULTS)
	cp $< $@
	cp $(TOP12_SDC) $(TOP12_RESULTS)/1_2_yosys.sdc

$(TOP12_RESULTS)/2_floorplan.odb: $(TOP12_RESULTS)/1_2_yosys.v
	$(TOP12_FLOW) do-1_synth do-floorplan

$(TOP12_RESULTS)/3_place.odb: $(TOP12_RESULTS)/2_floorplan.odb
	$(TOP12_FLOW) do-place

$(TOP12_RESULTS)/4_cts.odb: $(TOP12_RESULTS)/3_place.odb
	$(TOP12_FLOW) do-cts

$(TOP12_RESULTS)/5_1_grt.odb: $(TOP12_RESULTS)/4_cts.odb
	$(TOP12_FLOW) do-5_1_grt

# The clock trim takes the place of the flow's copy of the filled layout to 5_route, and writes the
# stage's constraints, whose port references follow the trimmed tree.
$(TOP12_RESULTS)/5_route.odb: $(TOP12_RESULTS)/5_1_grt.odb
	rm -f $@ $(TOP12_RESULTS)/5_route.sdc
	$(TOP12_FLOW) do-5_2_route do-5_3_fillcell
	mkdir -p $(TOP12_REPORTS)
	$(TOP12_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/top12/clock_trim.tcl RUN_LOG_NAME_STEM=5_4_clock_trim \
	  > $(TOP12_REPORTS)/clock_trim.log 2>&1 || { tail -40 $(TOP12_REPORTS)/clock_trim.log; exit 1; }
	test -s $@
	grep 'FLW-072' $(TOP12_REPORTS)/clock_trim.log
	test -s $(TOP12_RESULTS)/5_route.sdc

$(TOP12_RESULTS)/6_final.odb: $(TOP12_RESULTS)/5_route.odb
	$(TOP12_FLOW) do-finish

$(TOP12_RESULTS)/6_final.gds: $(TOP12_RESULTS)/6_final.odb $(TOP12_SLICE_VIEWS)/atu_slice.gds
	$(TOP12_FLOW) do-gds

top12-floorplan: $(TOP12_RESULTS)/2_floorplan.odb
top12-place: $(TOP12_RESULTS)/3_place.odb
top12-cts: $(TOP12_RESULTS)/4_cts.odb
top12-grt: $(TOP12_RESULTS)/5_1_grt.odb
top12-route: $(TOP12_RESULTS)/5_route.odb
top12-final: $(TOP12_RESULTS)/6_final.odb
top12-gds: $(TOP12_RESULTS)/6_final.gds

# Routed timing with extracted parasitics, as for release 1.0
top12-timing: $(TOP12_RESULTS)/6_final.odb
	mkdir -p $(TOP12_REPORTS)
	$(TOP12_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/top/report_routed.tcl RUN_LOG_NAME_STEM=report_routed \
	  > $(TOP12_REPORTS)/routed_timing.txt 2>&1
	grep -A40 "^Summary" $(TOP12_REPORTS)/routed_timing.txt

# Hand-off views, as for release 1.0
TOP12_VIEWS := $(TOP12_BUILD)/views
TOP12_VIEW_FILES = $(addprefix $(TOP12_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib _model.sdc)
TOP12_VIEWS_FLOW = $(TOP12_FLOW) WORK_HOME=$(TOP12_VIEWS).new/flow \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP12_SLICE_VIEWS)/atu_slice_typ.lib'

top12-views: $(TOP12_VIEW_FILES)

$(TOP12_VIEW_FILES) &: $(TOP12_RESULTS)/6_final.odb $(TOP12_VIEWS_STAMP) \
  $(addprefix $(TOP12_SLICE_VIEWS)/atu_slice_,slow.lib typ.lib fast.lib)
	$(call write_top_views,$(TOP12_RESULTS),$(TOP12_VIEWS),$(TOP12_VIEWS_FLOW),$(TOP12_SDC))

# Pictures and the DEF the open tools read
top12-routed-def: $(TOP12_ROUTED_DEF)

$(TOP12_ROUTED_DEF): $(TOP12_RESULTS)/6_final.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/top/write_def.tcl > $@.log 2>&1

top12-routed-picture: $(TOP12_PICTURES)/atu_top_routed.png

$(TOP12_PICTURES)/atu_top_routed.png: $(TOP12_ROUTED_DEF)
	mkdir -p $(TOP12_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_ROUTING=1 \
	  PICTURE_LEFS="$(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP12_SLICE_VIEWS)/atu_slice.lef" \
	  openroad -exit -no_init $(REPO_DIR)/flow/top/picture.tcl > $(TOP12_PICTURES)/routed_picture.log 2>&1
	test -s $@

# A layout with one spare input off its tie, on which the list must fail with that input named
.PHONY: top12-spares-bad

top12-spares-bad: $(TOP12_RESULTS)/6_final.odb
	mkdir -p $(TOP12_REPORTS)
	SPARES_DB=$< $(LAYPNR) -exit $(REPO_DIR)/tests/cases/spare_untied.tcl > $(TOP12_REPORTS)/spare_cells_bad.log 2>&1; \
	status=$$?; grep '^FAIL spares' $(TOP12_REPORTS)/spare_cells_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL spares: spare_0_NAND2x1_0/A is unconnected' $(TOP12_REPORTS)/spare_cells_bad.log

# Spare cells with their places, for the integration notes and the hand-off
# The list fails on a group without a flop or a tie cell, and on a free spare's input off its tie.
top12-spares: $(TOP12_REPORTS)/spare_cells.txt

# The list keeps the script's table and summary, from its header line on; the whole output stays
# in spare_cells.log.
$(TOP12_REPORTS)/spare_cells.txt: $(TOP12_RESULTS)/6_final.odb $(REPO_DIR)/flow/top12/spare_list.tcl
	mkdir -p $(TOP12_REPORTS)
	rm -f $@
	SPARES_DB=$< $(LAYPNR) -exit $(REPO_DIR)/flow/top12/spare_list.tcl > $(TOP12_REPORTS)/spare_cells.log 2>&1 \
	  || { grep '^FAIL' $(TOP12_REPORTS)/spare_cells.log; exit 1; }
	grep -q '^PASS' $(TOP12_REPORTS)/spare_cells.log
	sed -n '/^name  /,$$p' $(TOP12_REPORTS)/spare_cells.log > $@.new
	grep -q '^PASS' $@.new
	mv $@.new $@
	grep -E '^(group|spare cells|PASS)' $@
