# Release 3.1: sign-off of both levels and the project's own checks on their layouts
# Included after signoff_compact.mk and checks_31.mk, whose rules and paths it reuses.

# Steps
# 3.0's layouts are the frozen starts of 3.1, and its synthesized netlists are 3.1's. The 1.x slice's
# copy of the platform gives the LEFs that the pictures and the cells by class read. The top's run
# reads the report of the slice's run, so it comes after it. 3.0's hand-off is rebuilt and compared
# with its manifest here.
SIGNOFF_FLOW_3_1 := slice-platform compact-slice eco2-source compact-top r31-slice signoff-run-r31-slice r31-top \
  r31-top-views r31-top-spares signoff-run-r31-top
SIGNOFF_CHECKS_3_1 := check-four-state-3.1 check-scan-slice-3.1 check-scan-top-3.1 check-slvt-slice-3.1 \
  check-slvt-top-3.1 check-slvt-design-3.1 check-channels-3.1 check-utilization-slice-3.1 \
  check-utilization-routed-3.1 check-floorplan-slice-3.1 check-no-256x128-slice-3.1 check-no-256x128-top-3.1 \
  check-clock-3.1 check-flat-timing-3.1 check-flat-floors-3.1 check-register-skew-3.1 check-spares-3.1 \
  check-port-pins-3.1 check-scan-en-3.1 check-bump-map-3.1 check-macro-places-slice-3.1 check-slice-places-3.1 \
  check-strap-centring-3.1 check-ir-rails-slice-3.1 check-ir-rails-top-3.1 correlation-slice-3.1 \
  correlation-top-3.1 cells-by-class-slice-3.1 cells-by-class-top-3.1 check-cells-3.1 check-handoff-3.0

.PHONY: signoff-3.1 signoff-checks-3.1 signoff-run-r31-slice signoff-run-r31-top $(SIGNOFF_CHECKS_3_1)

signoff-3.1:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_1) $(SIGNOFF_CHECKS_3_1))

signoff-checks-3.1:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_1))

# A later release runs these rules with its own configurations and run folders.
R31_SLICE_TOML ?= signoff/atu_slice_31.toml
R31_TOP_TOML ?= signoff/atu_top_31.toml
R31_SLICE_RUN ?= r31-slice-full
R31_TOP_RUN ?= r31-top-full

signoff-run-r31-slice:
	$(SIGNOFF) run $(R31_SLICE_TOML) --out $(SIGNOFF_OUT)/$(R31_SLICE_RUN) -j 8 $(SIGNOFF_FLAGS)

signoff-run-r31-top:
	$(SIGNOFF) run $(R31_TOP_TOML) --out $(SIGNOFF_OUT)/$(R31_TOP_RUN) -j 8 $(SIGNOFF_FLAGS)

# Goals of release 3.1
# Setup at SS: 5% of the 1.25 ns period, since every SRAM path rests on typical-only views
GOAL_SETUP_FLOOR_3_1 := 62.5
# Hold at FF in both modes
GOAL_HOLD_FLOOR_3_1 := 5
GOAL_FLAT_FLOORS_3_1 := $(foreach session,ss_func ss_shift,--min $(session).setup_wns=$(GOAL_SETUP_FLOOR_3_1)) \
  $(foreach session,ff_func ff_shift,--min $(session).setup_wns=0) \
  --min ss_func.hold_wns=0 --min ss_shift.hold_wns=0 \
  --min ff_func.hold_wns=$(GOAL_HOLD_FLOOR_3_1) --min ff_shift.hold_wns=$(GOAL_HOLD_FLOOR_3_1)
