# Synthesis with gatesyn and layout with laypnr under OpenROAD-flow-scripts

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR := $(abspath $(TOOLS_DIR)/..)

GATESYN ?= gatesyn
LAYPNR ?= $(shell command -v laypnr)
FLOW_HOME ?= /opt/orfs/flow

# Build folders
SLICE_BUILD := $(REPO_DIR)/build/slice
SLICE_PLATFORM := $(SLICE_BUILD)/platform/asap7
SLICE_SYNTH := $(SLICE_BUILD)/synth
SLICE_WORK := $(SLICE_BUILD)/flow
SLICE_RESULTS := $(SLICE_WORK)/results/asap7/atu_slice/base
SLICE_VIEWS := $(SLICE_BUILD)/views
SLICE_PICTURES := $(SLICE_BUILD)/pictures
SLICE_REPORTS := $(SLICE_BUILD)/reports
SLICE_SOURCES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv) $(wildcard $(REPO_DIR)/rtl/slice/*.sv))

# The flow takes gatesyn's netlist as its synthesis result. The -o options
# stop make from running Yosys to rebuild it.
SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_DIR)/flow/slice/config.mk \
  WORK_HOME=$(SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: slice-platform slice-synth slice-floorplan slice-place slice-abstract \
  slice-report slice-check-floorplan slice-picture

# Platform without the withdrawn SRAM
# The copy's files are links to the installed ones, with their old times, so
# a stamp of our own tells make when it was built.
slice-platform: $(SLICE_BUILD)/platform.stamp

$(SLICE_BUILD)/platform.stamp: $(REPO_DIR)/flow/common/setup_platform.sh
	$< $(SLICE_PLATFORM)
	touch $@

# Synthesis
slice-synth: $(SLICE_SYNTH)/atu_slice.v

$(SLICE_SYNTH)/atu_slice.v: $(SLICE_SOURCES) $(REPO_DIR)/constraints/atu_slice.sdc $(TOOLS_DIR)/synth.tcl $(SLICE_BUILD)/platform.stamp
	mkdir -p $(SLICE_SYNTH)
	printf '%s\n' $(SLICE_SOURCES) > $(SLICE_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 $(GATESYN) --run-record $(SLICE_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_slice \
	  $(SLICE_PLATFORM) $(SLICE_SYNTH)/sources.f constraints/atu_slice.sdc $(SLICE_SYNTH) \
	  $(SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
	  > $(SLICE_SYNTH)/synth.log 2>&1 || (tail -40 $(SLICE_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# Any change of the netlist or of the layout scripts starts the layout afresh
# (about a minute to placement), since the flow does not follow its hooks.
SLICE_HOOKS = $(addprefix $(REPO_DIR)/flow/slice/,config.mk macros.tcl pins.tcl taps.tcl pdn.tcl scan_stitch.tcl) \
  $(REPO_DIR)/flow/common/scan_swap.tcl

$(SLICE_RESULTS)/1_2_yosys.v: $(SLICE_SYNTH)/atu_slice.v $(SLICE_HOOKS)
	rm -rf $(SLICE_RESULTS) $(SLICE_WORK)/logs $(SLICE_WORK)/reports $(SLICE_WORK)/objects
	mkdir -p $(SLICE_RESULTS)
	cp $< $@
	cp $(REPO_DIR)/constraints/atu_slice.sdc $(SLICE_RESULTS)/1_2_yosys.sdc

# Layout stages
slice-floorplan: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) floorplan

slice-place: $(SLICE_RESULTS)/1_2_yosys.v
	$(SLICE_FLOW) place

# Abstract for the top, from the latest saved stage
SLICE_ABSTRACT_DB ?= $(lastword $(sort $(wildcard $(SLICE_RESULTS)/[23]_*.odb)))

# Each view is written in a folder of its own and then moved in, so that a
# top run reading the views meanwhile never finds one missing.
slice-abstract:
	rm -rf $(SLICE_VIEWS).new
	mkdir -p $(SLICE_VIEWS).new $(SLICE_VIEWS)
	grep -v set_driving_cell $(REPO_DIR)/constraints/atu_slice.sdc > $(SLICE_VIEWS).new/atu_slice.sdc
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SLICE_VIEWS).new ABSTRACT_DB=$(SLICE_ABSTRACT_DB) \
	  ABSTRACT_SDC=$(SLICE_VIEWS).new/atu_slice.sdc ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    > $(SLICE_VIEWS).new/abstract_$$corner.log 2>&1; \
	  test -s $(SLICE_VIEWS).new/atu_slice_$$corner.lib || { tail -20 $(SLICE_VIEWS).new/abstract_$$corner.log; exit 1; }; \
	done
	test -s $(SLICE_VIEWS).new/atu_slice.lef
	for file in $(SLICE_VIEWS).new/*; do mv -f $$file $(SLICE_VIEWS)/; done
	rmdir $(SLICE_VIEWS).new

# Placed timing
slice-report:
	mkdir -p $(SLICE_REPORTS)
	$(SLICE_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/slice/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  > $(SLICE_REPORTS)/placed_timing.txt 2>&1
	grep -q "setup WNS" $(SLICE_REPORTS)/placed_timing.txt

# OpenROAD can't read laypnr's database, so the open tools get a DEF
$(SLICE_BUILD)/atu_slice_placed.def: $(SLICE_RESULTS)/3_place.odb
	DEF_SOURCE_DB=$< DEF_TARGET=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/slice/write_def.tcl > $@.log 2>&1

slice-check-floorplan: $(SLICE_BUILD)/atu_slice_placed.def
	CHECK_DEF=$< FLOW_CONFIG=$(REPO_DIR)/flow/slice/config.mk PLATFORM_DIR=$(SLICE_PLATFORM) \
	  openroad -exit -no_init $(REPO_DIR)/scripts/check_floorplan.tcl

slice-picture: $(SLICE_BUILD)/atu_slice_placed.def
	mkdir -p $(SLICE_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(SLICE_PICTURES)/atu_slice_placed.png \
	  PLATFORM_DIR=$(SLICE_PLATFORM) \
	  MACRO_LEFS="$(SLICE_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_PLATFORM)/lef/fakeram7_128x64.lef" \
	  openroad -exit -no_init $(REPO_DIR)/flow/slice/picture.tcl > $(SLICE_PICTURES)/picture.log 2>&1
	test -s $(SLICE_PICTURES)/atu_slice_placed.png

# Top level, with the slices as placed abstracts
TOP_BUILD := $(REPO_DIR)/build/top
TOP_SYNTH := $(TOP_BUILD)/synth
TOP_WORK := $(TOP_BUILD)/flow
TOP_RESULTS := $(TOP_WORK)/results/asap7/atu_top/base
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_PICTURES := $(TOP_BUILD)/pictures
TOP_SOURCES = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv) $(wildcard $(REPO_DIR)/rtl/top/*.sv))
TOP_HOOKS = $(wildcard $(REPO_DIR)/flow/top/*.mk $(REPO_DIR)/flow/top/*.tcl) $(REPO_DIR)/flow/common/scan_swap.tcl

TOP_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_DIR)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

.PHONY: top-synth top-floorplan top-place top-report top-picture

# atu_slice links as a library cell from its slow view.
top-synth: $(TOP_SYNTH)/atu_top.v

$(TOP_SYNTH)/atu_top.v: $(TOP_SOURCES) $(REPO_DIR)/constraints/atu_top.sdc $(TOOLS_DIR)/synth.tcl \
  $(SLICE_BUILD)/platform.stamp $(SLICE_VIEWS)/atu_slice_slow.lib
	mkdir -p $(TOP_SYNTH)
	printf '%s\n' $(TOP_SOURCES) > $(TOP_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(TOP_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(SLICE_PLATFORM) $(TOP_SYNTH)/sources.f constraints/atu_top.sdc $(TOP_SYNTH) \
	  $(SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(TOP_SYNTH)/synth.log 2>&1 || (tail -40 $(TOP_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

$(TOP_RESULTS)/1_2_yosys.v: $(TOP_SYNTH)/atu_top.v $(TOP_HOOKS)
	rm -rf $(TOP_RESULTS) $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects
	mkdir -p $(TOP_RESULTS)
	cp $< $@
	cp $(REPO_DIR)/constraints/atu_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc

top-floorplan: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) floorplan

top-place: $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_FLOW) place

top-report:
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
