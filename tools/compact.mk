# The compact derivative (release 3.0): synthesis with gatesyn and layout with laypnr under
# OpenROAD-flow-scripts, in build folders of its own. Nothing here writes a folder of 1.x or 2.0.

COMPACT_SLICE_BUILD := $(REPO_DIR)/build/slice_compact
COMPACT_SLICE_PLATFORM := $(COMPACT_SLICE_BUILD)/platform/asap7
COMPACT_SLICE_SYNTH := $(COMPACT_SLICE_BUILD)/synth
COMPACT_SLICE_WORK := $(COMPACT_SLICE_BUILD)/flow
COMPACT_SLICE_RESULTS := $(COMPACT_SLICE_WORK)/results/asap7/atu_slice/base
COMPACT_SLICE_VIEWS := $(COMPACT_SLICE_BUILD)/views
COMPACT_SLICE_PICTURES := $(COMPACT_SLICE_BUILD)/pictures
COMPACT_SLICE_REPORTS := $(COMPACT_SLICE_BUILD)/reports
COMPACT_SLICE_STAMPS := $(COMPACT_SLICE_BUILD)/stamps
COMPACT_SLICE_FLOW_DIR := $(REPO_DIR)/flow/slice_compact
COMPACT_SLICE_SDC := $(REPO_DIR)/constraints/atu_slice.sdc

