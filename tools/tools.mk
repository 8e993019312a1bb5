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
SLICE_HOOKS = $(addprefix $(REPO_DIR)/flow/slice/,config.mk macros.tcl pins.tcl taps.tcl pdn.tcl scan_swap.tcl scan_stitch.tcl)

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

slice-abstract:
	mkdir -p $(SLICE_VIEWS)
	grep -v set_driving_cell $(REPO_DIR)/constraints/atu_slice.sdc > $(SLICE_VIEWS)/atu_slice.sdc
	rm -f $(SLICE_VIEWS)/atu_slice_slow.lib $(SLICE_VIEWS)/atu_slice_fast.lib $(SLICE_VIEWS)/atu_slice.lef
	for corner in slow fast; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(SLICE_VIEWS) ABSTRACT_DB=$(SLICE_ABSTRACT_DB) \
	  ABSTRACT_SDC=$(SLICE_VIEWS)/atu_slice.sdc ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/slice/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    > $(SLICE_VIEWS)/abstract_$$corner.log 2>&1; \
	  test -s $(SLICE_VIEWS)/atu_slice_$$corner.lib || { tail -20 $(SLICE_VIEWS)/abstract_$$corner.log; exit 1; }; \
	done
	test -s $(SLICE_VIEWS)/atu_slice.lef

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
