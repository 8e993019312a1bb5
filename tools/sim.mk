# Poppy runs and laypnr views for the project's own checks
# Reads the paths of tools.mk, which is included first.

POPPY ?= poppy
SIM_THREADS ?= 4
CHECKS_BUILD ?= $(REPO_DIR)/build/checks

.PHONY: sim-four-state sim-scan-shift

# Four-state simulation of atu_top through both resets
# A file named in FOUR_STATE_SWAP takes the place of the RTL file of the same
# name, so a changed copy can be run without touching rtl/.
FOUR_STATE_WORK := $(CHECKS_BUILD)/four_state
FOUR_STATE_SWAP ?=
FOUR_STATE_RTL = $(sort $(wildcard $(REPO_DIR)/rtl/common/*.sv $(REPO_DIR)/rtl/top/*.sv $(REPO_DIR)/rtl/slice/*.sv))
FOUR_STATE_SOURCES = $(foreach file,$(FOUR_STATE_RTL),$(if $(filter $(notdir $(FOUR_STATE_SWAP)),$(notdir $(file))),$(abspath $(FOUR_STATE_SWAP)),$(file))) \
  $(REPO_DIR)/model/macros/fakeram_256x64.sv $(REPO_DIR)/model/macros/fakeram7_128x64.sv \
  $(REPO_DIR)/tb/ICGx1_ASAP7_75t_L.sv $(REPO_DIR)/tests/four_state_tb.sv

FOUR_STATE_RUNS := unknown random_a random_b late_apb shift_unknown shift_random
FOUR_STATE_unknown :=
FOUR_STATE_random_a := --two-state=random:11 --two-state-module atu_top
FOUR_STATE_random_b := --two-state=random:12 --two-state-module atu_top
FOUR_STATE_late_apb := --two-state=random:13 --two-state-module atu_top +apb_offset=8.7
FOUR_STATE_shift_unknown := +scan_cycles=40
FOUR_STATE_shift_random := --two-state=random:14 --two-state-module atu_top +scan_cycles=40

sim-four-state:
	rm -rf $(FOUR_STATE_WORK)
	mkdir -p $(FOUR_STATE_WORK)
	printf '%s\n' $(FOUR_STATE_SOURCES) > $(FOUR_STATE_WORK)/sources.f
	@failed=0; \
	$(foreach run,$(FOUR_STATE_RUNS), \
	  $(POPPY) sim -f $(FOUR_STATE_WORK)/sources.f --top four_state_tb --seed 1 --threads $(SIM_THREADS) \
	    $(FOUR_STATE_$(run)) > $(FOUR_STATE_WORK)/$(run).log 2>&1; \
	  if [ $$? -eq 0 ] && grep -q '^PASS four-state' $(FOUR_STATE_WORK)/$(run).log; then \
	    echo "  $(run): $$(grep '^PASS' $(FOUR_STATE_WORK)/$(run).log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "  $(run): failed ($(FOUR_STATE_WORK)/$(run).log)"; \
	    grep -m 4 -E 'ERROR|FATAL|error' $(FOUR_STATE_WORK)/$(run).log | sed 's/^/    /'; \
	  fi;) \
	if [ $$failed -eq 0 ]; then echo "PASS four-state: $(words $(FOUR_STATE_RUNS)) runs"; \
	else echo "FAIL four-state: $$failed of $(words $(FOUR_STATE_RUNS)) runs"; exit 1; fi

# Scan shift simulation of a stitched netlist
# The kit's cell models carry the regular-Vt suffix, so a copy takes the
# low-Vt one, and the simulated netlist maps SLVT cells onto LVT, which have
# the same function.
SHIFT_TOP ?= atu_slice
SHIFT_CHAINS ?= 0-1
SHIFT_NETLISTS ?= $(CHECKS_BUILD)/scan/atu_slice/netlist.v
SHIFT_WORK = $(CHECKS_BUILD)/scan/$(SHIFT_TOP)
SHIFT_CELLS := $(CHECKS_BUILD)/cells
KIT_CELL_MODELS = $(filter-out %/dff.v %/empty.v,$(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/*.v))

$(SHIFT_CELLS)/stamp: $(KIT_CELL_MODELS)
	rm -rf $(SHIFT_CELLS)
	mkdir -p $(SHIFT_CELLS)
	for model in $(KIT_CELL_MODELS); do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SHIFT_CELLS)/$$(basename $$model); \
	done
	touch $@

sim-scan-shift: $(SHIFT_CELLS)/stamp $(SHIFT_NETLISTS)
	mkdir -p $(SHIFT_WORK)
	rm -f $(SHIFT_WORK)/scan_chains.svh $(SHIFT_WORK)/sim.log
	python3 $(REPO_DIR)/scripts/scan_chains.py --top $(SHIFT_TOP) --chains $(SHIFT_CHAINS) \
	  --include $(SHIFT_WORK)/scan_chains.svh $(SHIFT_NETLISTS)
	for netlist in $(SHIFT_NETLISTS); do \
	  sed 's/_ASAP7_75t_SL\b/_ASAP7_75t_L/g' $$netlist > $(SHIFT_WORK)/sim_$$(basename $$netlist); \
	done
	printf '%s\n' $(filter-out %/stamp,$(wildcard $(SHIFT_CELLS)/*.v)) \
	  $(addprefix $(SHIFT_WORK)/sim_,$(notdir $(SHIFT_NETLISTS))) \
	  $(REPO_DIR)/model/macros/fakeram_256x64.sv $(REPO_DIR)/model/macros/fakeram7_128x64.sv \
	  $(REPO_DIR)/tests/scan_shift_tb.sv > $(SHIFT_WORK)/sources.f
	$(POPPY) sim -f $(SHIFT_WORK)/sources.f +incdir+$(SHIFT_WORK) --top scan_shift_tb --seed 1 \
	  --threads $(SIM_THREADS) -nospecify > $(SHIFT_WORK)/sim.log 2>&1 \
	  || { grep -m 6 -E 'ERROR|FATAL|error' $(SHIFT_WORK)/sim.log; echo "FAIL scan shift: $(SHIFT_TOP), see $(SHIFT_WORK)/sim.log"; exit 1; }
	grep '^PASS scan shift' $(SHIFT_WORK)/sim.log \
	  || { echo "FAIL scan shift: $(SHIFT_TOP) gave no verdict"; exit 1; }

# Placed slice netlist with its chains
$(CHECKS_BUILD)/scan/atu_slice/netlist.v: $(SLICE_RESULTS)/3_place.odb $(REPO_DIR)/flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_SOURCE_DB=$< NETLIST_TARGET=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/common/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# Slice DEF at the floorplan
$(CHECKS_BUILD)/views/atu_slice_floorplan.def: $(SLICE_RESULTS)/2_floorplan.odb
	mkdir -p $(@D)
	DEF_SOURCE_DB=$< DEF_TARGET=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/slice/write_def.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Top DEF at placement
$(CHECKS_BUILD)/views/atu_top_placed.def: $(TOP_RESULTS)/3_place.odb
	mkdir -p $(@D)
	STAGE_ODB=$< STAGE_DEF=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/top/write_def.tcl \
	  > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

# Flat timing of the top for the clock report
# Setting CLOCK_TOP_NETLIST and the parasitics points the report at the
# top's clock-tree or routed results once they exist.
CLOCK_WORK := $(CHECKS_BUILD)/clock
CLOCK_TOP_DB ?= $(lastword $(sort $(wildcard $(TOP_RESULTS)/[3-6]_*.odb)))
CLOCK_TOP_NETLIST ?= $(CLOCK_WORK)/atu_top.v
CLOCK_SLICE_NETLIST ?= $(CHECKS_BUILD)/scan/atu_slice/netlist.v
CLOCK_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
  $(SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
CLOCK_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(SLICE_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_PLATFORM)/lef/fakeram7_128x64.lef

$(CLOCK_WORK)/atu_top.v: $(CLOCK_TOP_DB) $(REPO_DIR)/flow/common/write_netlist.tcl
	mkdir -p $(@D)
	NETLIST_SOURCE_DB=$< NETLIST_TARGET=$@ $(LAYPNR) -exit $(REPO_DIR)/flow/common/write_netlist.tcl \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

.PHONY: sim-clock-report
sim-clock-report: $(CLOCK_TOP_NETLIST) $(CLOCK_SLICE_NETLIST)
	mkdir -p $(CLOCK_WORK)
	CLOCK_LEFS="$(CLOCK_LEFS)" CLOCK_LIBERTY="$(CLOCK_LIBERTY)" CLOCK_SDC=$(REPO_DIR)/constraints/atu_top.sdc \
	  CLOCK_TOP_NETLIST=$(CLOCK_TOP_NETLIST) CLOCK_SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) \
	  $(if $(CLOCK_TOP_SPEF),CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF)) $(if $(CLOCK_SLICE_SPEF),CLOCK_SLICE_SPEF=$(CLOCK_SLICE_SPEF)) \
	  $(LAYPNR) -threads 4 -exit $(REPO_DIR)/scripts/clock_report.tcl > $(CLOCK_WORK)/clock_report.log 2>&1; \
	  status=$$?; grep -v -E '^\[INFO|^read |generated-by' $(CLOCK_WORK)/clock_report.log | tail -25; \
	  grep -q '^PASS clock report' $(CLOCK_WORK)/clock_report.log && [ $$status -eq 0 ] \
	  || { grep -q '^FAIL clock report' $(CLOCK_WORK)/clock_report.log || echo "FAIL clock report: the timer stopped"; exit 1; }
