# ECO 2 of the top (revision 3): patched sources, their synthesis with gatesyn, and the ECO stage
# with laypnr on the routed database of release 1.3, made from its spare cells alone
# Included after eco.mk and top13.mk, whose paths it uses.

ECO2_BUILD := $(REPO_DIR)/build/eco2
ECO2_SOURCE := $(ECO2_BUILD)/source
ECO2_SYNTH := $(ECO2_BUILD)/synth
ECO2_WORK := $(ECO2_BUILD)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/asap7/atu_top/eco2
ECO2_REPORTS := $(ECO2_BUILD)/reports
ECO2_STAMPS := $(ECO2_BUILD)/stamps
ECO2_RTL_PATCH := $(REPO_DIR)/eco/atu_top_eco2_rtl.patch
ECO2_TB_PATCH := $(REPO_DIR)/eco/atu_top_eco2_tb.patch

$(call update_stamp,$(ECO2_STAMPS)/source,$(ECO1_RTL_PATCH) $(ECO1_TB_PATCH) $(ECO2_RTL_PATCH) $(ECO2_TB_PATCH) \
  $(sort $(wildcard $(REPO_DIR)/rtl/*/*.sv $(REPO_DIR)/tb/*.sv $(REPO_DIR)/model/*.sv $(REPO_DIR)/model/macros/*.sv)))

.PHONY: eco2-source

# Patched copy of the RTL, testbench and reference model: ECO 1's patches, then ECO 2's
eco2-source: $(ECO2_SOURCE)/patched

$(ECO2_SOURCE)/patched: $(ECO2_STAMPS)/source
	rm -rf $(ECO2_SOURCE)
	mkdir -p $(ECO2_SOURCE)
	cp -r $(REPO_DIR)/rtl $(REPO_DIR)/tb $(REPO_DIR)/model $(ECO2_SOURCE)/
	patch -p1 -d $(ECO2_SOURCE) < $(ECO1_RTL_PATCH)
	patch -p1 -d $(ECO2_SOURCE) < $(ECO1_TB_PATCH)
	patch -p1 -d $(ECO2_SOURCE) < $(ECO2_RTL_PATCH)
	patch -p1 -d $(ECO2_SOURCE) < $(ECO2_TB_PATCH)
	touch $@

# Synthesis of the patched RTL, with the settings of release 1.0. The ECO's equivalence check
# proves the layout against this netlist.
ECO2_SOURCES = $(patsubst $(REPO_DIR)/%,$(ECO2_SOURCE)/%,$(TOP_SOURCES))

.PHONY: eco2-synth

eco2-synth: $(ECO2_SYNTH)/atu_top.v

$(ECO2_SYNTH)/atu_top.v: $(ECO2_SOURCE)/patched $(TOP_STAMPS)/synth $(SLICE_BUILD)/platform.stamp $(SLICE_VIEWS)/atu_slice_slow.lib
	mkdir -p $(ECO2_SYNTH)
	printf '%s\n' $(ECO2_SOURCES) > $(ECO2_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(ECO2_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(SLICE_PLATFORM) $(ECO2_SYNTH)/sources.f constraints/atu_top.sdc $(ECO2_SYNTH) \
	  $(SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(ECO2_SYNTH)/synth.log 2>&1 || (tail -40 $(ECO2_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# Frozen start: the routed 1.3 top, built by its own rules in tools/top13.mk
# The copy is redone only when the 1.3 database's content changes.
ECO2_SCRIPT := $(REPO_DIR)/eco/atu_top_eco2.tcl
ECO2_FLOW = $(MAKE) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_DIR)/flow/top13/config.mk \
  WORK_HOME=$(ECO2_WORK) \
  FLOW_VARIANT=eco2 \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  ECO_ROUTING_TCL=$(TOOLS_DIR)/eco2_routing.tcl

$(call update_stamp,$(ECO2_STAMPS)/script,$(ECO2_SCRIPT) $(TOOLS_DIR)/eco2_routing.tcl)

.PHONY: eco2 eco2-start eco2-route eco2-final eco2-gds eco2-timing

eco2: eco2-synth eco2-gds eco2-timing

eco2-start: top13-final
	mkdir -p $(ECO2_RESULTS)
	cmp -s $(TOP13_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_eco_start.odb \
	  || cp $(TOP13_RESULTS)/6_final.odb $(ECO2_RESULTS)/6_eco_start.odb
	cmp -s $(TOP13_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_eco_start.sdc \
	  || cp $(TOP13_RESULTS)/6_final.sdc $(ECO2_RESULTS)/6_eco_start.sdc

# ECO stage on the routed database of release 1.3
$(ECO2_RESULTS)/6_1_fill.odb: $(ECO2_RESULTS)/6_eco_start.odb $(ECO2_STAMPS)/script
	rm -f $@ $(ECO2_RESULTS)/6_final.*
	mkdir -p $(ECO2_REPORTS)
	$(ECO2_FLOW) run RUN_SCRIPT=$(ECO2_SCRIPT) RUN_LOG_NAME_STEM=6_eco2 > $(ECO2_REPORTS)/eco2.log 2>&1 \
	  || { tail -40 $(ECO2_REPORTS)/eco2.log; exit 1; }
	test -s $@
	cp $(ECO2_RESULTS)/6_eco_start.sdc $(ECO2_RESULTS)/6_1_fill.sdc
	grep '^ECO:' $(ECO2_REPORTS)/eco2.log

$(ECO2_RESULTS)/6_final.odb: $(ECO2_RESULTS)/6_1_fill.odb
	cp $(ECO2_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/6_final.sdc
	$(ECO2_FLOW) do-6_report

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_final.odb $(SLICE_VIEWS)/atu_slice.gds
	$(ECO2_FLOW) do-gds

# The start's own rule is the copy above, which runs first.
$(ECO2_RESULTS)/6_eco_start.odb: eco2-start ;

eco2-route: $(ECO2_RESULTS)/6_1_fill.odb
eco2-final: $(ECO2_RESULTS)/6_final.odb
eco2-gds: $(ECO2_RESULTS)/6_final.gds

# Routed timing with extracted parasitics, as for release 1.3
eco2-timing: $(ECO2_RESULTS)/6_final.odb
	mkdir -p $(ECO2_REPORTS)
	$(ECO2_FLOW) run RUN_SCRIPT=$(REPO_DIR)/flow/top/report_routed.tcl RUN_LOG_NAME_STEM=report_routed \
	  > $(ECO2_REPORTS)/routed_timing.txt 2>&1
	grep -A40 "^Summary" $(ECO2_REPORTS)/routed_timing.txt
	cp $(REPO_DIR)/constraints/atu_top_shift.sdc $(ECO2_RESULTS)/6_final_shift.sdc
	for mode in func shift; do \
	  sdc=6_final.sdc; [ $$mode = shift ] && sdc=6_final_shift.sdc; \
	  $(ECO2_FLOW) run RUN_SCRIPT=$(REPO_DIR)/eco/atu_top_eco2_paths.tcl RUN_LOG_NAME_STEM=eco2_paths_$$mode \
	    ECO_MODE=$$mode ECO_MODE_SDC=$$sdc > $(ECO2_REPORTS)/eco2_paths_$$mode.txt 2>&1 \
	    || { tail -20 $(ECO2_REPORTS)/eco2_paths_$$mode.txt; exit 1; }; \
	done
	grep -h "^ECO nets" $(ECO2_REPORTS)/eco2_paths_func.txt $(ECO2_REPORTS)/eco2_paths_shift.txt

# Hand-off views of the ECO 2 top, as for release 1.3
ECO2_VIEWS := $(ECO2_BUILD)/views
ECO2_VIEW_FILES = $(addprefix $(ECO2_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib _model.sdc)
ECO2_VIEWS_FLOW = $(ECO2_FLOW) WORK_HOME=$(ECO2_VIEWS).new/flow \
  TYP_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(SLICE_VIEWS)/atu_slice_typ.lib'

.PHONY: eco2-views eco2-spares eco2-spares-bad eco2-masks eco2-masks-bad eco2-routed-def eco2-picture \
  eco2-via-pins eco2-via-pins-bad \
  eco2-drc-windows

eco2-views: $(ECO2_VIEW_FILES)

$(ECO2_VIEW_FILES) &: $(ECO2_RESULTS)/6_final.odb $(TOP_VIEWS_STAMP) \
  $(addprefix $(SLICE_VIEWS)/atu_slice_,slow.lib typ.lib fast.lib)
	$(call write_top_views,$(ECO2_RESULTS),$(ECO2_VIEWS),$(ECO2_VIEWS_FLOW))

# Spare cells with their places, and the function and nets of each one in use
# The list fails on a spare in use with an input left on its tie net, on a free spare with an input
# off it, and on a group without a flop or a tie cell.
eco2-spares: $(ECO2_REPORTS)/spare_cells.txt

$(ECO2_REPORTS)/spare_cells.txt: $(ECO2_RESULTS)/6_final.odb $(REPO_DIR)/eco/atu_top_eco2_spares.tcl
	mkdir -p $(ECO2_REPORTS)
	rm -f $@
	SPARES_DB=$< $(LAYPNR) -exit $(REPO_DIR)/eco/atu_top_eco2_spares.tcl > $(ECO2_REPORTS)/spare_cells.log 2>&1 \
	  || { grep '^FAIL' $(ECO2_REPORTS)/spare_cells.log; exit 1; }
	sed -n '/^name  /,$$p' $(ECO2_REPORTS)/spare_cells.log > $@.new
	grep -q '^PASS' $@.new
	mv $@.new $@
	grep -E '^(group|spare cells|PASS)' $@

# The ECO 2 top with a spare in use left tied, and with a free spare's input off its tie, on each of
# which the list must fail with that input named
eco2-spares-bad: $(ECO2_RESULTS)/6_final.odb
	mkdir -p $(ECO2_REPORTS)
	for fault in used_tied free_off; do \
	  SPARE_FAULT=$$fault SPARES_DB=$< $(LAYPNR) -exit $(REPO_DIR)/tests/cases/eco2_spare_faults.tcl \
	    > $(ECO2_REPORTS)/spare_cells_$$fault.log 2>&1; \
	  status=$$?; grep '^FAIL spares' $(ECO2_REPORTS)/spare_cells_$$fault.log; \
	  test $$status -eq 1 || exit 1; \
	done
	grep -q '^FAIL spares: spare_0_AND4x1_0/A is left on the tie net' $(ECO2_REPORTS)/spare_cells_used_tied.log
	grep -q '^FAIL spares: spare_2_NAND2x1_0/A is on eco2_data_0' $(ECO2_REPORTS)/spare_cells_free_off.log

# Masks that the change alters: each drawn layer of the ECO's GDS against the 1.3 top's, whole for the
# top's own wiring and, where that differs, with the cells' shapes in a window around it. M1 must
# be unchanged as a mask.
ECO2_LYT := $(SLICE_PLATFORM)/KLayout/asap7.lyt
ECO2_FROZEN_MASKS := M1

eco2-masks: $(ECO2_REPORTS)/masks.txt

$(ECO2_REPORTS)/masks.txt: $(ECO2_RESULTS)/6_final.gds $(TOP13_RESULTS)/6_final.gds $(REPO_DIR)/scripts/compare_masks.py
	mkdir -p $(ECO2_REPORTS)
	$${PYTHON_EXE:-python3} $(REPO_DIR)/scripts/compare_masks.py $(TOP13_RESULTS)/6_final.gds $< \
	  --lyt $(ECO2_LYT) --frozen $(ECO2_FROZEN_MASKS) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	cat $@

# The same comparison holding M2, which the ECO rewires, must fail.
eco2-masks-bad: $(ECO2_RESULTS)/6_final.gds
	mkdir -p $(ECO2_REPORTS)
	$${PYTHON_EXE:-python3} $(REPO_DIR)/scripts/compare_masks.py $(TOP13_RESULTS)/6_final.gds $< \
	  --lyt $(ECO2_LYT) --frozen M1,M2 > $(ECO2_REPORTS)/masks_bad.txt; \
	status=$$?; grep -E '^(FAIL|PASS)' $(ECO2_REPORTS)/masks_bad.txt; \
	test $$status -eq 1 && grep -q '^FAIL masks: frozen layers changed: M2$$' $(ECO2_REPORTS)/masks_bad.txt

# DEF for the open tools, and a picture of the ECO's region
ECO2_ROUTED_DEF := $(ECO2_BUILD)/atu_top_routed.def
ECO2_PICTURES := $(ECO2_BUILD)/pictures

eco2-routed-def: $(ECO2_ROUTED_DEF)

$(ECO2_ROUTED_DEF): $(ECO2_RESULTS)/6_final.odb
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/top/write_def.tcl > $@.log 2>&1

eco2-picture: $(ECO2_PICTURES)/atu_top_eco2_region.png

$(ECO2_PICTURES)/atu_top_eco2_region.png: $(ECO2_ROUTED_DEF) $(REPO_DIR)/eco/atu_top_eco2_picture.tcl
	mkdir -p $(ECO2_PICTURES)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$@ \
	  PICTURE_LEFS="$(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_VIEWS)/atu_slice.lef" \
	  openroad -exit -no_init $(REPO_DIR)/eco/atu_top_eco2_picture.tcl > $(ECO2_PICTURES)/picture.log 2>&1
	test -s $@

# The cell pin under each via that the frozen check counts as a change of M1 (release 1.4.1's except
# list), read with the open tools from the routed DEF; fails when a via lands on no pin of its net
ECO2_VIA_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(SLICE_VIEWS)/atu_slice.lef

eco2-via-pins: $(ECO2_ROUTED_DEF) $(REPO_DIR)/eco/atu_top_eco2_via_pins.tcl $(REPO_DIR)/eco/atu_top_eco2_frozen_vias.txt
	mkdir -p $(ECO2_REPORTS)
	VIA_DEF=$< VIA_LEFS="$(ECO2_VIA_LEFS)" VIA_LIST=$(REPO_DIR)/eco/atu_top_eco2_frozen_vias.txt \
	  VIA_TABLE=$(ECO2_REPORTS)/via_pins.tsv \
	  openroad -exit -no_init $(REPO_DIR)/eco/atu_top_eco2_via_pins.tcl > $(ECO2_REPORTS)/via_pins.log 2>&1
	tail -1 $(ECO2_REPORTS)/via_pins.log

# The same with one via moved off its pin (bad input): must fail
eco2-via-pins-bad: $(ECO2_ROUTED_DEF)
	mkdir -p $(ECO2_REPORTS)
	(grep -v '^#' $(REPO_DIR)/eco/atu_top_eco2_frozen_vias.txt | head -3; echo '_05344_ 70.000 142.749') > $(ECO2_REPORTS)/via_pins_bad.txt
	VIA_DEF=$< VIA_LEFS="$(ECO2_VIA_LEFS)" VIA_LIST=$(ECO2_REPORTS)/via_pins_bad.txt \
	  VIA_TABLE=$(ECO2_REPORTS)/via_pins_bad.tsv \
	  openroad -exit -no_init $(REPO_DIR)/eco/atu_top_eco2_via_pins.tcl > $(ECO2_REPORTS)/via_pins_bad.log 2>&1; \
	status=$$?; tail -1 $(ECO2_REPORTS)/via_pins_bad.log; \
	test $$status -eq 1 && grep -q '^4 vias, 1 without a pin$$' $(ECO2_REPORTS)/via_pins_bad.log

# Windows of the ECO 2 top's sign-off DRC that hold the spares in use and the rerouted nets
eco2-drc-windows:
	mkdir -p $(ECO2_REPORTS)
	$${PYTHON_EXE:-python3} $(REPO_DIR)/scripts/eco_drc_windows.py $(SIGNOFF_OUT)/eco2-full/drc \
	  $(ECO2_RESULTS)/6_final.def $(ECO2_REPORTS)/eco2.log > $(ECO2_REPORTS)/drc_windows.txt
	grep -v '^  window' $(ECO2_REPORTS)/drc_windows.txt
