# Release 3.0, the compact derivative: sign-off of both levels and the project's own checks on their
# layouts. Included after signoff.mk, signoff_g900.mk and tools/compact.mk, whose rules and paths it
# reuses.

# Steps
# The 1.x slice and the 1.0 top are the frozen starts of the compact levels, and eco2-source gives
# revision 3's sources, which the compact top's synthesis reads. The top's run reads the report of
# the slice's run, so it comes after it. make signoff-2.0 remakes release 2.0, whose hand-off is
# compared with its manifest here.
SIGNOFF_FLOW_3_0 := slice top compact-slice signoff-run-compact-slice eco2-source compact-top compact-top-views \
  compact-top-spares signoff-run-compact-top
SIGNOFF_CHECKS_3_0 := check-four-state-compact check-scan-slice-compact check-scan-top-compact \
  check-slvt-slice-compact check-slvt-top-compact check-slvt-design-compact check-channels-compact \
  check-utilization-slice-compact check-utilization-routed-compact check-floorplan-slice-compact \
  check-no-256x128-slice-compact check-no-256x128-top-compact check-clock-compact check-flat-timing-compact \
  check-flat-floors-compact check-register-skew-compact check-spares-compact check-port-pins-compact \
  check-scan-en-compact check-bump-map-compact check-ir-rails-slice-compact check-ir-rails-top-compact \
  check-handoff-2.0 cells-by-class-slice-compact cells-by-class-top-compact

.PHONY: signoff-3.0 signoff-checks-3.0 signoff-run-compact-slice signoff-run-compact-top $(SIGNOFF_CHECKS_3_0)

signoff-3.0:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_0) $(SIGNOFF_CHECKS_3_0))

signoff-checks-3.0:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_0))

signoff-run-compact-slice:
	$(SIGNOFF) run signoff/atu_slice_compact.toml --out $(SIGNOFF_OUT)/compact-slice-full -j 8 $(SIGNOFF_FLAGS)

signoff-run-compact-top:
	$(SIGNOFF) run signoff/atu_top_compact.toml --out $(SIGNOFF_OUT)/compact-top-full -j 8 $(SIGNOFF_FLAGS)

# Goals of release 3.0
# Slice utilization after placement and routing (percent), the window of the floorplan check
GOAL_FLOORPLAN_3_0 := SLICE_FLOORPLAN_LOWEST=64.5 SLICE_FLOORPLAN_HIGHEST=70
# SLVT share of each level's cells (percent), the specification's limit
GOAL_SLVT_SHARE_3_0 := 28
# Channels between the slice columns (um), the specification's limit
GOAL_CHANNEL_WIDTH_3_0 := 12
# Spread over the top's own registers (ps), which the top's configuration leaves to the skew script
GOAL_REGISTER_SKEW_CORE_3_0 := 35
GOAL_REGISTER_SKEW_APB_3_0 := 50
# Margin that the hold repair works to (ps), kept at FF in both modes of the flat timing
GOAL_HOLD_MARGIN_3_0 := 5
# Flat setup and hold met at SS and FF in both modes
GOAL_FLAT_FLOORS_3_0 := $(foreach session,ss_func ss_shift ff_func ff_shift,--min $(session).setup_wns=0) \
  --min ss_func.hold_wns=0 --min ss_shift.hold_wns=0 \
  --min ff_func.hold_wns=$(GOAL_HOLD_MARGIN_3_0) --min ff_shift.hold_wns=$(GOAL_HOLD_MARGIN_3_0)
# Drop on each rail (percent): the 3% limit shared out as 1.0% in the slice and 2.0% at the top
GOAL_RAIL_DROPS_SLICE_3_0 := --max VDD=1.0 --max VSS=1.0
GOAL_RAIL_DROPS_TOP_3_0 := --max VDD=2.0 --max VSS=2.0

# Final results of the compact levels
COMPACT_SLICE_FINAL_DEF ?= $(COMPACT_SLICE_RESULTS)/6_final.def
COMPACT_SLICE_FINAL_NETLIST ?= $(COMPACT_SLICE_RESULTS)/6_final.v
COMPACT_TOP_FINAL_DEF ?= $(COMPACT_TOP_RESULTS)/6_final.def
COMPACT_TOP_FINAL_NETLIST ?= $(COMPACT_TOP_RESULTS)/6_final.v
COMPACT_TOP_FINAL_SPEF ?= $(COMPACT_TOP_RESULTS)/6_final.spef
COMPACT_TOP_SHIFT_SDC := $(REPO_DIR)/constraints/atu_top_shift.sdc
COMPACT_SLICE_CHECKS_BUILD = $(CHECKS_BUILD)/slice_compact
COMPACT_TOP_CHECKS_BUILD = $(CHECKS_BUILD)/top_compact

