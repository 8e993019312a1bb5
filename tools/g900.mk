# The 900 MHz grade (release 2.0): synthesis with gatesyn and layout with laypnr under
# OpenROAD-flow-scripts, in build folders of its own. Nothing here writes a 1.x folder.

G900_SLICE_BUILD := $(REPO_DIR)/build/slice_g900
G900_SLICE_PLATFORM := $(G900_SLICE_BUILD)/platform/asap7
G900_SLICE_SYNTH := $(G900_SLICE_BUILD)/synth
G900_SLICE_WORK := $(G900_SLICE_BUILD)/flow
G900_SLICE_RESULTS := $(G900_SLICE_WORK)/results/asap7/atu_slice/base
G900_SLICE_VIEWS := $(G900_SLICE_BUILD)/views
G900_SLICE_PICTURES := $(G900_SLICE_BUILD)/pictures
G900_SLICE_REPORTS := $(G900_SLICE_BUILD)/reports
G900_SLICE_STAMPS := $(G900_SLICE_BUILD)/stamps
G900_SLICE_FLOW_DIR := $(REPO_DIR)/flow/slice_g900
G900_SLICE_SDC := $(REPO_DIR)/constraints/atu_slice_g900.sdc

G900_SLICE_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(G900_SLICE_FLOW_DIR)/config.mk \
  WORK_HOME=$(G900_SLICE_WORK) \
  OPENROAD_EXE=$(LAYPNR) \
  -o $(G900_SLICE_RESULTS)/1_2_yosys.v -o $(G900_SLICE_RESULTS)/1_2_yosys.sdc

.PHONY: g900-slice g900-slice-platform g900-slice-synth g900-slice-floorplan g900-slice-place \
  g900-slice-cts g900-slice-grt g900-slice-route g900-slice-final g900-slice-gds g900-slice-views \
  g900-slice-report g900-slice-timing g900-slice-picture-routed

g900-slice: g900-slice-gds g900-slice-views g900-slice-timing g900-slice-picture-routed

# Stage inputs from the checkout: the 1.x slice's files that the grade's config includes, and its own
G900_SLICE_INPUTS_platform = $(REPO_DIR)/flow/common/setup_platform.sh
G900_SLICE_INPUTS_synth = $(SLICE_SOURCES) $(G900_SLICE_SDC) $(TOOLS_DIR)/synth.tcl
G900_SLICE_INPUTS_floorplan = $(SLICE_INPUTS_floorplan) $(G900_SLICE_FLOW_DIR)/config.mk
G900_SLICE_INPUTS_place = $(SLICE_INPUTS_place)
G900_SLICE_INPUTS_cts = $(SLICE_INPUTS_cts) $(G900_SLICE_FLOW_DIR)/cts_post.tcl
G900_SLICE_INPUTS_route = $(SLICE_INPUTS_route)
G900_SLICE_INPUTS_gds = $(SLICE_INPUTS_gds)
G900_SLICE_INPUTS_views = $(SLICE_FLOW_DIR)/abstract.tcl $(G900_SLICE_SDC)

$(foreach stage,platform synth floorplan place cts route gds views, \
  $(call update_stamp,$(G900_SLICE_STAMPS)/$(stage),$(G900_SLICE_INPUTS_$(stage))))

g900-slice-platform: $(G900_SLICE_BUILD)/platform.stamp

$(G900_SLICE_BUILD)/platform.stamp: $(G900_SLICE_STAMPS)/platform
	$(REPO_DIR)/flow/common/setup_platform.sh $(G900_SLICE_PLATFORM)
	touch $@

# Synthesis at 1,111 ps
g900-slice-synth: $(G900_SLICE_SYNTH)/atu_slice.v

