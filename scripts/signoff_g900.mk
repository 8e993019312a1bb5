# Release 2.0, the 900 MHz grade: sign-off of both levels and the project's own checks on their layouts
# Included after signoff.mk and tools/g900.mk, whose rules and paths it reuses.

# Steps
# The 1.0 top is the frozen start of the grade top, and eco2-source gives revision 3's sources,
# which the grade top's synthesis reads. The top's run reads the report of the slice's run, so it
# comes after it.
SIGNOFF_FLOW_2_0 := g900-slice signoff-run-g900-slice top eco2-source g900-top g900-top-views \
  g900-top-spares signoff-run-g900-top
SIGNOFF_CHECKS_2_0 := check-four-state-g900 check-scan-slice-g900 check-scan-top-g900 \
  check-slvt-slice-g900 check-slvt-top-g900 check-slvt-design-g900 check-channels-g900 \
  check-utilization-slice-g900 check-floorplan-slice-g900 check-macro-places-slice-g900 \
  check-slice-places-g900 check-no-256x128-slice-g900 check-no-256x128-top-g900 check-clock-g900 \
  check-flat-timing-g900 check-flat-floors-g900 check-register-skew-g900 check-spares-g900 \
  check-ir-rails-slice-g900 check-ir-rails-top-g900 check-handoff-1.4 cells-by-class-slice cells-by-class-top

.PHONY: signoff-2.0 signoff-checks-2.0 signoff-run-g900-slice signoff-run-g900-top check-macro-places-bad \
  $(SIGNOFF_CHECKS_2_0)

signoff-2.0:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_2_0) $(SIGNOFF_CHECKS_2_0))

signoff-checks-2.0:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_2_0))

signoff-run-g900-slice:
	$(SIGNOFF) run signoff/atu_slice_g900.toml --out $(SIGNOFF_OUT)/g900-slice-full -j 8 $(SIGNOFF_FLAGS)

signoff-run-g900-top:
	$(SIGNOFF) run signoff/atu_top_g900.toml --out $(SIGNOFF_OUT)/g900-top-full -j 8 $(SIGNOFF_FLAGS)

# Goals of release 2.0
# SLVT share of each level's cells (percent), the specification's limit
GOAL_SLVT_SHARE_2_0 := 28
# Channels between the slice columns (um), the specification's limit
GOAL_CHANNEL_WIDTH_2_0 := 12
# Spread over the top's own registers (ps), which the grade top's configuration leaves to the skew script
GOAL_REGISTER_SKEW_CORE_2_0 := 35
GOAL_REGISTER_SKEW_APB_2_0 := 50
# Margin that the hold repair works to (ps), kept at FF in both modes of the flat timing
GOAL_HOLD_MARGIN_2_0 := 5
# Flat setup and hold met at SS and FF in both modes
GOAL_FLAT_FLOORS_2_0 := $(foreach session,ss_func ss_shift ff_func ff_shift,--min $(session).setup_wns=0) \
  --min ss_func.hold_wns=0 --min ss_shift.hold_wns=0 \
  --min ff_func.hold_wns=$(GOAL_HOLD_MARGIN_2_0) --min ff_shift.hold_wns=$(GOAL_HOLD_MARGIN_2_0)
# Drop on each rail (percent): the 3% limit shared out as 1.0% in the slice and 2.0% at the top
GOAL_RAIL_DROPS_SLICE_2_0 := --max VDD=1.0 --max VSS=1.0
GOAL_RAIL_DROPS_TOP_2_0 := --max VDD=2.0 --max VSS=2.0
# Slice utilization (percent): the 1.x outline and its windows, routed and after placement
GOAL_UTILIZATION_2_0 := SLICE_UTILIZATION_TARGET=52 SLICE_UTILIZATION_LOWEST=50 SLICE_UTILIZATION_HIGHEST=56
GOAL_FLOORPLAN_2_0 := SLICE_FLOORPLAN_LOWEST=48 SLICE_FLOORPLAN_HIGHEST=60

# Final results of the grade
G900_SLICE_FINAL_DEF ?= $(G900_SLICE_RESULTS)/6_final.def
G900_SLICE_FINAL_NETLIST ?= $(G900_SLICE_RESULTS)/6_final.v
G900_TOP_FINAL_DEF ?= $(G900_TOP_RESULTS)/6_final.def
G900_TOP_FINAL_NETLIST ?= $(G900_TOP_RESULTS)/6_final.v
G900_TOP_FINAL_SPEF ?= $(G900_TOP_RESULTS)/6_final.spef
G900_TOP_SHIFT_SDC := $(REPO_DIR)/constraints/atu_top_g900_shift.sdc
G900_SLICE_CHECKS_BUILD = $(CHECKS_BUILD)/slice_g900
G900_TOP_CHECKS_BUILD = $(CHECKS_BUILD)/top_g900