# Files that the compact checks of scripts/checks_compact.mk read
COMPACT_CHECKS_BUILD = $(COMPACT_SLICE_CHECKS_BUILD)
COMPACT_SLICE_LEF = $(COMPACT_SLICE_VIEWS)/atu_slice.lef
COMPACT_SLICE_NETLIST = $(COMPACT_SLICE_VIEWS)/atu_slice.v
COMPACT_SLICE_SPEF = $(COMPACT_SLICE_VIEWS)/atu_slice.spef
include $(REPO_DIR)/scripts/checks_compact.mk

LAYOUT_PRODUCTS += $(COMPACT_SLICE_BUILD)/platform.stamp $(COMPACT_SLICE_SYNTH)/atu_slice.v \
  $(addprefix $(COMPACT_SLICE_RESULTS)/,1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds) \
  $(COMPACT_SLICE_VIEW_FILES) $(COMPACT_TOP_SYNTH)/atu_top.v \
  $(addprefix $(COMPACT_TOP_RESULTS)/,1_2_yosys.v 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds)

# The compact layouts in the 1.x checks
# Each check runs its 1.x rule with the compact files named in place of the 1.x ones, and with the
# compact slice's platform copy. The 1.x slice's folder names stay, for the reason given for the
# 900 MHz grade in signoff_g900.mk.
COMPACT_AS_TOP = TOP_FINAL_DEF=$(COMPACT_TOP_FINAL_DEF) TOP_FINAL_NETLIST=$(COMPACT_TOP_FINAL_NETLIST) \
  TOP_FINAL_SPEF=$(COMPACT_TOP_FINAL_SPEF) CHECKS_BUILD=$(COMPACT_TOP_CHECKS_BUILD) SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM)

# The compact top's own rules (views, spare list) run in the make of tools/compact.mk, with the
# layout products named on its command line, as for the grade.
COMPACT_TOP_FINAL_DB = $(COMPACT_TOP_RESULTS)/6_final.odb
COMPACT_TOP_CHECK_MAKE = test -f $(COMPACT_TOP_FINAL_DB) || { echo "FAIL $@: no $(COMPACT_TOP_FINAL_DB)"; exit 1; }; \
  $(COMPACT_TOP_MAKE) $(addprefix -o ,$(filter-out $(COMPACT_TOP_FINAL_DB),$(LAYOUT_PRODUCTS)))

# Unknown states after reset, on revision 3's RTL
check-four-state-compact:
	mkdir -p $(COMPACT_TOP_CHECKS_BUILD)
	+$(CHECK_MAKE) check-four-state-eco2 ECO2_CHECKS_BUILD=$(COMPACT_TOP_CHECKS_BUILD) \
	  ECO2_RTL_PATCHES=$(COMPACT_TOP_CHECKS_BUILD)/rtl_eco1_eco2.patch

# Scan shift through every chain of both routed levels
check-scan-slice-compact:
	+$(CHECK_MAKE) check-scan-slice-routed SCAN_SLICE_NETLISTS=$(COMPACT_SLICE_FINAL_NETLIST) \
	  CHECKS_BUILD=$(COMPACT_SLICE_CHECKS_BUILD)

check-scan-top-compact:
	+$(CHECK_MAKE) check-scan-top-routed $(COMPACT_AS_TOP) \
	  SCAN_TOP_NETLISTS="$(COMPACT_TOP_FINAL_NETLIST) $(COMPACT_SLICE_VIEWS)/atu_slice.v"

# SLVT share
check-slvt-slice-compact:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(COMPACT_SLICE_FINAL_DEF) --limit $(GOAL_SLVT_SHARE_3_0)

check-slvt-top-compact:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(COMPACT_TOP_FINAL_DEF) --limit $(GOAL_SLVT_SHARE_3_0)

check-slvt-design-compact:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(COMPACT_TOP_FINAL_DEF) --block atu_slice=$(COMPACT_SLICE_FINAL_DEF) \
	  --limit $(GOAL_SLVT_SHARE_3_0)

# Channels
check-channels-compact:
	+$(CHECK_MAKE) check-channels-routed $(COMPACT_AS_TOP) CHANNEL_LIMIT=$(GOAL_CHANNEL_WIDTH_3_0) \
	  CHANNEL_LEFS='$$(CELL_LEFS) $(COMPACT_SLICE_VIEWS)/atu_slice.lef'

# Floorplan check on the routed slice
# The check reads the export lines of the 1.x slice's settings, which the compact settings include
# and whose layers and halos they keep.
check-floorplan-slice-compact:
	+$(CHECK_MAKE) check-floorplan-routed SLICE_FINAL_DEF=$(COMPACT_SLICE_FINAL_DEF) \
	  SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM) $(GOAL_FLOORPLAN_3_0)

# Withdrawn SRAM in the compact netlists, GDS and views
check-no-256x128-slice-compact:
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(COMPACT_SLICE_SYNTH)/atu_slice.v $(COMPACT_SLICE_FINAL_NETLIST) \
	  $(COMPACT_SLICE_RESULTS)/6_final.gds $(filter-out %.sdc %.spef,$(COMPACT_SLICE_VIEW_FILES))

