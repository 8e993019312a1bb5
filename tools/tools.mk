# Synthesis with gatesyn and layout with laypnr under OpenROAD-flow-scripts

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOOLS_DIR)/..)

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow

# Content stamps
# A stage depends on a stamp that holds the checksums of its inputs from the
# checkout. The stamps are brought up to date whenever make reads this file,
# and a stamp is rewritten only when a checksum or the list changes. A build
# folder restored under a fresh checkout, whose files all carry new dates,
# is therefore not redone, and make -n shows only what would be. A missing
# input removes the stamp, so the stage stops with make's own error.
update_stamp = $(shell mkdir -p $(dir $(1)) && cd $(REPO_DIR) \
  && sha256sum $(patsubst $(REPO_DIR)/%,%,$(2)) > $(1).new.$$$$ \
  && { cmp -s $(1).new.$$$$ $(1) && rm -f $(1).new.$$$$ || mv -f $(1).new.$$$$ $(1); } \
  || rm -f $(1) $(1).new.$$$$)

# Build folders
SLICE_BUILD := $(REPO_DIR)/build/slice
SLICE_PLATFORM := $(SLICE_BUILD)/platform/asap7
SLICE_SYNTH := $(SLICE_BUILD)/synth
SLICE_WORK := $(SLICE_BUILD)/flow
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/atu_slice/base
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_PICTURES := $(SLICE_BUILD)/pictures
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_SOURCES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv) $(wildcard $(REPO_DIR)/rtl/slice/*.sv))
SLICE_FLOW_DIR := $(REPO_DIR)/flow/slice

# The flow takes gatesyn's netlist as its synthesis result. The -o options
# stop make from running Yosys to rebuild it. Stages are called by the
# flow's do- targets, which skip its own checks of dates: the rules below
# decide what is redone.
SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(SLICE_FLOW_DIR)/config.mk \
  WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice slice-platform slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route \
  slice-final slice-gds slice-views slice-abstract slice-report slice-timing slice-check-floorplan \
  slice-picture slice-picture-routed

slice: slice-gds slice-views slice-timing slice-check-floorplan slice-picture-routed

# Stage inputs from the checkout
SLICE_INPUTS_platform = $(REPO_DIR)/flow/common/setup_platform.sh
SLICE_INPUTS_synth = $(SLICE_SOURCES) $(REPO_DIR)/constraints/atu_slice.sdc $(TOOLS_DIR)/synth.tcl
SLICE_INPUTS_floorplan = $(addprefix $(SLICE_FLOW_DIR)/,config.mk macros.tcl pins.tcl taps.tcl pdn.tcl) \
  $(REPO_DIR)/flow/common/scan_swap.tcl
SLICE_INPUTS_place = $(SLICE_FLOW_DIR)/scan_stitch.tcl
SLICE_INPUTS_cts = $(addprefix $(SLICE_FLOW_DIR)/,cts.mk cts_pre.tcl cts_post.tcl)
SLICE_INPUTS_route = $(SLICE_FLOW_DIR)/route.mk
SLICE_INPUTS_gds = $(REPO_DIR)/flow/common/gds_without_dates.py
SLICE_INPUTS_views = $(SLICE_FLOW_DIR)/abstract.tcl $(REPO_DIR)/constraints/atu_slice.sdc

$(foreach stage,platform synth floorplan place cts route gds views, \
  $(call update_stamp,$(SLICE_STAMPS)/$(stage),$(SLICE_INPUTS_$(stage))))

# Platform without the withdrawn SRAM
# The copy's files are links to the installed ones, with their old times, so
# a stamp of our own tells make when it was built.
slice-platform: $(SLICE_BUILD)/platform.stamp

$(SLICE_BUILD)/platform.stamp: $(SLICE_STAMPS)/platform
	$(REPO_DIR)/flow/common/setup_platform.sh $(SLICE_PLATFORM)
	touch $@

# Synthesis
slice-synth: $(SLICE_SYNTH)/atu_slice.v

$(SLICE_SYNTH)/atu_slice.v: $(SLICE_STAMPS)/synth $(SLICE_BUILD)/platform.stamp
	mkdir -p $(SLICE_SYNTH)
	printf '%s\n' $(SLICE_SOURCES) > $(SLICE_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 $(GATESYN) --run-record $(SLICE_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_slice \
	  $(SLICE_PLATFORM) $(SLICE_SYNTH)/sources.f constraints/atu_slice.sdc $(SLICE_SYNTH) \
	  $(SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
	  > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -40 $(SLICE_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_SYNTH)/atu_slice.v
	mkdir -p $(SLICE_RESULTS)
	cp $< $@
	cp $(REPO_DIR)/constraints/atu_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc

# Layout stages
# Each stage starts from the saved database of the one before, so a changed
# hook redoes its own stage and those after it.
$(SLICE_RESULTS)/1_synth.odb: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) do-1_synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(SLICE_STAMPS)/floorplan
	$(SLICE_FLOW) do-floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_STAMPS)/place
	$(SLICE_FLOW) do-place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(SLICE_STAMPS)/cts
	$(SLICE_FLOW) do-cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_STAMPS)/route
	$(SLICE_FLOW) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_FLOW) do-finish

# The cells' layouts are merged by KLayout with the platform's layer map,
# each cell kept as an instance. The dates in the header are dropped, so an
# unchanged layout gives the same file and sign-off runs of both levels can
# name it.
$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/gds
	$(SLICE_FLOW) do-gds
	python3 $(REPO_DIR)/flow/common/gds_without_dates.py $@ $@.tmp
	mv $@.tmp $@

slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-grt: $(SLICE_RESULTS)/5_1_grt.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.odb
slice-gds: $(SLICE_RESULTS)/6_final.gds

# Hand-off views
# LEF abstract and one Liberty model a corner, each written in a session
# with only that corner loaded, from the constraints without
# set_driving_cell. The routed netlist, its extracted parasitics and the GDS go
# beside them. Files are written in a folder of their own and then moved
# in, so that a top run reading the views meanwhile never finds one missing.
SLICE_VIEWS_DB ?= $(SLICE_RESULTS)/6_final.odb
SLICE_VIEWS_GDS = $(if $(filter $(SLICE_RESULTS)/6_final.odb,$(SLICE_VIEWS_DB)),$(SLICE_RESULTS)/6_final.gds)
SLICE_VIEW_FILES = $(addprefix $(SLICE_VIEWS)/atu_slice,.lef _slow.lib _fast.lib _typ.lib .sdc) \
  $(if $(SLICE_VIEWS_GDS),$(addprefix $(SLICE_VIEWS)/atu_slice,.v .spef .gds))

slice-views: $(SLICE_VIEW_FILES)
slice-abstract: slice-views

$(SLICE_VIEW_FILES) &: $(SLICE_VIEWS_DB) $(SLICE_VIEWS_GDS) $(SLICE_STAMPS)/views
	rm -rf $(SLICE_VIEWS).new
	mkdir -p $(SLICE_VIEWS).new $(SLICE_VIEWS)
	grep -v set_driving_cell $(REPO_DIR)/constraints/atu_slice.sdc > $(SLICE_VIEWS).new/atu_slice.sdc
	spef=$(SLICE_RESULTS)/6_final.spef; \
	[ $(SLICE_VIEWS_DB) = $(SLICE_RESULTS)/6_final.odb ] || spef=; \
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SLICE_VIEWS).new ABSTRACT_DB=$(SLICE_VIEWS_DB) ABSTRACT_SPEF=$$spef \
	  ABSTRACT_SDC=$(SLICE_VIEWS).new/atu_slice.sdc ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    > $(SLICE_VIEWS).new/abstract_$$corner.log 2>&1; \
	  test -s $(SLICE_VIEWS).new/atu_slice_$$corner.lib || { tail -20 $(SLICE_VIEWS).new/abstract_$$corner.log; exit 1; }; \
	done
	test -s $(SLICE_VIEWS).new/atu_slice.lef
	if [ $(SLICE_VIEWS_DB) = $(SLICE_RESULTS)/6_final.odb ]; then \
	  cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS).new/atu_slice.v; \
	  cp $(SLICE_RESULTS)/6_final.spef $(SLICE_VIEWS).new/atu_slice.spef; \
	  cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS).new/atu_slice.gds; \
	else \
	  rm -f $(SLICE_VIEWS)/atu_slice.v $(SLICE_VIEWS)/atu_slice.spef $(SLICE_VIEWS)/atu_slice.gds; \
	fi
	for file in $(SLICE_VIEWS).new/*; do mv -f $$file $(SLICE_VIEWS)/; done
	rmdir $(SLICE_VIEWS).new
	touch $(SLICE_VIEW_FILES)

# Placed timing
slice-report: $(SLICE_RESULTS)/3_place.odb
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  > $(SLICE_REPORTS)/placed_timing.txt 2>&1
	grep -q "setup WNS" $(SLICE_REPORTS)/placed_timing.txt

# Timing of a stage from the clock tree on, with its clock insertion and skew
SLICE_TIMING_STAGE ?= 6_final

slice-timing: $(SLICE_RESULTS)/$(SLICE_TIMING_STAGE).odb
	mkdir -p $(SLICE_REPORTS)
	REPORT_STAGE=$(SLICE_TIMING_STAGE) \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=report_$(SLICE_TIMING_STAGE) \
	  > $(SLICE_REPORTS)/timing_$(SLICE_TIMING_STAGE).txt 2>&1
	grep -A30 "^Summary" $(SLICE_REPORTS)/timing_$(SLICE_TIMING_STAGE).txt

# OpenROAD can't read laypnr's database, so the open tools get a DEF
$(SLICE_BUILD)/atu_slice_placed.def: $(SLICE_RESULTS)/3_place.odb
	DEF_SOURCE_DB=$< DEF_TARGET=$@ $(LAYPNR) -exit $(SLICE_FLOW_DIR)/write_def.tcl > $@.log 2>&1

slice-check-floorplan: $(SLICE_BUILD)/atu_slice_placed.def
	CHECK_DEF=$< FLOW_CONFIG=$(SLICE_FLOW_DIR)/config.mk PLATFORM_DIR=$(SLICE_PLATFORM) \
	  FLOORPLAN_UTILIZATION_LOWEST=$(SLICE_FLOORPLAN_LOWEST) FLOORPLAN_UTILIZATION_HIGHEST=$(SLICE_FLOORPLAN_HIGHEST) \
	  openroad -exit -no_init $(REPO_DIR)/scripts/check_floorplan.tcl

SLICE_PICTURE = QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(SLICE_PLATFORM) \
  MACRO_LEFS="$(SLICE_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_PLATFORM)/lef/fakeram7_128x64.lef" \
  openroad -exit -no_init $(SLICE_FLOW_DIR)/picture.tcl

slice-picture: $(SLICE_PICTURES)/atu_slice_placed.png
slice-picture-routed: $(SLICE_PICTURES)/atu_slice_routed.png

$(SLICE_PICTURES)/atu_slice_placed.png: $(SLICE_BUILD)/atu_slice_placed.def
	mkdir -p $(SLICE_PICTURES)
	PICTURE_DEF=$< PICTURE_PNG=$@ $(SLICE_PICTURE) > $(SLICE_PICTURES)/picture.log 2>&1
	test -s $@

$(SLICE_PICTURES)/atu_slice_routed.png: $(SLICE_RESULTS)/6_final.odb
	mkdir -p $(SLICE_PICTURES)
	PICTURE_DEF=$(SLICE_RESULTS)/6_final.def PICTURE_PNG=$@ $(SLICE_PICTURE) > $(SLICE_PICTURES)/picture_routed.log 2>&1
	test -s $@

# Top level, with the slices as placed abstracts
TOP_BUILD := $(REPO_DIR)/build/top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/atu_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_PICTURES := $(TOP_BUILD)/pictures
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_SOURCES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv) $(wildcard $(REPO_DIR)/rtl/top/*.sv))
TOP_HOOKS = $(sort $(filter-out %/abstract.tcl,$(wildcard $(REPO_DIR)/flow/top/*.mk $(REPO_DIR)/flow/top/*.tcl))) $(REPO_DIR)/flow/common/scan_swap.tcl

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_DIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-report top-picture

TOP_INPUTS_synth = $(TOP_SOURCES) $(REPO_DIR)/constraints/atu_top.sdc $(TOOLS_DIR)/synth.tcl
TOP_INPUTS_hooks = $(TOP_HOOKS)

$(foreach stage,synth hooks,$(call update_stamp,$(TOP_STAMPS)/$(stage),$(TOP_INPUTS_$(stage))))

# atu_slice links as a library cell from its slow view.
top-synth: $(TOP_SYNTH)/atu_top.v

$(TOP_SYNTH)/atu_top.v: $(TOP_STAMPS)/synth $(SLICE_BUILD)/platform.stamp $(SLICE_VIEWS)/atu_slice_slow.lib
	mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(TOP_SOURCES) > $(TOP_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(TOP_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(SLICE_PLATFORM) $(TOP_SYNTH)/sources.f constraints/atu_top.sdc $(TOP_SYNTH) \
	  $(SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(TOP_SYNTH)/synth.log 2>&1 || (tail -40 $(TOP_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# Any change of the top's hooks or netlist starts its layout afresh.
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/atu_top.v $(TOP_STAMPS)/hooks
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	cp $(REPO_DIR)/constraints/atu_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_FLOW) do-place

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb

top-report: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(TOP_REPORTS)
	STAGE_ODB=$(TOP_RESULTS)/3_place.odb STAGE_SDC=$(TOP_RESULTS)/3_place.sdc \
	  $(TOP_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/top/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  > $(TOP_REPORTS)/placed_timing.txt 2>&1
	grep -q "worst slack" $(TOP_REPORTS)/placed_timing.txt

$(TOP_BUILD)/atu_top_placed.def: $(TOP_RESULTS)/3_place.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/top/write_def.tcl > $@.log 2>&1

top-picture: $(TOP_BUILD)/atu_top_placed.def
	mkdir -p $(TOP_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(TOP_PICTURES)/atu_top_placed.png \
	  PICTURE_LEFS="$(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_VIEWS)/atu_slice.lef" \
	  openroad -exit -no_init $(REPO_DIR)/flow/top/picture.tcl > $(TOP_PICTURES)/picture.log 2>&1
	test -s $(TOP_PICTURES)/atu_top_placed.png
