# ECO 1 of the top: patched sources, their synthesis with gatesyn, and the ECO
# stage with laypnr on the routed database of release 1.0
# Included after tools.mk and top.mk, whose paths and stamps it uses.

ECO1_BUILD := $(REPO_DIR)/build/eco1
ECO1_SOURCE := $(ECO1_BUILD)/source
ECO1_SYNTH := $(ECO1_BUILD)/synth
ECO1_WORK := $(ECO1_BUILD)/flow
ECO1_RESULTS := $(ECO1_WORK)/results/asap7/atu_top/eco1
ECO1_REPORTS := $(ECO1_BUILD)/reports
ECO1_STAMPS := $(ECO1_BUILD)/stamps
ECO1_RTL_PATCH := $(REPO_DIR)/eco/atu_top_eco1_rtl.patch
ECO1_TB_PATCH := $(REPO_DIR)/eco/atu_top_eco1_tb.patch
ECO1_SCRIPT := $(REPO_DIR)/eco/atu_top_eco1.tcl

ECO1_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_DIR)/flow/top/config.mk \
  WORK_HOME=$(ECO1_WORK) \
  FLOW_VARIANT=eco1 \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR)

$(call update_stamp,$(ECO1_STAMPS)/source,$(ECO1_RTL_PATCH) $(ECO1_TB_PATCH) \
  $(sort $(wildcard $(REPO_DIR)/rtl/*/*.sv $(REPO_DIR)/tb/*.sv $(REPO_DIR)/model/*.sv $(REPO_DIR)/model/macros/*.sv)))
$(call update_stamp,$(ECO1_STAMPS)/script,$(ECO1_SCRIPT) $(ECO1_RTL_PATCH))

.PHONY: eco1 eco1-source eco1-synth eco1-route eco1-final eco1-gds eco1-timing

# The ECO's sign-off reads the patched sources and their synthesis, which the
# ECO stage itself does not need, so they are built here too.
eco1: eco1-synth eco1-gds eco1-timing

# Patched copy of the RTL, testbench and reference model
eco1-source: $(ECO1_SOURCE)/patched

$(ECO1_SOURCE)/patched: $(ECO1_STAMPS)/source
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r $(REPO_DIR)/rtl $(REPO_DIR)/tb $(REPO_DIR)/model $(ECO1_SOURCE)/
	patch -p1 -d $(ECO1_SOURCE) < $(ECO1_RTL_PATCH)
	patch -p1 -d $(ECO1_SOURCE) < $(ECO1_TB_PATCH)
	touch $@

# Synthesis of the patched RTL, with the settings of release 1.0. The ECO's
# equivalence check proves the layout against this netlist.
ECO1_SOURCES = $(patsubst $(REPO_DIR)/%,$(ECO1_SOURCE)/%,$(TOP_SOURCES))

eco1-synth: $(ECO1_SYNTH)/atu_top.v

$(ECO1_SYNTH)/atu_top.v: $(ECO1_SOURCE)/patched $(TOP_STAMPS)/synth $(SLICE_BUILD)/platform.stamp $(SLICE_VIEWS)/atu_slice_slow.lib
	mkdir -p $(ECO1_SYNTH)
	printf '%s\n' $(ECO1_SOURCES) > $(ECO1_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(ECO1_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(SLICE_PLATFORM) $(ECO1_SYNTH)/sources.f constraints/atu_top.sdc $(ECO1_SYNTH) \
	  $(SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(ECO1_SYNTH)/synth.log 2>&1 || (tail -40 $(ECO1_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# ECO stage on the routed database of release 1.0
# The start is a copy of the 1.0 final database, so that the ECO's results
# sit in a flow variant of their own and the flow's final report and GDS
# merge run on them unchanged.
$(ECO1_RESULTS)/6_eco_start.odb: $(TOP_RESULTS)/6_final.odb
	mkdir -p $(ECO1_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $@
	cp $(TOP_RESULTS)/6_final.sdc $(ECO1_RESULTS)/6_eco_start.sdc

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_eco_start.odb $(ECO1_STAMPS)/script
	rm -f $@ $(ECO1_RESULTS)/6_final.*
	mkdir -p $(ECO1_REPORTS)
	$(ECO1_FLOW) run RUN_SCRIPT=$(ECO1_SCRIPT) RUN_LOG_NAME_STEM=6_eco1 > $(ECO1_REPORTS)/eco1.log 2>&1 \
	  || { tail -40 $(ECO1_REPORTS)/eco1.log; exit 1; }
	test -s $@
	cp $(ECO1_RESULTS)/6_eco_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc
	grep '^ECO:' $(ECO1_REPORTS)/eco1.log

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/6_1_fill.odb
	cp $(ECO1_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/6_final.sdc
	$(ECO1_FLOW) do-6_report

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb $(SLICE_VIEWS)/atu_slice.gds
	$(ECO1_FLOW) do-gds

eco1-route: $(ECO1_RESULTS)/6_1_fill.odb
eco1-final: $(ECO1_RESULTS)/6_final.odb
eco1-gds: $(ECO1_RESULTS)/6_final.gds

# Routed timing with extracted parasitics, as for release 1.0, and the worst
# paths through the ECO's gates
eco1-timing: $(ECO1_RESULTS)/6_final.odb
	mkdir -p $(ECO1_REPORTS)
	$(ECO1_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/top/report_routed.tcl RUN_LOG_NAME_STEM=report_routed \
	  > $(ECO1_REPORTS)/routed_timing.txt 2>&1
	grep -A40 "^Summary" $(ECO1_REPORTS)/routed_timing.txt
	$(ECO1_FLOW) run RUN_SCRIPT=$(REPO_DIR)/eco/atu_top_eco1_paths.tcl RUN_LOG_NAME_STEM=eco1_paths \
	  > $(ECO1_REPORTS)/eco1_paths.txt 2>&1
	grep "^ECO gates" $(ECO1_REPORTS)/eco1_paths.txt

# Hand-off views of the ECO top, as for release 1.0
ECO1_VIEWS := $(ECO1_BUILD)/views
ECO1_VIEW_FILES = $(addprefix $(ECO1_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib _model.sdc)
ECO1_VIEWS_FLOW = $(ECO1_FLOW) WORK_HOME=$(ECO1_VIEWS).new/flow \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/atu_slice_typ.lib'

.PHONY: eco1-views

eco1-views: $(ECO1_VIEW_FILES)

$(ECO1_VIEW_FILES) &: $(ECO1_RESULTS)/6_final.odb $(TOP_VIEWS_STAMP) \
  $(addprefix $(SLICE_VIEWS)/atu_slice_,slow.lib typ.lib fast.lib)
	$(call write_top_views,$(ECO1_RESULTS),$(ECO1_VIEWS),$(ECO1_VIEWS_FLOW))