$(G900_SLICE_SYNTH)/atu_slice.v: $(G900_SLICE_STAMPS)/synth $(G900_SLICE_BUILD)/platform.stamp
	mkdir -p $(G900_SLICE_SYNTH)
	printf '%s\n' $(SLICE_SOURCES) > $(G900_SLICE_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 $(GATESYN) --run-record $(G900_SLICE_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_slice \
	  $(G900_SLICE_PLATFORM) $(G900_SLICE_SYNTH)/sources.f constraints/atu_slice_g900.sdc $(G900_SLICE_SYNTH) \
	  $(G900_SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(G900_SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
	  > $(G900_SLICE_SYNTH)/synth.log 2>&1 || (tail -40 $(G900_SLICE_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

$(G900_SLICE_RESULTS)/1_2_yosys.v: $(G900_SLICE_SYNTH)/atu_slice.v
	mkdir -p $(G900_SLICE_RESULTS)
	cp $< $@
	cp $(G900_SLICE_SDC) $(G900_SLICE_RESULTS)/1_2_yosys.sdc

# Layout stages, each from the saved database of the one before
$(G900_SLICE_RESULTS)/1_synth.odb: $(G900_SLICE_RESULTS)/1_2_yosys.v
	$(G900_SLICE_FLOW) do-1_synth

$(G900_SLICE_RESULTS)/2_floorplan.odb: $(G900_SLICE_RESULTS)/1_synth.odb $(G900_SLICE_STAMPS)/floorplan
	$(G900_SLICE_FLOW) do-floorplan

$(G900_SLICE_RESULTS)/3_place.odb: $(G900_SLICE_RESULTS)/2_floorplan.odb $(G900_SLICE_STAMPS)/place
	$(G900_SLICE_FLOW) do-place

$(G900_SLICE_RESULTS)/4_cts.odb: $(G900_SLICE_RESULTS)/3_place.odb $(G900_SLICE_STAMPS)/cts
	$(G900_SLICE_FLOW) do-cts

$(G900_SLICE_RESULTS)/5_1_grt.odb: $(G900_SLICE_RESULTS)/4_cts.odb $(G900_SLICE_STAMPS)/route
	$(G900_SLICE_FLOW) do-5_1_grt

$(G900_SLICE_RESULTS)/5_route.odb: $(G900_SLICE_RESULTS)/5_1_grt.odb
	$(G900_SLICE_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(G900_SLICE_RESULTS)/6_final.odb: $(G900_SLICE_RESULTS)/5_route.odb
	$(G900_SLICE_FLOW) do-finish

$(G900_SLICE_RESULTS)/6_final.gds: $(G900_SLICE_RESULTS)/6_final.odb $(G900_SLICE_STAMPS)/gds
	$(G900_SLICE_FLOW) do-gds
	python3 $(REPO_DIR)/flow/common/gds_without_dates.py $@ $@.tmp
	mv $@.tmp $@

g900-slice-floorplan: $(G900_SLICE_RESULTS)/2_floorplan.odb
g900-slice-place: $(G900_SLICE_RESULTS)/3_place.odb
g900-slice-cts: $(G900_SLICE_RESULTS)/4_cts.odb
g900-slice-grt: $(G900_SLICE_RESULTS)/5_1_grt.odb
g900-slice-route: $(G900_SLICE_RESULTS)/5_route.odb
g900-slice-final: $(G900_SLICE_RESULTS)/6_final.odb
g900-slice-gds: $(G900_SLICE_RESULTS)/6_final.gds

# Hand-off views of the grade's slice, as the 1.x slice's: one session a corner, from the grade's
# constraints without set_driving_cell, moved in once all are written
G900_SLICE_VIEW_FILES = $(addprefix $(G900_SLICE_VIEWS)/atu_slice,.lef _slow.lib _fast.lib _typ.lib .sdc .v .spef .gds)

g900-slice-views: $(G900_SLICE_VIEW_FILES)

$(G900_SLICE_VIEW_FILES) &: $(G900_SLICE_RESULTS)/6_final.odb $(G900_SLICE_RESULTS)/6_final.gds $(G900_SLICE_STAMPS)/views
	rm -rf $(G900_SLICE_VIEWS).new
	mkdir -p $(G900_SLICE_VIEWS).new $(G900_SLICE_VIEWS)
	grep -v set_driving_cell $(G900_SLICE_SDC) > $(G900_SLICE_VIEWS).new/atu_slice.sdc
	for corner in slow fast typ; do \
	  ABSTRACT_CORNER=$$corner ABSTRACT_DIR=$(G900_SLICE_VIEWS).new ABSTRACT_DB=$(G900_SLICE_RESULTS)/6_final.odb \
	  ABSTRACT_SPEF=$(G900_SLICE_RESULTS)/6_final.spef \
	  ABSTRACT_SDC=$(G900_SLICE_VIEWS).new/atu_slice.sdc ABSTRACT_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	  $(G900_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    > $(G900_SLICE_VIEWS).new/abstract_$$corner.log 2>&1; \
	  test -s $(G900_SLICE_VIEWS).new/atu_slice_$$corner.lib || { tail -20 $(G900_SLICE_VIEWS).new/abstract_$$corner.log; exit 1; }; \
	done
	test -s $(G900_SLICE_VIEWS).new/atu_slice.lef
	cp $(G900_SLICE_RESULTS)/6_final.v $(G900_SLICE_VIEWS).new/atu_slice.v
	cp $(G900_SLICE_RESULTS)/6_final.spef $(G900_SLICE_VIEWS).new/atu_slice.spef
	cp $(G900_SLICE_RESULTS)/6_final.gds $(G900_SLICE_VIEWS).new/atu_slice.gds
	for file in $(G900_SLICE_VIEWS).new/*; do mv -f $$file $(G900_SLICE_VIEWS)/; done
	rmdir $(G900_SLICE_VIEWS).new
	touch $(G900_SLICE_VIEW_FILES)

# Placed timing, and the timing of a stage from the clock tree on with its insertion and skew
g900-slice-report: $(G900_SLICE_RESULTS)/3_place.odb
	mkdir -p $(G900_SLICE_REPORTS)
	$(G900_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_placed.tcl RUN_LOG_NAME_STEM=report_placed \
	  > $(G900_SLICE_REPORTS)/placed_timing.txt 2>&1
	grep -q "setup WNS" $(G900_SLICE_REPORTS)/placed_timing.txt

G900_SLICE_TIMING_STAGE ?= 6_final

g900-slice-timing: $(G900_SLICE_RESULTS)/$(G900_SLICE_TIMING_STAGE).odb
	mkdir -p $(G900_SLICE_REPORTS)
	REPORT_STAGE=$(G900_SLICE_TIMING_STAGE) \
	  $(G900_SLICE_FLOW) run RUN_SCRIPT=$(SLICE_FLOW_DIR)/report_timing.tcl RUN_LOG_NAME_STEM=report_$(G900_SLICE_TIMING_STAGE) \
	  > $(G900_SLICE_REPORTS)/timing_$(G900_SLICE_TIMING_STAGE).txt 2>&1
	grep -A30 "^Summary" $(G900_SLICE_REPORTS)/timing_$(G900_SLICE_TIMING_STAGE).txt

# Routed picture
g900-slice-picture-routed: $(G900_SLICE_PICTURES)/atu_slice_routed.png

$(G900_SLICE_PICTURES)/atu_slice_routed.png: $(G900_SLICE_RESULTS)/6_final.odb
	mkdir -p $(G900_SLICE_PICTURES)
	QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$(G900_SLICE_PLATFORM) \
	  MACRO_LEFS="$(G900_SLICE_PLATFORM)/lef/fakeram_256x64.lef $(G900_SLICE_PLATFORM)/lef/fakeram7_128x64.lef" \
	  PICTURE_DEF=$(G900_SLICE_RESULTS)/6_final.def PICTURE_PNG=$@ \
	  openroad -exit -no_init $(SLICE_FLOW_DIR)/picture.tcl > $(G900_SLICE_PICTURES)/picture_routed.log 2>&1
	test -s $@

# Top of the grade
# Revision 3's sources (ECO 1's and ECO 2's patches on the RTL, as for release 1.4) synthesized on
# their own with the grade's constraints against the grade slice's slow view, then laid out by the
# rules of tools/top12.mk in a make of their own with release 1.3's hooks and the grade's settings.
G900_TOP_BUILD := $(REPO_DIR)/build/top_g900
G900_TOP_SYNTH := $(G900_TOP_BUILD)/synth
G900_TOP_RESULTS := $(G900_TOP_BUILD)/flow/results/asap7/atu_top/g900
G900_TOP_REPORTS := $(G900_TOP_BUILD)/reports
G900_TOP_VIEWS := $(G900_TOP_BUILD)/views
G900_TOP_STAMPS := $(G900_TOP_BUILD)/stamps
G900_TOP_SDC := $(REPO_DIR)/constraints/atu_top_g900.sdc

$(call update_stamp,$(G900_TOP_STAMPS)/synth,$(TOP_SOURCES) $(G900_TOP_SDC) $(TOOLS_DIR)/synth.tcl)
$(call update_stamp,$(G900_TOP_STAMPS)/views,$(TOP_VIEWS_SCRIPT) $(G900_TOP_SDC))

.PHONY: g900-top-synth

g900-top-synth: $(G900_TOP_SYNTH)/atu_top.v

$(G900_TOP_SYNTH)/atu_top.v: $(ECO2_SOURCE)/patched $(G900_TOP_STAMPS)/synth $(G900_SLICE_BUILD)/platform.stamp \
  $(G900_SLICE_VIEWS)/atu_slice_slow.lib
	mkdir -p $(G900_TOP_SYNTH)
	printf '%s\n' $(ECO2_SOURCES) > $(G900_TOP_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(G900_TOP_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(G900_SLICE_PLATFORM) $(G900_TOP_SYNTH)/sources.f constraints/atu_top_g900.sdc $(G900_TOP_SYNTH) \
	  $(G900_SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(G900_TOP_SYNTH)/synth.log 2>&1 || (tail -40 $(G900_TOP_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

G900_TOP_ARGS = TOP12_NAME=top_g900 TOP12_VARIANT=g900 TOP12_CONFIG=$(REPO_DIR)/flow/top_g900/config.mk \
  TOP12_NETLIST=$(G900_TOP_SYNTH)/atu_top.v TOP12_SDC=$(G900_TOP_SDC) TOP12_SLICE_VIEWS=$(G900_SLICE_VIEWS) \
  TOP12_VIEWS_STAMP=$(G900_TOP_STAMPS)/views \
  TOP12_EXTRA_INPUTS=$(TOP13_GATES) TOP12_EXTRA_HOOKS=$(TOOLS_DIR)/top13_trim.tcl \
  TOP12_FLOW_ARGS=CLOCK_TRIM_PRE_TCL=$(TOOLS_DIR)/top13_trim.tcl
G900_TOP_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(G900_TOP_ARGS)

.PHONY: g900-top g900-top-floorplan g900-top-place g900-top-cts g900-top-grt g900-top-route \
  g900-top-final g900-top-gds g900-top-timing g900-top-views g900-top-routed-def \
  g900-top-routed-picture g900-top-spares g900-top-spares-bad

g900-top g900-top-floorplan g900-top-place g900-top-cts g900-top-grt g900-top-route g900-top-final \
g900-top-gds g900-top-timing g900-top-views g900-top-routed-def g900-top-routed-picture g900-top-spares \
g900-top-spares-bad: $(G900_TOP_SYNTH)/atu_top.v
	+$(G900_TOP_MAKE) $(patsubst g900-top%,top12%,$@)
