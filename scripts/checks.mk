# The project's own checks of what the sign-off command does not measure

ifndef TOOLS_DIR
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../tools/tools.mk)
endif
include $(TOOLS_DIR)/sim.mk

.PHONY: checks check-four-state check-four-state-gate-fault check-scan-slice check-slvt check-channels check-utilization clock-report

checks: check-four-state check-scan-slice check-slvt check-channels check-utilization

CELL_LEFS = $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SLICE_MACRO_LEFS = $(SLICE_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_PLATFORM)/lef/fakeram7_128x64.lef

# Unknown states after reset
check-four-state: sim-four-state

# Four-state check on a clock gate without its reset term, which must fail
check-four-state-gate-fault:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-four-state \
	  CHECKS_BUILD=$(CHECKS_BUILD)/gate_fault FOUR_STATE_PATCH=$(REPO_DIR)/tests/cases/four_state_gate_without_reset.patch

# Scan chains of the placed slice
check-scan-slice:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-scan-shift \
	  SHIFT_TOP=atu_slice SHIFT_CHAINS=0-1 SHIFT_NETLISTS=$(CHECKS_BUILD)/scan/atu_slice/netlist.v

# SLVT share of the placed slice
SLVT_DESIGN ?= $(SLICE_BUILD)/atu_slice_placed.def

check-slvt: $(SLVT_DESIGN)
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $<

# Channels between the slice columns
CHANNEL_DEF ?= $(CHECKS_BUILD)/views/atu_top_placed.def
CHANNEL_LEFS ?= $(CELL_LEFS) $(SLICE_VIEWS)/atu_slice.lef

check-channels: $(CHANNEL_DEF)
	mkdir -p $(CHECKS_BUILD)
	CHECK_DEF=$< CHECK_LEFS="$(CHANNEL_LEFS)" openroad -exit -no_init $(REPO_DIR)/scripts/check_channels.tcl \
	  > $(CHECKS_BUILD)/channels.log 2>&1; \
	  status=$$?; grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components of' $(CHECKS_BUILD)/channels.log; \
	  grep -q '^PASS' $(CHECKS_BUILD)/channels.log && exit $$status; \
	  grep -q '^FAIL' $(CHECKS_BUILD)/channels.log || echo "FAIL channels: the check did not finish"; exit 1

# Utilization windows of the 1.x slice (percent)
# The outline was sized for 52%. Below 50% it is larger than the logic needs, and above 56% the local
# density between the macros passes the 50% that placement and the scan swap still need room for.
# Taps, port buffers and repair add several points by the end of placement, where the floorplan
# check allows 48% to 60%. Each caller of the two checks passes its window.
SLICE_UTILIZATION_TARGET := 52
SLICE_UTILIZATION_LOWEST := 50
SLICE_UTILIZATION_HIGHEST := 56
SLICE_FLOORPLAN_LOWEST := 48
SLICE_FLOORPLAN_HIGHEST := 60

checks: UTILIZATION_TARGET = $(SLICE_UTILIZATION_TARGET)
checks: UTILIZATION_LOWEST = $(SLICE_UTILIZATION_LOWEST)
checks: UTILIZATION_HIGHEST = $(SLICE_UTILIZATION_HIGHEST)

# Slice utilization at the floorplan, in the window given by UTILIZATION_TARGET, UTILIZATION_LOWEST
# and UTILIZATION_HIGHEST
UTILIZATION_DEF ?= $(CHECKS_BUILD)/views/atu_slice_floorplan.def
UTILIZATION_LEFS ?= $(CELL_LEFS) $(SLICE_MACRO_LEFS)

check-utilization: $(UTILIZATION_DEF)
	mkdir -p $(CHECKS_BUILD)
	CHECK_DEF=$< CHECK_LEFS="$(UTILIZATION_LEFS)" UTILIZATION_TARGET="$(UTILIZATION_TARGET)" \
	  UTILIZATION_LOWEST="$(UTILIZATION_LOWEST)" UTILIZATION_HIGHEST="$(UTILIZATION_HIGHEST)" \
	  openroad -exit -no_init $(REPO_DIR)/scripts/check_utilization.tcl \
	  > $(CHECKS_BUILD)/utilization.log 2>&1; \
	  status=$$?; grep -v -E '^\[INFO|^OpenROAD|^Features|^This program|^Components of' $(CHECKS_BUILD)/utilization.log; \
	  grep -q '^PASS' $(CHECKS_BUILD)/utilization.log && exit $$status; \
	  grep -q '^FAIL' $(CHECKS_BUILD)/utilization.log || echo "FAIL utilization: the check did not finish"; exit 1

# Clock insertion and skew of the top
clock-report: sim-clock-report