check-no-256x128-top-compact:
	+$(COMPACT_TOP_CHECK_MAKE) top12-views
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(COMPACT_TOP_SYNTH)/atu_top.v $(COMPACT_TOP_FINAL_NETLIST) \
	  $(COMPACT_TOP_RESULTS)/6_final.gds $(addprefix $(COMPACT_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib)

# Clock insertion and skew over all slices, and flat timing over the hierarchy
check-clock-compact:
	+$(CHECK_MAKE) sim-clock-report $(COMPACT_AS_TOP) CLOCK_TOP_NETLIST=$(COMPACT_TOP_FINAL_NETLIST) \
	  CLOCK_TOP_SPEF=$(COMPACT_TOP_FINAL_SPEF) CLOCK_SLICE_NETLIST=$(COMPACT_SLICE_VIEWS)/atu_slice.v \
	  CLOCK_SLICE_SPEF=$(COMPACT_SLICE_VIEWS)/atu_slice.spef

check-flat-timing-compact:
	+$(CHECK_MAKE) flat-timing $(COMPACT_AS_TOP) FLAT_TOP_NETLIST=$(COMPACT_TOP_FINAL_NETLIST) \
	  FLAT_TOP_SPEF=$(COMPACT_TOP_FINAL_SPEF) FLAT_SLICE_NETLIST=$(COMPACT_SLICE_VIEWS)/atu_slice.v \
	  FLAT_SLICE_SPEF=$(COMPACT_SLICE_VIEWS)/atu_slice.spef FLAT_SDC_func=$(COMPACT_TOP_SDC) \
	  FLAT_SDC_shift=$(COMPACT_TOP_SHIFT_SDC)

# Reads the summaries of check-flat-timing-compact, which runs before it.
check-flat-floors-compact:
	python3 $(REPO_DIR)/scripts/check_release_goals.py flat-floors $(COMPACT_TOP_CHECKS_BUILD)/flat_timing \
	  $(GOAL_FLAT_FLOORS_3_0)

# Spread over the top's own registers
check-register-skew-compact:
	+$(CHECK_MAKE) top-register-skew SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM) SLICE_VIEWS=$(COMPACT_SLICE_VIEWS) \
	  SLICE_VIEW_FILES= SKEW_RESULTS=$(COMPACT_TOP_RESULTS) SKEW_SDC=$(COMPACT_TOP_SDC) \
	  SKEW_WORK=$(COMPACT_TOP_CHECKS_BUILD)/skew SKEW_CORE_LIMIT=$(GOAL_REGISTER_SKEW_CORE_3_0) \
	  SKEW_APB_LIMIT=$(GOAL_REGISTER_SKEW_APB_3_0)

check-spares-compact:
	+$(COMPACT_TOP_CHECK_MAKE) top12-spares
	grep '^PASS spares' $(COMPACT_TOP_REPORTS)/spare_cells.txt

# Bump sites
# The committed map must be the one that its generator gives on the routed top.
COMPACT_BUMP_MAP := $(REPO_DIR)/signoff/atu_top_compact_bumps.toml

.PHONY: compact-bump-map check-bump-map-bad

compact-bump-map:
	python3 $(REPO_DIR)/scripts/bump_map.py $(COMPACT_TOP_FINAL_DEF) --output $(COMPACT_BUMP_MAP)

check-bump-map-compact:
	mkdir -p $(COMPACT_TOP_CHECKS_BUILD)
	python3 $(REPO_DIR)/scripts/bump_map.py $(COMPACT_TOP_FINAL_DEF) --output $(COMPACT_TOP_CHECKS_BUILD)/bumps.toml
	cmp $(COMPACT_BUMP_MAP) $(COMPACT_TOP_CHECKS_BUILD)/bumps.toml \
	  && echo "PASS bump map: signoff/atu_top_compact_bumps.toml is the generator's map of the routed top" \
	  || { echo "FAIL bump map: signoff/atu_top_compact_bumps.toml differs from the generator's map"; exit 1; }

# On the 2.0 top's DEF, whose wider die gives another map, the check must fail.
check-bump-map-bad:
	mkdir -p $(COMPACT_TOP_CHECKS_BUILD)/bad
	+$(CHECK_MAKE) check-bump-map-compact COMPACT_TOP_FINAL_DEF=$(G900_TOP_FINAL_DEF) \
	  COMPACT_TOP_CHECKS_BUILD=$(COMPACT_TOP_CHECKS_BUILD)/bad > $(COMPACT_TOP_CHECKS_BUILD)/bad/bump_map.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) bump map' $(COMPACT_TOP_CHECKS_BUILD)/bad/bump_map.log; \
	  test $$status -ne 0 && grep -q '^FAIL bump map: signoff/atu_top_compact_bumps.toml differs' \
	  $(COMPACT_TOP_CHECKS_BUILD)/bad/bump_map.log

# Drop on each rail, from each level's own sign-off report
check-ir-rails-slice-compact:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/compact-slice-full/report.json \
	  $(GOAL_RAIL_DROPS_SLICE_3_0)

check-ir-rails-top-compact:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/compact-top-full/report.json \
	  $(GOAL_RAIL_DROPS_TOP_3_0)