COMPACT_SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(COMPACT_SLICE_FLOW_DIR)/config.mk \
  WORK_HOME=$(COMPACT_SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(COMPACT_SLICE_RESULTS)/1_2_yosys.v -o $(COMPACT_SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: compact-slice compact-slice-platform compact-slice-synth compact-slice-floorplan compact-slice-place \
  compact-slice-cts compact-slice-grt compact-slice-route compact-slice-final compact-slice-gds compact-slice-views \
  compact-slice-report compact-slice-timing compact-slice-picture-routed

compact-slice: compact-slice-gds compact-slice-views compact-slice-timing compact-slice-picture-routed

# Stage inputs from the checkout: the 1.x slice's files that the compact config includes, and its own
COMPACT_SLICE_INPUTS_platform = $(REPO_DIR)/flow/common/setup_platform.sh
COMPACT_SLICE_INPUTS_synth = $(SLICE_SOURCES) $(COMPACT_SLICE_SDC) $(TOOLS_DIR)/synth.tcl
COMPACT_SLICE_INPUTS_floorplan = $(SLICE_INPUTS_floorplan) $(addprefix $(COMPACT_SLICE_FLOW_DIR)/,config.mk macros.tcl)
COMPACT_SLICE_INPUTS_place = $(SLICE_INPUTS_place)
COMPACT_SLICE_INPUTS_cts = $(SLICE_INPUTS_cts) $(REPO_DIR)/flow/slice_g900/cts_post.tcl
COMPACT_SLICE_INPUTS_route = $(SLICE_INPUTS_route)
COMPACT_SLICE_INPUTS_gds = $(SLICE_INPUTS_gds)
COMPACT_SLICE_INPUTS_views = $(SLICE_FLOW_DIR)/abstract.tcl $(COMPACT_SLICE_SDC)

$(foreach stage,platform synth floorplan place cts route gds views, \
  $(call update_stamp,$(COMPACT_SLICE_STAMPS)/$(stage),$(COMPACT_SLICE_INPUTS_$(stage))))

compact-slice-platform: $(COMPACT_SLICE_BUILD)/platform.stamp

$(COMPACT_SLICE_BUILD)/platform.stamp: $(COMPACT_SLICE_STAMPS)/platform
	$(REPO_DIR)/flow/common/setup_platform.sh $(COMPACT_SLICE_PLATFORM)
	touch $@

# Synthesis, as for the 1.x slice
compact-slice-synth: $(COMPACT_SLICE_SYNTH)/atu_slice.v

$(COMPACT_SLICE_SYNTH)/atu_slice.v: $(COMPACT_SLICE_STAMPS)/synth $(COMPACT_SLICE_BUILD)/platform.stamp
	mkdir -p $(COMPACT_SLICE_SYNTH)
	printf '%s\n' $(SLICE_SOURCES) > $(COMPACT_SLICE_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 $(GATESYN) --run-record $(COMPACT_SLICE_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_slice \
	  $(COMPACT_SLICE_PLATFORM) $(COMPACT_SLICE_SYNTH)/sources.f constraints/atu_slice.sdc $(COMPACT_SLICE_SYNTH) \
	  $(COMPACT_SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(COMPACT_SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
	  > $(COMPACT_SLICE_SYNTH)/synth.log 2>&1 || (tail -40 $(COMPACT_SLICE_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

$(COMPACT_SLICE_RESULTS)/1_2_yosys.v: $(COMPACT_SLICE_SYNTH)/atu_slice.v
	mkdir -p $(COMPACT_SLICE_RESULTS)
	cp $< $@
	cp $(COMPACT_SLICE_SDC) $(COMPACT_SLICE_RESULTS)/1_2_yosys.sdc

# Layout stages, each from the saved database of the one before
$(COMPACT_SLICE_RESULTS)/1_synth.odb: $(COMPACT_SLICE_RESULTS)/1_2_yosys.v
	$(COMPACT_SLICE_FLOW) do-1_synth

$(COMPACT_SLICE_RESULTS)/2_floorplan.odb: $(COMPACT_SLICE_RESULTS)/1_synth.odb $(COMPACT_SLICE_STAMPS)/floorplan
	$(COMPACT_SLICE_FLOW) do-floorplan

$(COMPACT_SLICE_RESULTS)/3_place.odb: $(COMPACT_SLICE_RESULTS)/2_floorplan.odb $(COMPACT_SLICE_STAMPS)/place
	$(COMPACT_SLICE_FLOW) do-place

$(COMPACT_SLICE_RESULTS)/4_cts.odb: $(COMPACT_SLICE_RESULTS)/3_place.odb $(COMPACT_SLICE_STAMPS)/cts
	$(COMPACT_SLICE_FLOW) do-cts

$(COMPACT_SLICE_RESULTS)/5_1_grt.odb: $(COMPACT_SLICE_RESULTS)/4_cts.odb $(COMPACT_SLICE_STAMPS)/route
	$(COMPACT_SLICE_FLOW) do-5_1_grt

$(COMPACT_SLICE_RESULTS)/5_route.odb: $(COMPACT_SLICE_RESULTS)/5_1_grt.odb
	$(COMPACT_SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(COMPACT_SLICE_RESULTS)/6_final.odb: $(COMPACT_SLICE_RESULTS)/5_route.odb
	$(COMPACT_SLICE_FLOW) do-finish

$(COMPACT_SLICE_RESULTS)/6_final.gds: $(COMPACT_SLICE_RESULTS)/6_final.odb $(COMPACT_SLICE_STAMPS)/gds
	$(COMPACT_SLICE_FLOW) do-gds
	python3 $(REPO_DIR)/flow/common/gds_without_dates.py $@ $@.tmp
	mv $@.tmp $@

compact-slice-floorplan: $(COMPACT_SLICE_RESULTS)/2_floorplan.odb
compact-slice-place: $(COMPACT_SLICE_RESULTS)/3_place.odb
compact-slice-cts: $(COMPACT_SLICE_RESULTS)/4_cts.odb
compact-slice-grt: $(COMPACT_SLICE_RESULTS)/5_1_grt.odb
compact-slice-route: $(COMPACT_SLICE_RESULTS)/5_route.odb
compact-slice-final: $(COMPACT_SLICE_RESULTS)/6_final.odb
compact-slice-gds: $(COMPACT_SLICE_RESULTS)/6_final.gds

# Hand-off views of the compact slice, as the 1.x slice's: one session a corner, from the
# constraints without set_driving_cell, moved in once all are written
COMPACT_SLICE_VIEW_FILES = $(addprefix $(COMPACT_SLICE_VIEWS)/atu_slice,.lef _slow.lib _fast.lib _typ.lib .sdc .v .spef .gds)

compact-slice-views: $(COMPACT_SLICE_VIEW_FILES)

$(COMPACT_SLICE_VIEW_FILES) &: $(COMPACT_SLICE_RESULTS)/6_final.odb $(COMPACT_SLICE_RESULTS)/6_final.gds $(COMPACT_SLICE_STAMPS)/views
	rm -rf $(COMPACT_SLICE_VIEWS).new
	mkdir -p $(COMPACT_SLICE_VIEWS).new $(COMPACT_SLICE_VIEWS)
	grep -v set_driving_cell $(COMPACT_SLICE_SDC) > $(COMPACT_SLICE_VIEWS).new/atu_slice.sdc
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(COMPACT_SLICE_VIEWS).new ABSTRACT_DB=$(COMPACT_SLICE_RESULTS)/6_final.odb \
	  ABSTRACT_SPEF=$(COMPACT_SLICE_RESULTS)/6_final.spef \
	  ABSTRACT_SDC=$(COMPACT_SLICE_VIEWS).new/atu_slice.sdc ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(COMPACT_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    > $(COMPACT_SLICE_VIEWS).new/abstract_$$corner.log 2>&1; \
	  test -s $(COMPACT_SLICE_VIEWS).new/atu_slice_$$corner.lib || { tail -20 $(COMPACT_SLICE_VIEWS).new/abstract_$$corner.log; exit 1; }; \
	done
	test -s $(COMPACT_SLICE_VIEWS).new/atu_slice.lef
	cp $(COMPACT_SLICE_RESULTS)/6_final.v $(COMPACT_SLICE_VIEWS).new/atu_slice.v
	cp $(COMPACT_SLICE_RESULTS)/6_final.spef $(COMPACT_SLICE_VIEWS).new/atu_slice.spef
	cp $(COMPACT_SLICE_RESULTS)/6_final.gds $(COMPACT_SLICE_VIEWS).new/atu_slice.gds
	for file in $(COMPACT_SLICE_VIEWS).new/*; do mv -f $$file $(COMPACT_SLICE_VIEWS)/; done
	rmdir $(COMPACT_SLICE_VIEWS).new
	touch $(COMPACT_SLICE_VIEW_FILES)

# Placed timing, and the timing of a stage from the clock tree on with its insertion and skew
compact-slice-report: $(COMPACT_SLICE_RESULTS)/3_place.odb
	mkdir -p $(COMPACT_SLICE_REPORTS)
	$(COMPACT_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  > $(COMPACT_SLICE_REPORTS)/placed_timing.txt 2>&1
	grep -q "setup WNS" $(COMPACT_SLICE_REPORTS)/placed_timing.txt

COMPACT_SLICE_TIMING_STAGE ?= 6_final

compact-slice-timing: $(COMPACT_SLICE_RESULTS)/$(COMPACT_SLICE_TIMING_STAGE).odb
	mkdir -p $(COMPACT_SLICE_REPORTS)
	REPORT_STAGE=$(COMPACT_SLICE_TIMING_STAGE) \
	  $(COMPACT_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=report_$(COMPACT_SLICE_TIMING_STAGE) \
	  > $(COMPACT_SLICE_REPORTS)/timing_$(COMPACT_SLICE_TIMING_STAGE).txt 2>&1
	grep -A30 "^Summary" $(COMPACT_SLICE_REPORTS)/timing_$(COMPACT_SLICE_TIMING_STAGE).txt

# Routed picture
compact-slice-picture-routed: $(COMPACT_SLICE_PICTURES)/atu_slice_routed.png

$(COMPACT_SLICE_PICTURES)/atu_slice_routed.png: $(COMPACT_SLICE_RESULTS)/6_final.odb
	mkdir -p $(COMPACT_SLICE_PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(COMPACT_SLICE_PLATFORM) \
	  MACRO_LEFS="$(COMPACT_SLICE_PLATFORM)/lef/fakeram_256x64.lef $(COMPACT_SLICE_PLATFORM)/lef/fakeram7_128x64.lef" \
	  PICTURE_DEF=$(COMPACT_SLICE_RESULTS)/6_final.def PICTURE_PNG=$@ \
	  openroad -exit -no_init $(SLICE_FLOW_DIR)/picture.tcl > $(COMPACT_SLICE_PICTURES)/picture_routed.log 2>&1
	test -s $@

# Top of the compact derivative
# Revision 3's sources (ECO 1's and ECO 2's patches on the RTL, as for release 1.4) synthesized on
# their own at 1.25 ns against the compact slice's slow view, then laid out by the rules of
# tools/top12.mk in a make of their own with release 1.3's hooks and the compact outline's settings.
COMPACT_TOP_BUILD := $(REPO_DIR)/build/top_compact
COMPACT_TOP_SYNTH := $(COMPACT_TOP_BUILD)/synth
COMPACT_TOP_RESULTS := $(COMPACT_TOP_BUILD)/flow/results/asap7/atu_top/compact
COMPACT_TOP_REPORTS := $(COMPACT_TOP_BUILD)/reports
COMPACT_TOP_VIEWS := $(COMPACT_TOP_BUILD)/views
COMPACT_TOP_STAMPS := $(COMPACT_TOP_BUILD)/stamps
COMPACT_TOP_SDC := $(REPO_DIR)/constraints/atu_top.sdc

$(call update_stamp,$(COMPACT_TOP_STAMPS)/synth,$(TOP_SOURCES) $(COMPACT_TOP_SDC) $(TOOLS_DIR)/synth.tcl)
$(call update_stamp,$(COMPACT_TOP_STAMPS)/views,$(TOP_VIEWS_SCRIPT) $(COMPACT_TOP_SDC))

.PHONY: compact-top-synth

compact-top-synth: $(COMPACT_TOP_SYNTH)/atu_top.v

$(COMPACT_TOP_SYNTH)/atu_top.v: $(ECO2_SOURCE)/patched $(COMPACT_TOP_STAMPS)/synth $(COMPACT_SLICE_BUILD)/platform.stamp \
  $(COMPACT_SLICE_VIEWS)/atu_slice_slow.lib
	mkdir -p $(COMPACT_TOP_SYNTH)
	printf '%s\n' $(ECO2_SOURCES) > $(COMPACT_TOP_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(COMPACT_TOP_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(COMPACT_SLICE_PLATFORM) $(COMPACT_TOP_SYNTH)/sources.f constraints/atu_top.sdc $(COMPACT_TOP_SYNTH) \
	  $(COMPACT_SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(COMPACT_TOP_SYNTH)/synth.log 2>&1 || (tail -40 $(COMPACT_TOP_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

COMPACT_TOP_ARGS = TOP12_NAME=top_compact TOP12_VARIANT=compact TOP12_CONFIG=$(REPO_DIR)/flow/top_compact/config.mk \
  TOP12_NETLIST=$(COMPACT_TOP_SYNTH)/atu_top.v TOP12_SDC=$(COMPACT_TOP_SDC) TOP12_SLICE_VIEWS=$(COMPACT_SLICE_VIEWS) \
  TOP12_VIEWS_STAMP=$(COMPACT_TOP_STAMPS)/views \
  TOP12_EXTRA_INPUTS=$(TOP13_GATES) TOP12_EXTRA_HOOKS=$(TOOLS_DIR)/top13_trim.tcl \
  TOP12_FLOW_ARGS=CLOCK_TRIM_PRE_TCL=$(TOOLS_DIR)/top13_trim.tcl
COMPACT_TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(COMPACT_TOP_ARGS)

.PHONY: compact-top compact-top-floorplan compact-top-place compact-top-cts compact-top-grt compact-top-route \
  compact-top-final compact-top-gds compact-top-timing compact-top-views compact-top-routed-def \
  compact-top-routed-picture compact-top-spares compact-top-spares-bad

compact-top compact-top-floorplan compact-top-place compact-top-cts compact-top-grt compact-top-route compact-top-final \
compact-top-gds compact-top-timing compact-top-views compact-top-routed-def compact-top-routed-picture compact-top-spares \
compact-top-spares-bad: $(COMPACT_TOP_SYNTH)/atu_top.v
	+$(COMPACT_TOP_MAKE) $(patsubst compact-top%,top12%,$@)

# DEFs that the open tools read: the floorplan after the scan swap, and the placed slice
COMPACT_SLICE_FLOORPLAN_DEF := $(COMPACT_SLICE_BUILD)/atu_slice_floorplan.def
COMPACT_SLICE_PLACED_DEF := $(COMPACT_SLICE_BUILD)/atu_slice_placed.def

$(COMPACT_SLICE_FLOORPLAN_DEF): $(COMPACT_SLICE_RESULTS)/2_floorplan.odb
	DEF_SOURCE_DB=$< DEF_TARGET=$@ $(LAYPNR) -exit $(SLICE_FLOW_DIR)/write_def.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(COMPACT_SLICE_PLACED_DEF): $(COMPACT_SLICE_RESULTS)/3_place.odb
	DEF_SOURCE_DB=$< DEF_TARGET=$@ $(LAYPNR) -exit $(SLICE_FLOW_DIR)/write_def.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Floorplan check of the placed compact slice
# The check reads the export lines of the 1.x slice's settings, which the compact settings include
# and whose layers and halos they keep. Placement takes the slice from 65% to about 67%, under the
# routed ceiling of 70%.
.PHONY: compact-slice-check-floorplan compact-slice-picture

compact-slice-check-floorplan: $(COMPACT_SLICE_PLACED_DEF)
	CHECK_DEF=$< FLOW_CONFIG=$(SLICE_FLOW_DIR)/config.mk PLATFORM_DIR=$(COMPACT_SLICE_PLATFORM) \
	  FLOORPLAN_UTILIZATION_LOWEST=64.5 FLOORPLAN_UTILIZATION_HIGHEST=70 \
	  openroad -exit -no_init $(REPO_DIR)/scripts/check_floorplan.tcl

compact-slice-picture: $(COMPACT_SLICE_PICTURES)/atu_slice_placed.png

$(COMPACT_SLICE_PICTURES)/atu_slice_placed.png: $(COMPACT_SLICE_PLACED_DEF)
	mkdir -p $(COMPACT_SLICE_PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(COMPACT_SLICE_PLATFORM) \
	  MACRO_LEFS="$(COMPACT_SLICE_PLATFORM)/lef/fakeram_256x64.lef $(COMPACT_SLICE_PLATFORM)/lef/fakeram7_128x64.lef" \
	  PICTURE_DEF=$< PICTURE_PNG=$@ openroad -exit -no_init $(SLICE_FLOW_DIR)/picture.tcl > $(COMPACT_SLICE_PICTURES)/picture.log 2>&1
	test -s $@
