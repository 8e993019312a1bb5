# Release 3.1 of the compact derivative: layout with laypnr under OpenROAD-flow-scripts, in build
# folders of its own, from release 3.0's synthesized netlists. Nothing here writes a folder of 3.0.

# Slice
R31_SLICE_BUILD := $(REPO_DIR)/build/slice_31
R31_SLICE_WORK := $(R31_SLICE_BUILD)/flow
R31_SLICE_RESULTS := $(R31_SLICE_WORK)/results/asap7/atu_slice/base
R31_SLICE_VIEWS := $(R31_SLICE_BUILD)/views
R31_SLICE_PICTURES := $(R31_SLICE_BUILD)/pictures
R31_SLICE_REPORTS := $(R31_SLICE_BUILD)/reports
R31_SLICE_STAMPS := $(R31_SLICE_BUILD)/stamps
R31_SLICE_FLOW_DIR := $(REPO_DIR)/flow/slice_31
R31_EXTRACTION = $(addprefix $(REPO_DIR)/flow/common/,extract_routed.tcl extract_routed_hook.tcl)

R31_SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(R31_SLICE_FLOW_DIR)/config.mk \
  WORK_HOME=$(R31_SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  ROUTED_HOLD_PRE_TCL=$(TOOLS_DIR)/top13_trim.tcl \
  -o $(R31_SLICE_RESULTS)/1_2_yosys.v -o $(R31_SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: r31-slice r31-slice-floorplan r31-slice-place r31-slice-cts r31-slice-grt r31-slice-route \
  r31-slice-final r31-slice-gds r31-slice-views r31-slice-timing r31-slice-picture-routed

r31-slice: r31-slice-gds r31-slice-views r31-slice-timing r31-slice-picture-routed

# Stage inputs from the checkout
R31_SLICE_INPUTS_floorplan = $(COMPACT_SLICE_INPUTS_floorplan) $(R31_SLICE_FLOW_DIR)/config.mk
R31_SLICE_INPUTS_place = $(SLICE_INPUTS_place)
R31_SLICE_INPUTS_cts = $(SLICE_INPUTS_cts) $(R31_SLICE_FLOW_DIR)/cts_post.tcl
R31_SLICE_INPUTS_route = $(SLICE_INPUTS_route) $(addprefix $(R31_SLICE_FLOW_DIR)/,grt_pre.tcl hold_routed.tcl) $(R31_EXTRACTION) \
  $(TOOLS_DIR)/top13_trim.tcl
R31_SLICE_INPUTS_gds = $(SLICE_INPUTS_gds)
R31_SLICE_INPUTS_views = $(COMPACT_SLICE_INPUTS_views)

$(foreach stage,floorplan place cts route gds views, \
  $(call update_stamp,$(R31_SLICE_STAMPS)/$(stage),$(R31_SLICE_INPUTS_$(stage))))

# 3.0's synthesized netlist, unless a later release names its own
R31_SLICE_NETLIST ?= $(COMPACT_SLICE_SYNTH)/atu_slice.v

$(R31_SLICE_RESULTS)/1_2_yosys.v: $(R31_SLICE_NETLIST)
	mkdir -p $(R31_SLICE_RESULTS)
	cp $< $@
	cp $(COMPACT_SLICE_SDC) $(R31_SLICE_RESULTS)/1_2_yosys.sdc

# Layout stages, each from the saved database of the one before
$(R31_SLICE_RESULTS)/1_synth.odb: $(R31_SLICE_RESULTS)/1_2_yosys.v $(COMPACT_SLICE_BUILD)/platform.stamp
	$(R31_SLICE_FLOW) do-1_synth

$(R31_SLICE_RESULTS)/2_floorplan.odb: $(R31_SLICE_RESULTS)/1_synth.odb $(R31_SLICE_STAMPS)/floorplan
	$(R31_SLICE_FLOW) do-floorplan

$(R31_SLICE_RESULTS)/3_place.odb: $(R31_SLICE_RESULTS)/2_floorplan.odb $(R31_SLICE_STAMPS)/place
	$(R31_SLICE_FLOW) do-place

$(R31_SLICE_RESULTS)/4_cts.odb: $(R31_SLICE_RESULTS)/3_place.odb $(R31_SLICE_STAMPS)/cts
	$(R31_SLICE_FLOW) do-cts

$(R31_SLICE_RESULTS)/5_1_grt.odb: $(R31_SLICE_RESULTS)/4_cts.odb $(R31_SLICE_STAMPS)/route
	$(R31_SLICE_FLOW) do-5_1_grt

# The routed hold repair takes the place of the flow's copy of the filled layout to 5_route.
$(R31_SLICE_RESULTS)/5_route.odb: $(R31_SLICE_RESULTS)/5_1_grt.odb
	rm -f $@ $(R31_SLICE_RESULTS)/5_route.sdc
	$(R31_SLICE_FLOW) do-5_2_route do-5_3_fillcell
	mkdir -p $(R31_SLICE_REPORTS)
	$(R31_SLICE_FLOW) run RUN_SCRIPT=$(R31_SLICE_FLOW_DIR)/hold_routed.tcl RUN_LOG_NAME_STEM=5_4_hold \
	  > $(R31_SLICE_REPORTS)/hold_routed.log 2>&1 || { tail -40 $(R31_SLICE_REPORTS)/hold_routed.log; exit 1; }
	grep 'FLW-073' $(R31_SLICE_REPORTS)/hold_routed.log
	test -s $@ && test -s $(R31_SLICE_RESULTS)/5_route.sdc

$(R31_SLICE_RESULTS)/6_final.odb: $(R31_SLICE_RESULTS)/5_route.odb
	$(R31_SLICE_FLOW) do-finish

$(R31_SLICE_RESULTS)/6_final.gds: $(R31_SLICE_RESULTS)/6_final.odb $(R31_SLICE_STAMPS)/gds
	$(R31_SLICE_FLOW) do-gds
	python3 $(REPO_DIR)/flow/common/gds_without_dates.py $@ $@.tmp
	mv $@.tmp $@

r31-slice-floorplan: $(R31_SLICE_RESULTS)/2_floorplan.odb
r31-slice-place: $(R31_SLICE_RESULTS)/3_place.odb
r31-slice-cts: $(R31_SLICE_RESULTS)/4_cts.odb
r31-slice-grt: $(R31_SLICE_RESULTS)/5_1_grt.odb
r31-slice-route: $(R31_SLICE_RESULTS)/5_route.odb
r31-slice-final: $(R31_SLICE_RESULTS)/6_final.odb
r31-slice-gds: $(R31_SLICE_RESULTS)/6_final.gds

# Hand-off views, as the compact slice's: one session a corner, from the constraints without
# set_driving_cell, moved in once all are written
R31_SLICE_VIEW_FILES = $(addprefix $(R31_SLICE_VIEWS)/atu_slice,.lef _slow.lib _fast.lib _typ.lib .sdc .v .spef .gds)

r31-slice-views: $(R31_SLICE_VIEW_FILES)

$(R31_SLICE_VIEW_FILES) &: $(R31_SLICE_RESULTS)/6_final.odb $(R31_SLICE_RESULTS)/6_final.gds $(R31_SLICE_STAMPS)/views
	rm -rf $(R31_SLICE_VIEWS).new
	mkdir -p $(R31_SLICE_VIEWS).new $(R31_SLICE_VIEWS)
	grep -v set_driving_cell $(COMPACT_SLICE_SDC) > $(R31_SLICE_VIEWS).new/atu_slice.sdc
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(R31_SLICE_VIEWS).new ABSTRACT_DB=$(R31_SLICE_RESULTS)/6_final.odb \
	  ABSTRACT_SPEF=$(R31_SLICE_RESULTS)/6_final.spef \
	  ABSTRACT_SDC=$(R31_SLICE_VIEWS).new/atu_slice.sdc ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(R31_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    > $(R31_SLICE_VIEWS).new/abstract_$$corner.log 2>&1; \
	  test -s $(R31_SLICE_VIEWS).new/atu_slice_$$corner.lib || { tail -20 $(R31_SLICE_VIEWS).new/abstract_$$corner.log; exit 1; }; \
	done
	test -s $(R31_SLICE_VIEWS).new/atu_slice.lef
	cp $(R31_SLICE_RESULTS)/6_final.v $(R31_SLICE_VIEWS).new/atu_slice.v
	cp $(R31_SLICE_RESULTS)/6_final.spef $(R31_SLICE_VIEWS).new/atu_slice.spef
	cp $(R31_SLICE_RESULTS)/6_final.gds $(R31_SLICE_VIEWS).new/atu_slice.gds
	for file in $(R31_SLICE_VIEWS).new/*; do mv -f $$file $(R31_SLICE_VIEWS)/; done
	rmdir $(R31_SLICE_VIEWS).new
	touch $(R31_SLICE_VIEW_FILES)

# Timing of a stage from the clock tree on, with its insertion and skew
R31_SLICE_TIMING_STAGE ?= 6_final

r31-slice-timing: $(R31_SLICE_RESULTS)/$(R31_SLICE_TIMING_STAGE).odb
	mkdir -p $(R31_SLICE_REPORTS)
	REPORT_STAGE=$(R31_SLICE_TIMING_STAGE) \
	  $(R31_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=report_$(R31_SLICE_TIMING_STAGE) \
	  > $(R31_SLICE_REPORTS)/timing_$(R31_SLICE_TIMING_STAGE).txt 2>&1
	grep -A30 "^Summary" $(R31_SLICE_REPORTS)/timing_$(R31_SLICE_TIMING_STAGE).txt

# Routed picture
r31-slice-picture-routed: $(R31_SLICE_PICTURES)/atu_slice_routed.png

$(R31_SLICE_PICTURES)/atu_slice_routed.png: $(R31_SLICE_RESULTS)/6_final.odb
	mkdir -p $(R31_SLICE_PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(COMPACT_SLICE_PLATFORM) \
	  MACRO_LEFS="$(COMPACT_SLICE_PLATFORM)/lef/fakeram_256x64.lef $(COMPACT_SLICE_PLATFORM)/lef/fakeram7_128x64.lef" \
	  PICTURE_DEF=$(R31_SLICE_RESULTS)/6_final.def PICTURE_PNG=$@ \
	  openroad -exit -no_init $(SLICE_FLOW_DIR)/picture.tcl > $(R31_SLICE_PICTURES)/picture_routed.log 2>&1
	test -s $@

# Placed DEF and the floorplan check of the placed slice, as for 3.0
R31_SLICE_PLACED_DEF := $(R31_SLICE_BUILD)/atu_slice_placed.def

$(R31_SLICE_PLACED_DEF): $(R31_SLICE_RESULTS)/3_place.odb
	DEF_SOURCE_DB=$< DEF_TARGET=$@ $(LAYPNR) -exit $(SLICE_FLOW_DIR)/write_def.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

.PHONY: r31-slice-check-floorplan

r31-slice-check-floorplan: $(R31_SLICE_PLACED_DEF)
	CHECK_DEF=$< FLOW_CONFIG=$(SLICE_FLOW_DIR)/config.mk PLATFORM_DIR=$(COMPACT_SLICE_PLATFORM) \
	  FLOORPLAN_UTILIZATION_LOWEST=64.5 FLOORPLAN_UTILIZATION_HIGHEST=70 \
	  openroad -exit -no_init $(REPO_DIR)/scripts/check_floorplan.tcl

# Clock network power estimate of a slice stage, on the workload's activity from a sign-off run
# (ESTIMATE_DB, ESTIMATE_SPEF where routed, ESTIMATE_ACTIVITY, ESTIMATE_OUT)
.PHONY: r31-slice-clock-power

r31-slice-clock-power:
	mkdir -p $(dir $(ESTIMATE_OUT))
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_SPEF=$(ESTIMATE_SPEF) ESTIMATE_ACTIVITY=$(ESTIMATE_ACTIVITY) ESTIMATE_TABLE=$(ESTIMATE_TABLE) \
	  $(R31_SLICE_FLOW) run RUN_SCRIPT=$(REPO_DIR)/scripts/clock_power_estimate.tcl RUN_LOG_NAME_STEM=clock_power \
	  > $(ESTIMATE_OUT) 2>&1 || { tail -20 $(ESTIMATE_OUT); exit 1; }
	grep -A12 '^clock power estimate' $(ESTIMATE_OUT)

# Top
# Release 3.0's netlist of revision 3, unless a later release names its own, laid out by the rules
# of tools/top12.mk in a make of their own, with the 3.1 slice's views and the settings of
# flow/top_31. The layout starts again whenever the slice's views are written again.
R31_TOP_BUILD := $(REPO_DIR)/build/top_31
R31_TOP_RESULTS := $(R31_TOP_BUILD)/flow/results/asap7/atu_top/r31
R31_TOP_REPORTS := $(R31_TOP_BUILD)/reports
R31_TOP_VIEWS := $(R31_TOP_BUILD)/views
R31_TOP_STAMPS := $(R31_TOP_BUILD)/stamps

$(call update_stamp,$(R31_TOP_STAMPS)/views,$(TOP_VIEWS_SCRIPT) $(COMPACT_TOP_SDC))

R31_TOP_NETLIST ?= $(COMPACT_TOP_SYNTH)/atu_top.v

R31_TOP_CONFIG ?= $(REPO_DIR)/flow/top_31/config.mk
R31_TOP_EXTRA_INPUTS ?=
R31_TOP_FLOW_ARGS ?=

R31_TOP_ARGS = TOP12_NAME=$(notdir $(R31_TOP_BUILD)) TOP12_VARIANT=r31 TOP12_CONFIG=$(R31_TOP_CONFIG) \
  TOP12_NETLIST=$(R31_TOP_NETLIST) TOP12_SDC=$(COMPACT_TOP_SDC) TOP12_SLICE_VIEWS=$(R31_SLICE_VIEWS) \
  TOP12_VIEWS_STAMP=$(R31_TOP_STAMPS)/views TOP12_EXTRA_INPUTS="$(TOP13_GATES) $(R31_SLICE_VIEW_FILES) $(R31_TOP_EXTRA_INPUTS)" \
  TOP12_EXTRA_HOOKS="$(TOOLS_DIR)/top13_trim.tcl $(TOOLS_DIR)/top31_trim.tcl $(R31_EXTRACTION) \
    $(wildcard $(REPO_DIR)/flow/top_compact/*.tcl $(REPO_DIR)/flow/top_compact/*.mk)" \
  TOP12_FLOW_ARGS="CLOCK_TRIM_PRE_TCL=$(TOOLS_DIR)/top31_trim.tcl $(R31_TOP_FLOW_ARGS)"
R31_TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R31_TOP_ARGS)

.PHONY: r31-top r31-top-floorplan r31-top-place r31-top-cts r31-top-grt r31-top-route r31-top-final r31-top-gds \
  r31-top-timing r31-top-views r31-top-routed-def r31-top-routed-picture r31-top-spares r31-top-spares-bad

r31-top r31-top-floorplan r31-top-place r31-top-cts r31-top-grt r31-top-route r31-top-final r31-top-gds \
r31-top-timing r31-top-views r31-top-routed-def r31-top-routed-picture r31-top-spares \
r31-top-spares-bad: $(R31_TOP_NETLIST) $(R31_SLICE_VIEW_FILES)
	+$(R31_TOP_MAKE) $(patsubst r31-top%,top12%,$@)