LAYOUT_PRODUCTS += $(G900_SLICE_BUILD)/platform.stamp $(G900_SLICE_SYNTH)/atu_slice.v \
  $(addprefix $(G900_SLICE_RESULTS)/,1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds) \
  $(G900_SLICE_VIEW_FILES) $(G900_TOP_SYNTH)/atu_top.v \
  $(addprefix $(G900_TOP_RESULTS)/,1_2_yosys.v 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds)

# The grade's layouts in the 1.x checks
# Each check runs its 1.x rule with the grade's files named in place of the 1.x ones, and with the
# grade slice's platform copy. The slice's folder names themselves stay, because every make that
# reads tools/tools.mk rewrites the 1.x slice's stage stamps from SLICE_BUILD and SLICE_FLOW_DIR, and
# the 1.x rules built from SLICE_RESULTS and SLICE_VIEWS would also claim the grade slice's files.
G900_AS_TOP = TOP_FINAL_DEF=$(G900_TOP_FINAL_DEF) TOP_FINAL_NETLIST=$(G900_TOP_FINAL_NETLIST) \
  TOP_FINAL_SPEF=$(G900_TOP_FINAL_SPEF) CHECKS_BUILD=$(G900_TOP_CHECKS_BUILD) SLICE_PLATFORM=$(G900_SLICE_PLATFORM)

# The grade top's own rules (views, spare list) run in the make of tools/g900.mk, to which make
# passes no -o, so the layout products are named on its command line. The final database is left
# out, so that views or a list older than it are made again. A missing database must fail the check
# first, or that make would run the layout's last stage to make it.
G900_TOP_FINAL_DB = $(G900_TOP_RESULTS)/6_final.odb
G900_TOP_CHECK_MAKE = test -f $(G900_TOP_FINAL_DB) || { echo "FAIL $@: no $(G900_TOP_FINAL_DB)"; exit 1; }; \
  $(G900_TOP_MAKE) $(addprefix -o ,$(filter-out $(G900_TOP_FINAL_DB),$(LAYOUT_PRODUCTS)))

# Unknown states after reset, on revision 3's RTL
check-four-state-g900:
	mkdir -p $(G900_TOP_CHECKS_BUILD)
	+$(CHECK_MAKE) check-four-state-eco2 ECO2_CHECKS_BUILD=$(G900_TOP_CHECKS_BUILD) \
	  ECO2_RTL_PATCHES=$(G900_TOP_CHECKS_BUILD)/rtl_eco1_eco2.patch

# Scan shift through every chain of both routed levels
check-scan-slice-g900:
	+$(CHECK_MAKE) check-scan-slice-routed SCAN_SLICE_NETLISTS=$(G900_SLICE_FINAL_NETLIST) \
	  CHECKS_BUILD=$(G900_SLICE_CHECKS_BUILD)

check-scan-top-g900:
	+$(CHECK_MAKE) check-scan-top-routed $(G900_AS_TOP) \
	  SCAN_TOP_NETLISTS="$(G900_TOP_FINAL_NETLIST) $(G900_SLICE_VIEWS)/atu_slice.v"

# SLVT share
check-slvt-slice-g900:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(G900_SLICE_FINAL_DEF) --limit $(GOAL_SLVT_SHARE_2_0)

check-slvt-top-g900:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(G900_TOP_FINAL_DEF) --limit $(GOAL_SLVT_SHARE_2_0)

check-slvt-design-g900:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(G900_TOP_FINAL_DEF) --block atu_slice=$(G900_SLICE_FINAL_DEF) \
	  --limit $(GOAL_SLVT_SHARE_2_0)

# Channels, slice utilization and floorplan
# The floorplan check reads only the export lines of the file it is given, so it gets the 1.x
# slice's settings, which the grade's configuration includes and does not change.
check-channels-g900:
	+$(CHECK_MAKE) check-channels-routed $(G900_AS_TOP) CHANNEL_LIMIT=$(GOAL_CHANNEL_WIDTH_2_0) \
	  CHANNEL_LEFS='$$(CELL_LEFS) $(G900_SLICE_VIEWS)/atu_slice.lef'

check-utilization-slice-g900:
	+$(CHECK_MAKE) check-utilization-routed SLICE_FINAL_DEF=$(G900_SLICE_FINAL_DEF) \
	  SLICE_PLATFORM=$(G900_SLICE_PLATFORM) CHECKS_BUILD=$(G900_SLICE_CHECKS_BUILD) $(GOAL_UTILIZATION_2_0)

check-floorplan-slice-g900:
	+$(CHECK_MAKE) check-floorplan-routed SLICE_FINAL_DEF=$(G900_SLICE_FINAL_DEF) SLICE_PLATFORM=$(G900_SLICE_PLATFORM) \
	  $(GOAL_FLOORPLAN_2_0)

# The grade slice keeps the outline and macro places of the 1.x slice, and the grade top the
# slices' places of the 1.0 top.
check-macro-places-slice-g900:
	python3 $(REPO_DIR)/scripts/check_macro_places.py $(SLICE_FINAL_DEF) $(G900_SLICE_FINAL_DEF) --master 'fakeram.*'

check-slice-places-g900:
	python3 $(REPO_DIR)/scripts/check_slice_places.py $(TOP_FINAL_DEF) $(G900_TOP_FINAL_DEF)