# Drop on each rail (percent): 1.0% in the slice, 2.0% at the top, and the top's VSS no higher than
# release 3.0's figure at full precision (run release-3.0, atu_top_compact's ir check)
GOAL_RAIL_DROPS_SLICE_3_1 := --max VDD=1.0 --max VSS=1.0
GOAL_RAIL_DROPS_TOP_3_1 := --max VDD=2.0 --max VSS=1.7245714285714284
# Buffers: the slice's at most 1.05 x release 1.4.1's 3,895, the top's with its delay cells fewer than
# release 3.0's 6,119
# A later release runs these rules under its own name.
R31_RELEASE ?= 3.1
GOAL_CELLS_SLICE_3_1 = --max "$(R31_RELEASE):buffers=4090"
GOAL_CELLS_TOP_3_1 = --max "$(R31_RELEASE):buffers+delay cells=6118"

# Final results of the 3.1 levels
R31_SLICE_FINAL_DEF ?= $(R31_SLICE_RESULTS)/6_final.def
R31_SLICE_FINAL_NETLIST ?= $(R31_SLICE_RESULTS)/6_final.v
R31_TOP_FINAL_DEF ?= $(R31_TOP_RESULTS)/6_final.def
R31_TOP_FINAL_NETLIST ?= $(R31_TOP_RESULTS)/6_final.v
R31_TOP_FINAL_SPEF ?= $(R31_TOP_RESULTS)/6_final.spef
R31_TOP_FINAL_DB = $(R31_TOP_RESULTS)/6_final.odb
R31_SLICE_CHECKS_BUILD = $(CHECKS_BUILD)/slice_31
R31_TOP_CHECKS_BUILD = $(CHECKS_BUILD)/top_31
R31_SLICE_FLOORPLAN_DEF := $(R31_SLICE_BUILD)/atu_slice_floorplan.def

$(R31_SLICE_FLOORPLAN_DEF): $(R31_SLICE_RESULTS)/2_floorplan.odb
	DEF_SOURCE_DB=$< DEF_TARGET=$@ $(LAYPNR) -exit $(SLICE_FLOW_DIR)/write_def.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

LAYOUT_PRODUCTS += $(addprefix $(R31_SLICE_RESULTS)/,1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds) \
  $(R31_SLICE_VIEW_FILES) $(R31_TOP_NETLIST) \
  $(addprefix $(R31_TOP_RESULTS)/,1_2_yosys.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_grt.odb 5_route.odb \
    6_final.odb 6_final.gds)

# scan_en's arrival on the 3.1 layouts (scripts/checks_31.mk)
SCAN_EN_TOP_NETLIST = $(R31_TOP_FINAL_NETLIST)
SCAN_EN_TOP_SPEF = $(R31_TOP_FINAL_SPEF)
SCAN_EN_SLICE_NETLIST = $(R31_SLICE_VIEWS)/atu_slice.v
SCAN_EN_SLICE_SPEF = $(R31_SLICE_VIEWS)/atu_slice.spef

# The 3.1 layouts in the 3.0 checks
# Each check runs its 3.0 rule with the 3.1 files named in place of the 3.0 ones.
R31_AS_COMPACT = COMPACT_SLICE_FINAL_DEF=$(R31_SLICE_FINAL_DEF) COMPACT_SLICE_FINAL_NETLIST=$(R31_SLICE_FINAL_NETLIST) \
  COMPACT_SLICE_VIEWS=$(R31_SLICE_VIEWS) COMPACT_SLICE_VIEW_FILES="$(R31_SLICE_VIEW_FILES)" \
  COMPACT_SLICE_RESULTS=$(R31_SLICE_RESULTS) COMPACT_SLICE_LEF=$(R31_SLICE_VIEWS)/atu_slice.lef \
  COMPACT_SLICE_NETLIST=$(R31_SLICE_VIEWS)/atu_slice.v COMPACT_SLICE_SPEF=$(R31_SLICE_VIEWS)/atu_slice.spef \
  COMPACT_SLICE_FLOORPLAN_DEF=$(R31_SLICE_FLOORPLAN_DEF) \
  COMPACT_TOP_FINAL_DEF=$(R31_TOP_FINAL_DEF) COMPACT_TOP_FINAL_NETLIST=$(R31_TOP_FINAL_NETLIST) \
  COMPACT_TOP_FINAL_SPEF=$(R31_TOP_FINAL_SPEF) COMPACT_TOP_RESULTS=$(R31_TOP_RESULTS) \
  COMPACT_TOP_REPORTS=$(R31_TOP_REPORTS) COMPACT_TOP_VIEWS=$(R31_TOP_VIEWS) \
  COMPACT_SLICE_CHECKS_BUILD=$(R31_SLICE_CHECKS_BUILD) COMPACT_TOP_CHECKS_BUILD=$(R31_TOP_CHECKS_BUILD) \
  COMPACT_CHECKS_BUILD=$(R31_SLICE_CHECKS_BUILD) \
  GOAL_FLAT_FLOORS_3_0="$(GOAL_FLAT_FLOORS_3_1)" GOAL_RAIL_DROPS_SLICE_3_0="$(GOAL_RAIL_DROPS_SLICE_3_1)" \
  GOAL_RAIL_DROPS_TOP_3_0="$(GOAL_RAIL_DROPS_TOP_3_1)"