# Withdrawn SRAM in the grade's netlists, GDS and views
check-no-256x128-slice-g900:
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(G900_SLICE_SYNTH)/atu_slice.v $(G900_SLICE_FINAL_NETLIST) \
	  $(G900_SLICE_RESULTS)/6_final.gds $(filter-out %.sdc %.spef,$(G900_SLICE_VIEW_FILES))

check-no-256x128-top-g900:
	+$(G900_TOP_CHECK_MAKE) top12-views
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(G900_TOP_SYNTH)/atu_top.v $(G900_TOP_FINAL_NETLIST) \
	  $(G900_TOP_RESULTS)/6_final.gds $(addprefix $(G900_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib)

# Clock insertion and skew over all slices, and flat timing over the hierarchy at 1.111 ns
# The clock report reads the 1.x top's constraints whatever it is given (tools/sim.mk). The two
# differ only in the period and the crossings' bounds, which leave the clock arrivals as they are.
check-clock-g900:
	+$(CHECK_MAKE) sim-clock-report $(G900_AS_TOP) CLOCK_TOP_NETLIST=$(G900_TOP_FINAL_NETLIST) \
	  CLOCK_TOP_SPEF=$(G900_TOP_FINAL_SPEF) CLOCK_SLICE_NETLIST=$(G900_SLICE_VIEWS)/atu_slice.v \
	  CLOCK_SLICE_SPEF=$(G900_SLICE_VIEWS)/atu_slice.spef

check-flat-timing-g900:
	+$(CHECK_MAKE) flat-timing $(G900_AS_TOP) FLAT_TOP_NETLIST=$(G900_TOP_FINAL_NETLIST) \
	  FLAT_TOP_SPEF=$(G900_TOP_FINAL_SPEF) FLAT_SLICE_NETLIST=$(G900_SLICE_VIEWS)/atu_slice.v \
	  FLAT_SLICE_SPEF=$(G900_SLICE_VIEWS)/atu_slice.spef FLAT_SDC_func=$(G900_TOP_SDC) FLAT_SDC_shift=$(G900_TOP_SHIFT_SDC)

# Reads the summaries of check-flat-timing-g900, which runs before it.
check-flat-floors-g900:
	python3 $(REPO_DIR)/scripts/check_release_goals.py flat-floors $(G900_TOP_CHECKS_BUILD)/flat_timing \
	  $(GOAL_FLAT_FLOORS_2_0)

# Spread over the top's own registers at 1.111 ns
# The skew flow takes the slice's slow view from SLICE_VIEWS. SLICE_VIEW_FILES is emptied with it,
# so that the 1.x slice's view rule does not claim the grade slice's views in that make.
check-register-skew-g900:
	+$(CHECK_MAKE) top-register-skew SLICE_PLATFORM=$(G900_SLICE_PLATFORM) SLICE_VIEWS=$(G900_SLICE_VIEWS) \
	  SLICE_VIEW_FILES= SKEW_RESULTS=$(G900_TOP_RESULTS) SKEW_SDC=$(G900_TOP_SDC) \
	  SKEW_WORK=$(G900_TOP_CHECKS_BUILD)/skew SKEW_CORE_LIMIT=$(GOAL_REGISTER_SKEW_CORE_2_0) \
	  SKEW_APB_LIMIT=$(GOAL_REGISTER_SKEW_APB_2_0)

check-spares-g900:
	+$(G900_TOP_CHECK_MAKE) top12-spares
	grep '^PASS spares' $(G900_TOP_REPORTS)/spare_cells.txt

# Drop on each rail, from each level's own sign-off report
check-ir-rails-slice-g900:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/g900-slice-full/report.json \
	  $(GOAL_RAIL_DROPS_SLICE_2_0)

check-ir-rails-top-g900:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/g900-top-full/report.json \
	  $(GOAL_RAIL_DROPS_TOP_2_0)

# A slice whose first 256x64 macro is turned, on which the macro places check must fail
G900_MACRO_PLACES_BAD = $(G900_SLICE_CHECKS_BUILD)/macro_places_bad

check-macro-places-bad:
	mkdir -p $(G900_MACRO_PLACES_BAD)
	awk '!turned && /^ *- .* fakeram_256x64 \+ (FIXED|PLACED) / { sub(/\) *[A-Z]+ *;/, ") E ;"); turned = 1 } \
	  { print } /^END COMPONENTS/ { exit }' $(SLICE_FINAL_DEF) > $(G900_MACRO_PLACES_BAD)/turned.def
	python3 $(REPO_DIR)/scripts/check_macro_places.py $(SLICE_FINAL_DEF) $(G900_MACRO_PLACES_BAD)/turned.def \
	  --master 'fakeram.*' > $(G900_MACRO_PLACES_BAD)/check.log; \
	status=$$?; cat $(G900_MACRO_PLACES_BAD)/check.log; \
	test $$status -eq 1 && grep -q '^FAIL macro places: .* E against ' $(G900_MACRO_PLACES_BAD)/check.log