R31_CHECK_MAKE = $(CHECK_MAKE) $(R31_AS_COMPACT)

check-four-state-3.1 check-scan-slice-3.1 check-scan-top-3.1 check-slvt-slice-3.1 check-slvt-top-3.1 \
check-slvt-design-3.1 check-channels-3.1 check-utilization-slice-3.1 check-utilization-routed-3.1 \
check-floorplan-slice-3.1 check-no-256x128-slice-3.1 check-clock-3.1 check-flat-timing-3.1 \
check-flat-floors-3.1 check-register-skew-3.1 check-port-pins-3.1:
	+$(R31_CHECK_MAKE) $(patsubst %-3.1,%-compact,$@)

check-utilization-slice-3.1: $(R31_SLICE_FLOORPLAN_DEF)

# The top's own rules (views, spare list) run in the make of tools/r31.mk.
R31_TOP_CHECK_MAKE = test -f $(R31_TOP_FINAL_DB) || { echo "FAIL $@: no $(R31_TOP_FINAL_DB)"; exit 1; }; \
  $(R31_TOP_MAKE) $(addprefix -o ,$(filter-out $(R31_TOP_FINAL_DB),$(LAYOUT_PRODUCTS)))

check-no-256x128-top-3.1:
	+$(R31_TOP_CHECK_MAKE) top12-views
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(R31_TOP_NETLIST) $(R31_TOP_FINAL_NETLIST) \
	  $(R31_TOP_RESULTS)/6_final.gds $(addprefix $(R31_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib)

check-spares-3.1:
	+$(R31_TOP_CHECK_MAKE) top12-spares
	grep '^PASS spares' $(R31_TOP_REPORTS)/spare_cells.txt

# Bump sites, macro places and slice places as in 3.0
# The bump map that the generator gives on the 3.1 top must be 3.0's committed map, and the slice's
# macros and the top's slices must keep 3.0's places and orientations.
check-bump-map-3.1:
	+$(R31_CHECK_MAKE) check-bump-map-compact

check-macro-places-slice-3.1:
	python3 $(REPO_DIR)/scripts/check_macro_places.py $(COMPACT_SLICE_FINAL_DEF) $(R31_SLICE_FINAL_DEF) --master 'fakeram.*'

check-slice-places-3.1:
	python3 $(REPO_DIR)/scripts/check_macro_places.py $(COMPACT_TOP_FINAL_DEF) $(R31_TOP_FINAL_DEF) --master 'atu_slice'

# M7 strap pair over the middle of every slice
check-strap-centring-3.1:
	python3 $(REPO_DIR)/scripts/check_strap_centring.py $(R31_TOP_FINAL_DEF) --lef $(R31_SLICE_VIEWS)/atu_slice.lef

# On the 3.0 top, whose pairs lie 0.27 um west of the middles, the check must fail.
.PHONY: check-strap-centring-bad

check-strap-centring-bad:
	mkdir -p $(R31_TOP_CHECKS_BUILD)
	python3 $(REPO_DIR)/scripts/check_strap_centring.py $(COMPACT_TOP_FINAL_DEF) --lef $(COMPACT_SLICE_VIEWS)/atu_slice.lef \
	  > $(R31_TOP_CHECKS_BUILD)/strap_centring_bad.log; \
	status=$$?; grep -E '^(PASS|FAIL)' $(R31_TOP_CHECKS_BUILD)/strap_centring_bad.log | head -3; \
	test $$status -eq 1 && grep -q '^FAIL strap centring: the M7 pair over u_slice0 is -0.270 um' \
	  $(R31_TOP_CHECKS_BUILD)/strap_centring_bad.log

# Drop on each rail, from each level's own sign-off report
check-ir-rails-slice-3.1:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/$(R31_SLICE_RUN)/report.json \
	  $(GOAL_RAIL_DROPS_SLICE_3_1)

check-ir-rails-top-3.1:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/$(R31_TOP_RUN)/report.json \
	  $(GOAL_RAIL_DROPS_TOP_3_1)

# Standard cells by class against releases 3.0 and 1.4.1, and the buffer goals
CELLS_31_OUT ?= $(CHECKS_BUILD)/cells_31

define cells_by_class_31
mkdir -p $(CELLS_31_OUT)
python3 $(REPO_DIR)/scripts/cells_by_class.py $(addprefix --lef ,$(CELLS_LEFS)) \
  $(1) $(R31_RELEASE)=$(2) --tsv $(CELLS_31_OUT)/$(3).tsv > $(CELLS_31_OUT)/$(3).txt.new \
  || { rm -f $(CELLS_31_OUT)/$(3).txt.new; exit 1; }
mv $(CELLS_31_OUT)/$(3).txt.new $(CELLS_31_OUT)/$(3).txt
cat $(CELLS_31_OUT)/$(3).txt
endef

.PHONY: cells-by-class-slice-3.1 cells-by-class-top-3.1 check-cells-3.1 check-cells-3.1-bad

# The 1.x slice's layout comes first, as ECO 2's top does for the top's table.
cells-by-class-slice-3.1:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) slice-final
	$(call cells_by_class_31,3.0=$(COMPACT_SLICE_FINAL_DEF),$(R31_SLICE_FINAL_DEF),cells_slice_vs_3.0)
	$(call cells_by_class_31,1.4.1=$(SLICE_FINAL_DEF),$(R31_SLICE_FINAL_DEF),cells_slice_vs_1.4.1)

cells-by-class-top-3.1:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco2-final
	$(call cells_by_class_31,3.0=$(COMPACT_TOP_FINAL_DEF),$(R31_TOP_FINAL_DEF),cells_top_vs_3.0)
	$(call cells_by_class_31,1.4.1=$(ECO2_FINAL_DEF),$(R31_TOP_FINAL_DEF),cells_top_vs_1.4.1)

# Reads the tables of the two steps above, which run before it.
check-cells-3.1:
	python3 $(REPO_DIR)/scripts/check_release_goals.py cell-classes $(CELLS_31_OUT)/cells_slice_vs_3.0.tsv \
	  $(GOAL_CELLS_SLICE_3_1)
	python3 $(REPO_DIR)/scripts/check_release_goals.py cell-classes $(CELLS_31_OUT)/cells_top_vs_3.0.tsv \
	  $(GOAL_CELLS_TOP_3_1)

# 3.0's top with 3.1's bound, which its own 6,119 cells must fail
check-cells-3.1-bad:
	python3 $(REPO_DIR)/scripts/check_release_goals.py cell-classes $(CELLS_31_OUT)/cells_top_vs_3.0.tsv \
	  --max "3.0:buffers+delay cells=6118" > $(CELLS_31_OUT)/cells_bad.log; \
	status=$$?; cat $(CELLS_31_OUT)/cells_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL cells 3.0 buffers+delay cells: 6119 ' $(CELLS_31_OUT)/cells_bad.log
