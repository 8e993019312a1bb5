# Sign-off of both levels, and the project's own checks on their final layouts

SIGNOFF ?= signoff
SIGNOFF_OUT ?= build/signoff-runs
SIGNOFF_LOGS ?= $(REPO_DIR)/build/signoff-runs/logs
SIGNOFF_FLAGS ?=

SIGNOFF_FLOW := slice signoff-run-slice top signoff-run-top eco1 signoff-run-eco1
SIGNOFF_CHECKS := check-four-state check-scan-slice-routed check-scan-top-routed \
  check-slvt-slice-routed check-slvt-top-routed check-slvt-design-routed \
  check-channels-routed check-utilization-routed check-no-256x128 check-floorplan-routed \
  clock-report-routed check-flat-timing
SIGNOFF_CHECKS_ECO1 := check-four-state-eco1 check-scan-eco1-routed check-slvt-eco1-routed \
  check-slvt-design-eco1-routed check-channels-eco1-routed clock-report-eco1-routed check-flat-timing-eco1

.PHONY: signoff signoff-1.1 signoff-checks signoff-checks-1.1 signoff-run-slice signoff-run-top $(SIGNOFF_CHECKS)

# Steps and their summary
# Each step is a make target with its output kept in a log. A step that needs
# a level which did not build is counted as failed without being started, so
# a broken slice is not built again by the top.
define signoff_steps
mkdir -p $(SIGNOFF_LOGS); \
passed=0; failed=0; broken=" "; summary=; \
for step in $(1); do \
  case $$step in \
    signoff-run-r32-slice|r32-top) needs=r32-slice ;; \
    *slice-3.2) needs=r32-slice ;; \
    signoff-run-r32-top|r32-top-*|*-3.2) needs=r32-top ;; \
    signoff-run-r31-slice|r31-top) needs=r31-slice ;; \
    *slice-3.1) needs=r31-slice ;; \
    signoff-run-r31-top|r31-top-*|*-3.1) needs=r31-top ;; \
    signoff-run-compact-slice|compact-top) needs=compact-slice ;; \
    *slice-compact) needs=compact-slice ;; \
    signoff-run-compact-top|compact-top-*|*-compact) needs=compact-top ;; \
    signoff-run-g900-slice|g900-top) needs=g900-slice ;; \
    *slice-g900) needs=g900-slice ;; \
    signoff-run-g900-top|g900-top-*|*-g900) needs=g900-top ;; \
    signoff-run-slice|top) needs=slice ;; \
    signoff-run-top|eco1|top12|top13) needs=top ;; \
    eco2) needs=top13 ;; \
    signoff-run-top12|*top12*) needs=top12 ;; \
    signoff-run-top13|*top13*) needs=top13 ;; \
    signoff-run-eco1|*eco1*) needs=eco1 ;; \
    signoff-run-eco2|*eco2*) needs=eco2 ;; \
    *) needs= ;; \
  esac; \
  log=$(SIGNOFF_LOGS)/$$step.log; \
  if [ -n "$$needs" ] && [[ "$$broken" == *" $$needs "* ]]; then \
    echo "not run: $$needs did not build" > $$log; \
    status=1; \
  else \
    echo "== $$step"; \
    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$step 2>&1 | tee $$log; \
    status=$${PIPESTATUS[0]}; \
  fi; \
  case $$step in \
    slice|top|eco1|top12|top13|eco2|g900-slice|g900-top|compact-slice|compact-top|r31-slice|r31-top|r32-slice|r32-top) line=$$(grep -E '^not run|\*\*\*' $$log | tail -n 1) ;; \
    *) line=$$(grep -E '^(PASS|FAIL|SIGNOFF|not run|check_floorplan:)' $$log | tail -n 1) ;; \
  esac; \
  if [ $$status -eq 0 ]; then \
    passed=$$((passed + 1)); verdict=passed; \
  else \
    failed=$$((failed + 1)); verdict=failed; broken="$$broken$$step "; \
  fi; \
  summary="$$summary$$(printf '%-7s %-26s %s' $$verdict $$step "$${line:-see $$log}")"$$'\n'; \
done; \
echo; \
printf '%s' "$$summary" | tee $(SIGNOFF_LOGS)/summary.txt; \
echo "$$passed passed, $$failed failed$(if $(findstring n,$(firstword -$(MAKEFLAGS))), (dry run))" | tee -a $(SIGNOFF_LOGS)/summary.txt; \
[ $$failed -eq 0 ]
endef

# make signoff signs off the current release, 3.4 (scripts/signoff_34.mk, which runs the steps and
# checks of scripts/signoff_31.mk on the 3.4 layouts). make signoff-3.3 remakes release 3.3 and make signoff-3.2 release 3.2 in the
# same way, make signoff-3.1 release 3.1,
# make signoff-3.0 release 3.0, the compact derivative (scripts/signoff_compact.mk), and
# make signoff-2.0 release 2.0, the 900 MHz grade
# (scripts/signoff_g900.mk), make signoff-1.4 release 1.4.1 (its steps are listed at the end,
# with its checks), make signoff-1.3 and signoff-1.2 releases 1.3 and 1.2, and make signoff-1.1 release 1.1: the
# slice, the 1.0 top and the ECO top, each by a whole run, with the own checks on the 1.0 and ECO
# layouts.
signoff:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_4) $(SIGNOFF_CHECKS_3_4))

signoff-1.4:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_1_4) $(SIGNOFF_CHECKS_1_4))

signoff-1.2:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_1_2) $(SIGNOFF_CHECKS_1_2))

signoff-1.1:
	+@$(call signoff_steps,$(SIGNOFF_FLOW) $(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_ECO1))

signoff-checks:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_4))

signoff-checks-1.4:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_1_4))

signoff-checks-1.2:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_1_2))

signoff-checks-1.1:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS) $(SIGNOFF_CHECKS_ECO1))

# Sign-off command, one whole run at a time
# The top's configuration reads the slice's report from slice-full.
signoff-run-slice:
	$(SIGNOFF) run signoff/atu_slice.toml --out $(SIGNOFF_OUT)/slice-full -j 8 $(SIGNOFF_FLAGS)

signoff-run-top:
	$(SIGNOFF) run signoff/atu_top.toml --out $(SIGNOFF_OUT)/top-full -j 8 $(SIGNOFF_FLAGS)

signoff-run-eco1:
	$(SIGNOFF) run signoff/atu_top_eco1.toml --out $(SIGNOFF_OUT)/eco1-full -j 8 $(SIGNOFF_FLAGS)

# Final results
# The checks below read the routed results as they stand. Every layout
# product is marked up to date for the makes they start, so a check never
# starts a layout stage, and a missing result fails the check.
SLICE_FINAL_DEF ?= $(SLICE_RESULTS)/6_final.def
SLICE_FINAL_NETLIST ?= $(SLICE_RESULTS)/6_final.v
TOP_FINAL_DEF ?= $(TOP_RESULTS)/6_final.def
TOP_FINAL_NETLIST ?= $(TOP_RESULTS)/6_final.v
TOP_FINAL_SPEF ?= $(TOP_RESULTS)/6_final.spef
ECO1_FINAL_DEF ?= $(ECO1_RESULTS)/6_final.def
ECO1_FINAL_NETLIST ?= $(ECO1_RESULTS)/6_final.v
ECO1_FINAL_SPEF ?= $(ECO1_RESULTS)/6_final.spef

LAYOUT_PRODUCTS = $(SLICE_BUILD)/platform.stamp $(SLICE_SYNTH)/atu_slice.v \
  $(addprefix $(SLICE_RESULTS)/,1_2_yosys.v 1_synth.odb 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds) \
  $(SLICE_VIEW_FILES) $(SLICE_BUILD)/atu_slice_placed.def $(TOP_SYNTH)/atu_top.v \
  $(addprefix $(TOP_RESULTS)/,1_2_yosys.v 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds) \
  $(ECO1_SOURCE)/patched $(ECO1_SYNTH)/atu_top.v \
  $(addprefix $(ECO1_RESULTS)/,6_eco_start.odb 6_1_fill.odb 6_final.odb 6_final.gds) \
  $(addprefix $(TOP12_RESULTS)/,1_2_yosys.v 2_floorplan.odb 3_place.odb 4_cts.odb \
    5_1_grt.odb 5_route.odb 6_final.odb 6_final.gds)
CHECK_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(addprefix -o ,$(LAYOUT_PRODUCTS))

# Scan shift through every chain
# The top's chains 2k+1:2k run through slice k, and 16 to 19 stay in the top.
SCAN_SLICE_NETLISTS ?= $(SLICE_FINAL_NETLIST)
SCAN_TOP_NETLISTS ?= $(TOP_FINAL_NETLIST) $(SLICE_VIEWS)/atu_slice.v

check-scan-slice-routed:
	+$(CHECK_MAKE) sim-scan-shift SHIFT_TOP=atu_slice SHIFT_CHAINS=0-1 \
	  SHIFT_NETLISTS="$(SCAN_SLICE_NETLISTS)" SHIFT_WORK=$(CHECKS_BUILD)/scan/atu_slice_routed

check-scan-top-routed:
	+$(CHECK_MAKE) sim-scan-shift SHIFT_TOP=atu_top SHIFT_CHAINS=0-19 \
	  SHIFT_NETLISTS="$(SCAN_TOP_NETLISTS)" SHIFT_WORK=$(CHECKS_BUILD)/scan/atu_top_routed

# SLVT share
# The whole design counts the top's cells and each slice instance's cells.
check-slvt-slice-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(SLICE_FINAL_DEF)

check-slvt-top-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(TOP_FINAL_DEF)

check-slvt-design-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(TOP_FINAL_DEF) --block atu_slice=$(SLICE_FINAL_DEF)

# Channels, utilization and floorplan
check-channels-routed:
	+$(CHECK_MAKE) check-channels CHANNEL_DEF=$(TOP_FINAL_DEF)

check-utilization-routed:
	+$(CHECK_MAKE) check-utilization UTILIZATION_DEF=$(SLICE_FINAL_DEF) UTILIZATION_TARGET=$(SLICE_UTILIZATION_TARGET) \
	  UTILIZATION_LOWEST=$(SLICE_UTILIZATION_LOWEST) UTILIZATION_HIGHEST=$(SLICE_UTILIZATION_HIGHEST)

check-floorplan-routed:
	CHECK_DEF=$(SLICE_FINAL_DEF) FLOW_CONFIG=$(SLICE_FLOW_DIR)/config.mk PLATFORM_DIR=$(SLICE_PLATFORM) \
	  FLOORPLAN_UTILIZATION_LOWEST=$(SLICE_FLOORPLAN_LOWEST) FLOORPLAN_UTILIZATION_HIGHEST=$(SLICE_FLOORPLAN_HIGHEST) \
	  openroad -exit -no_init $(REPO_DIR)/scripts/check_floorplan.tcl

# Withdrawn SRAM
# Netlists, final GDS of both levels, and the hand-off LEF and Liberty views.
# The sign-off flow does not build the top's views, so the check first brings
# them up to date from the final database.
NO_256X128_NETLISTS ?= $(SLICE_SYNTH)/atu_slice.v $(SLICE_FINAL_NETLIST) $(TOP_SYNTH)/atu_top.v $(TOP_FINAL_NETLIST) \
  $(ECO1_SYNTH)/atu_top.v $(ECO1_FINAL_NETLIST)
NO_256X128_GDS ?= $(SLICE_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.gds $(ECO1_RESULTS)/6_final.gds
NO_256X128_LEFS ?= $(SLICE_VIEWS)/atu_slice.lef $(TOP_VIEWS)/atu_top.lef $(ECO1_VIEWS)/atu_top.lef
NO_256X128_LIBS ?= $(foreach corner,slow typ fast,$(SLICE_VIEWS)/atu_slice_$(corner).lib $(TOP_VIEWS)/atu_top_$(corner).lib \
  $(ECO1_VIEWS)/atu_top_$(corner).lib)

check-no-256x128:
	+$(CHECK_MAKE) top-views eco1-views
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(NO_256X128_NETLISTS) $(NO_256X128_GDS) \
	  $(NO_256X128_LEFS) $(NO_256X128_LIBS)

# A GDS whose top cell places the withdrawn macro, on which the check must fail
.PHONY: check-no-256x128-bad

check-no-256x128-bad:
	mkdir -p $(CHECKS_BUILD)/no_256x128
	python3 $(REPO_DIR)/tests/cases/write_bad_gds.py $(CHECKS_BUILD)/no_256x128/bad_top.gds
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(CHECKS_BUILD)/no_256x128/bad_top.gds

# Flat clock report of the routed top with the slices' routed views
clock-report-routed:
	+$(CHECK_MAKE) sim-clock-report CLOCK_TOP_NETLIST=$(TOP_FINAL_NETLIST) CLOCK_TOP_SPEF=$(TOP_FINAL_SPEF) \
	  CLOCK_SLICE_NETLIST=$(SLICE_VIEWS)/atu_slice.v CLOCK_SLICE_SPEF=$(SLICE_VIEWS)/atu_slice.spef

# Flat setup and hold of the routed top with the slices' routed netlists and parasitics
check-flat-timing:
	+$(CHECK_MAKE) flat-timing FLAT_TOP_NETLIST=$(TOP_FINAL_NETLIST) FLAT_TOP_SPEF=$(TOP_FINAL_SPEF) \
	  FLAT_SLICE_NETLIST=$(SLICE_VIEWS)/atu_slice.v FLAT_SLICE_SPEF=$(SLICE_VIEWS)/atu_slice.spef

# The same checks on the ECO's layout
# Each runs the release 1.0 check with the ECO top's results in place of the
# 1.0 top's, with the 1.0 slices, in a check folder of its own. The slice is
# unchanged, so its utilization and floorplan checks above stand for both.
ECO1_CHECKS_BUILD = $(CHECKS_BUILD)/eco1
ECO1_AS_TOP = TOP_FINAL_DEF=$(ECO1_FINAL_DEF) TOP_FINAL_NETLIST=$(ECO1_FINAL_NETLIST) \
  TOP_FINAL_SPEF=$(ECO1_FINAL_SPEF) CHECKS_BUILD=$(ECO1_CHECKS_BUILD)

.PHONY: $(SIGNOFF_CHECKS_ECO1)

check-four-state-eco1:
	+$(CHECK_MAKE) sim-four-state CHECKS_BUILD=$(ECO1_CHECKS_BUILD) FOUR_STATE_PATCH=$(ECO1_RTL_PATCH)

check-scan-eco1-routed:
	+$(CHECK_MAKE) check-scan-top-routed $(ECO1_AS_TOP)

check-slvt-eco1-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(ECO1_FINAL_DEF)

check-slvt-design-eco1-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(ECO1_FINAL_DEF) --block atu_slice=$(SLICE_FINAL_DEF)

check-channels-eco1-routed:
	+$(CHECK_MAKE) check-channels-routed $(ECO1_AS_TOP)

clock-report-eco1-routed:
	+$(CHECK_MAKE) clock-report-routed $(ECO1_AS_TOP)

check-flat-timing-eco1:
	+$(CHECK_MAKE) check-flat-timing $(ECO1_AS_TOP)

# Windows of the ECO top's sign-off DRC that hold the ECO's cells and rerouted nets
# The deck checks a drawn fifth of the die's 10 um squares, so this tells whether it saw the ECO.
.PHONY: eco1-drc-windows

eco1-drc-windows:
	mkdir -p $(ECO1_REPORTS)
	$${PYTHON_EXE:-python3} $(REPO_DIR)/scripts/eco_drc_windows.py $(SIGNOFF_OUT)/eco1-full/drc \
	  $(ECO1_RESULTS)/6_final.def $(ECO1_REPORTS)/eco1.log > $(ECO1_REPORTS)/drc_windows.txt
	grep -v '^  window' $(ECO1_REPORTS)/drc_windows.txt

# Release 1.2, which make signoff-1.2 runs
# The slice of release 1.0, the top of release 1.0 as the start that the
# frozen check compares with, revision 2's synthesis, and the 1.2 top. The
# own checks run on the 1.2 top as on the others, with the skew of the top's
# registers, the spare cells and the slices' places added.
TOP12_FINAL_DEF ?= $(TOP12_RESULTS)/6_final.def
TOP12_FINAL_NETLIST ?= $(TOP12_RESULTS)/6_final.v
TOP12_FINAL_SPEF ?= $(TOP12_RESULTS)/6_final.spef
TOP12_CHECKS_BUILD = $(CHECKS_BUILD)/$(TOP12_NAME)
TOP12_AS_TOP = TOP_FINAL_DEF=$(TOP12_FINAL_DEF) TOP_FINAL_NETLIST=$(TOP12_FINAL_NETLIST) \
  TOP_FINAL_SPEF=$(TOP12_FINAL_SPEF) CHECKS_BUILD=$(TOP12_CHECKS_BUILD)

SIGNOFF_FLOW_1_2 := slice signoff-run-slice top eco1-source top12 signoff-run-top12
SIGNOFF_CHECKS_1_2 := check-four-state-eco1 check-scan-top12-routed check-slvt-top12-routed \
  check-slvt-design-top12-routed check-channels-top12-routed check-utilization-routed check-floorplan-routed \
  check-slice-places-top12 check-no-256x128-top12 clock-report-top12-routed check-flat-timing-top12 \
  check-register-skew-top12 check-spares-top12

.PHONY: signoff-1.2 signoff-checks-1.2 signoff-run-top12 $(SIGNOFF_CHECKS_1_2)

signoff-run-top12:
	$(SIGNOFF) run signoff/atu_top_rel12.toml --out $(SIGNOFF_OUT)/top12-full -j 8 $(SIGNOFF_FLAGS)

check-scan-top12-routed:
	+$(CHECK_MAKE) check-scan-top-routed $(TOP12_AS_TOP)

check-slvt-top12-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(TOP12_FINAL_DEF)

check-slvt-design-top12-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(TOP12_FINAL_DEF) --block atu_slice=$(SLICE_FINAL_DEF)

check-channels-top12-routed:
	+$(CHECK_MAKE) check-channels-routed $(TOP12_AS_TOP)

check-slice-places-top12:
	python3 $(REPO_DIR)/scripts/check_slice_places.py $(TOP_FINAL_DEF) $(TOP12_FINAL_DEF)

# The slice's netlists, GDS and views, and the 1.2 top's
check-no-256x128-top12:
	+$(CHECK_MAKE) top12-views
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(SLICE_SYNTH)/atu_slice.v $(SLICE_FINAL_NETLIST) \
	  $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/atu_slice.lef $(addprefix $(SLICE_VIEWS)/atu_slice_,slow.lib typ.lib fast.lib) \
	  $(ECO1_SYNTH)/atu_top.v $(TOP12_FINAL_NETLIST) \
	  $(TOP12_RESULTS)/6_final.gds $(TOP12_VIEWS)/atu_top.lef $(addprefix $(TOP12_VIEWS)/atu_top_,slow.lib typ.lib fast.lib)

clock-report-top12-routed:
	+$(CHECK_MAKE) clock-report-routed $(TOP12_AS_TOP)

check-flat-timing-top12:
	+$(CHECK_MAKE) check-flat-timing $(TOP12_AS_TOP)

check-register-skew-top12:
	+$(CHECK_MAKE) top-register-skew SKEW_RESULTS=$(TOP12_RESULTS) SKEW_WORK=$(TOP12_CHECKS_BUILD)/skew

check-spares-top12:
	+$(CHECK_MAKE) top12-spares

# A top whose slice stands turned, on which the check must fail
.PHONY: check-slice-places-bad

check-slice-places-bad:
	python3 $(REPO_DIR)/scripts/check_slice_places.py $(TOP_FINAL_DEF) $(REPO_DIR)/tests/cases/slice_turned.def

# Release 1.3, which make signoff runs
# The slice of release 1.0, the top of release 1.0 as the frozen start, revision 2's synthesis, and
# the 1.3 top. Its layout checks are release 1.2's, run on the 1.3 layout in a make of its own
# (tools/top13.mk), with checks added for the goals that the sign-off command gives no figure for:
# SLVT cells and hold buffers at most release 1.2's, the drop on each rail at most release 1.1's,
# and the flat timing's floors.
SIGNOFF_FLOW_1_3 := slice signoff-run-slice top eco1-source top13 signoff-run-top13
SIGNOFF_CHECKS_1_3_LAYOUT := check-scan-top13-routed check-slvt-top13-routed check-slvt-design-top13-routed \
  check-channels-top13-routed check-slice-places-top13 check-no-256x128-top13 clock-report-top13-routed \
  check-flat-timing-top13 check-register-skew-top13 check-spares-top13
SIGNOFF_CHECKS_1_3 := check-four-state-eco1 $(SIGNOFF_CHECKS_1_3_LAYOUT) check-utilization-routed \
  check-floorplan-routed check-slvt-count-top13 check-hold-buffers-top13 check-flat-floors-top13 \
  check-ir-rails-top13

TOP13_FINAL_DEF ?= $(TOP13_RESULTS)/6_final.def
TOP13_CHECKS_BUILD = $(CHECKS_BUILD)/top13

# Goals of release 1.3
# Release 1.2's SLVT cells (3,413) and hold buffers (1,155) in the top's final DEF; release 1.1's
# drop on each rail in its release run (1.4493% VDD, 1.6883% VSS); flat setup at SS func of +150 ps
# from the top's registers to its own and +220 ps across the boundary, and flat hold at FF of
# +5 ps in both modes.
GOAL_SLVT_CELLS := 3413
GOAL_HOLD_BUFFERS := 1155
GOAL_RAIL_DROPS := --max VDD=1.4493 --max VSS=1.6883
GOAL_FLAT_FLOORS := --min ss_func.top_setup=150 --min ss_func.boundary_setup=220 \
  --min ff_func.hold_wns=5 --min ff_shift.hold_wns=5

.PHONY: signoff-run-top13 $(SIGNOFF_CHECKS_1_3_LAYOUT) check-slvt-count-top13 check-hold-buffers-top13 \
  check-flat-floors-top13 check-ir-rails-top13

signoff-run-top13:
	$(SIGNOFF) run signoff/atu_top_rel13.toml --out $(SIGNOFF_OUT)/top13-full -j 8 $(SIGNOFF_FLAGS)

$(SIGNOFF_CHECKS_1_3_LAYOUT):
	+$(TOP13_MAKE) $(subst top13,top12,$@)

check-slvt-count-top13:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(TOP13_FINAL_DEF) --max-count $(GOAL_SLVT_CELLS)

check-hold-buffers-top13:
	python3 $(REPO_DIR)/scripts/check_release_goals.py hold-buffers $(TOP13_FINAL_DEF) --max $(GOAL_HOLD_BUFFERS)

# Reads the summaries of check-flat-timing-top13, which runs before it.
check-flat-floors-top13:
	python3 $(REPO_DIR)/scripts/check_release_goals.py flat-floors $(TOP13_CHECKS_BUILD)/flat_timing $(GOAL_FLAT_FLOORS)

# Reads the report of signoff-run-top13.
check-ir-rails-top13:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/top13-full/report.json $(GOAL_RAIL_DROPS)

# Bad inputs, on which each goal's check must fail
# Release 1.1's ECO layout (3,750 hold buffers), a DEF with one SLVT cell over the bar, a sign-off
# report with VDD over its bar, and flat summaries under the floors.
.PHONY: check-goals-bad

# A check run that must fail: $(1) the log's name, $(2) the command, $(3) the line it must print
define must_fail
$(2) > $(CHECKS_BUILD)/goals_bad/$(1).log; status=$$?; cat $(CHECKS_BUILD)/goals_bad/$(1).log; \
  test $$status -eq 1 && grep -q '$(3)' $(CHECKS_BUILD)/goals_bad/$(1).log
endef

check-goals-bad:
	rm -rf $(CHECKS_BUILD)/goals_bad
	mkdir -p $(CHECKS_BUILD)/goals_bad
	python3 $(REPO_DIR)/tests/cases/write_slvt_def.py 3414 $(CHECKS_BUILD)/goals_bad/slvt_over.def
	$(call must_fail,slvt,python3 $(REPO_DIR)/scripts/check_slvt_share.py $(CHECKS_BUILD)/goals_bad/slvt_over.def \
	  --max-count $(GOAL_SLVT_CELLS),^FAIL SLVT count 3414 )
	$(call must_fail,hold,python3 $(REPO_DIR)/scripts/check_release_goals.py hold-buffers $(ECO1_FINAL_DEF) \
	  --max $(GOAL_HOLD_BUFFERS),^FAIL hold buffers: 3750 )
	$(call must_fail,ir,python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(REPO_DIR)/tests/cases/ir_rail_over.json \
	  $(GOAL_RAIL_DROPS),^FAIL drop on VDD)
	$(call must_fail,flat,python3 $(REPO_DIR)/scripts/check_release_goals.py flat-floors \
	  $(REPO_DIR)/tests/cases/flat_floors_low $(GOAL_FLAT_FLOORS),^FAIL flat ss_func boundary_setup)
	@echo "PASS goals' checks: each failed on its bad input"

# Release 1.1's ECO layout, whose top registers spread by 81.2 ps on core_clk, on which the
# register skew check must fail
.PHONY: check-register-skew-bad

check-register-skew-bad:
	+$(CHECK_MAKE) top-register-skew SKEW_RESULTS=$(ECO1_RESULTS) SKEW_WORK=$(CHECKS_BUILD)/skew_bad \
	  > $(CHECKS_BUILD)/skew_bad.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL)' $(CHECKS_BUILD)/skew_bad.log; \
	test $$status -ne 0 && grep -q '^FAIL core_clk spread' $(CHECKS_BUILD)/skew_bad.log

# Release 1.4.1, which make signoff-1.4 runs
# The slice of release 1.0, the top of release 1.0 (the slices' places are checked against it), the
# 1.3 top built by its own rules as the frozen start, and ECO 2 on it. Release 1.3's own checks run
# on the ECO 2 layout, each with its results in place of the 1.3 top's, and the drop on each rail
# from the ECO 2 top's own sign-off report. The spare-cell list of ECO 2, the masks that it changes
# and the 1.3 hand-off rebuilt against its committed manifest are added.
SIGNOFF_FLOW_1_4 := slice signoff-run-slice top eco1-source top13 eco2 signoff-run-eco2
SIGNOFF_CHECKS_1_4 := check-four-state-eco2 check-scan-eco2-routed check-slvt-eco2-routed \
  check-slvt-design-eco2-routed check-channels-eco2-routed check-utilization-routed check-floorplan-routed \
  check-slice-places-eco2 check-no-256x128-eco2 clock-report-eco2-routed check-flat-timing-eco2 \
  check-register-skew-eco2 check-spares-eco2 check-slvt-count-eco2 check-hold-buffers-eco2 \
  check-flat-floors-eco2 check-ir-rails-eco2 check-masks-eco2 check-handoff-1.3

ECO2_FINAL_DEF ?= $(ECO2_RESULTS)/6_final.def
ECO2_FINAL_NETLIST ?= $(ECO2_RESULTS)/6_final.v
ECO2_FINAL_SPEF ?= $(ECO2_RESULTS)/6_final.spef
ECO2_CHECKS_BUILD = $(CHECKS_BUILD)/eco2
ECO2_AS_TOP = TOP_FINAL_DEF=$(ECO2_FINAL_DEF) TOP_FINAL_NETLIST=$(ECO2_FINAL_NETLIST) \
  TOP_FINAL_SPEF=$(ECO2_FINAL_SPEF) CHECKS_BUILD=$(ECO2_CHECKS_BUILD)

LAYOUT_PRODUCTS += $(ECO2_SOURCE)/patched $(ECO2_SYNTH)/atu_top.v \
  $(addprefix $(ECO2_RESULTS)/,6_eco_start.odb 6_1_fill.odb 6_final.odb 6_final.gds)

# Revision 3's RTL for the four-state run: ECO 1's patch and then ECO 2's, in one file
ECO2_RTL_PATCHES := $(ECO2_BUILD)/rtl_eco1_eco2.patch

.PHONY: signoff-1.4 signoff-checks-1.4 signoff-1.3 signoff-checks-1.3 signoff-run-eco2 $(SIGNOFF_CHECKS_1_4)

signoff-1.3:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_1_3) $(SIGNOFF_CHECKS_1_3))

signoff-checks-1.3:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_1_3))

signoff-run-eco2:
	$(SIGNOFF) run signoff/atu_top_eco2.toml --out $(SIGNOFF_OUT)/eco2-full -j 8 $(SIGNOFF_FLAGS)

check-four-state-eco2:
	mkdir -p $(ECO2_BUILD)
	cat $(ECO1_RTL_PATCH) $(ECO2_RTL_PATCH) > $(ECO2_RTL_PATCHES)
	+$(CHECK_MAKE) sim-four-state CHECKS_BUILD=$(ECO2_CHECKS_BUILD) FOUR_STATE_PATCH=$(ECO2_RTL_PATCHES)

check-scan-eco2-routed:
	+$(CHECK_MAKE) check-scan-top-routed $(ECO2_AS_TOP)

check-slvt-eco2-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(ECO2_FINAL_DEF)

check-slvt-design-eco2-routed:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(ECO2_FINAL_DEF) --block atu_slice=$(SLICE_FINAL_DEF)

check-channels-eco2-routed:
	+$(CHECK_MAKE) check-channels-routed $(ECO2_AS_TOP)

check-slice-places-eco2:
	python3 $(REPO_DIR)/scripts/check_slice_places.py $(TOP_FINAL_DEF) $(ECO2_FINAL_DEF)

# The slice's netlists, GDS and views, and the ECO 2 top's
check-no-256x128-eco2:
	+$(CHECK_MAKE) eco2-views
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $(SLICE_SYNTH)/atu_slice.v $(SLICE_FINAL_NETLIST) \
	  $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/atu_slice.lef $(addprefix $(SLICE_VIEWS)/atu_slice_,slow.lib typ.lib fast.lib) \
	  $(ECO2_SYNTH)/atu_top.v $(ECO2_FINAL_NETLIST) \
	  $(ECO2_RESULTS)/6_final.gds $(ECO2_VIEWS)/atu_top.lef $(addprefix $(ECO2_VIEWS)/atu_top_,slow.lib typ.lib fast.lib)

clock-report-eco2-routed:
	+$(CHECK_MAKE) clock-report-routed $(ECO2_AS_TOP)

check-flat-timing-eco2:
	+$(CHECK_MAKE) check-flat-timing $(ECO2_AS_TOP)

check-register-skew-eco2:
	+$(CHECK_MAKE) top-register-skew SKEW_RESULTS=$(ECO2_RESULTS) SKEW_WORK=$(ECO2_CHECKS_BUILD)/skew

check-spares-eco2:
	+$(CHECK_MAKE) eco2-spares

check-slvt-count-eco2:
	python3 $(REPO_DIR)/scripts/check_slvt_share.py $(ECO2_FINAL_DEF) --max-count $(GOAL_SLVT_CELLS)

check-hold-buffers-eco2:
	python3 $(REPO_DIR)/scripts/check_release_goals.py hold-buffers $(ECO2_FINAL_DEF) --max $(GOAL_HOLD_BUFFERS)

# Reads the summaries of check-flat-timing-eco2, which runs before it.
check-flat-floors-eco2:
	python3 $(REPO_DIR)/scripts/check_release_goals.py flat-floors $(ECO2_CHECKS_BUILD)/flat_timing $(GOAL_FLAT_FLOORS)

# Reads the report of signoff-run-eco2.
check-ir-rails-eco2:
	python3 $(REPO_DIR)/scripts/check_release_goals.py ir-rails $(SIGNOFF_OUT)/eco2-full/report.json $(GOAL_RAIL_DROPS)

check-masks-eco2:
	+$(CHECK_MAKE) eco2-masks

# The 1.3 hand-off, rebuilt from the committed files, against its committed manifest. Only the top's
# GDS may differ, since the GDS merge writes its dates.
check-handoff-1.3:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-1.3
	python3 $(REPO_DIR)/scripts/compare_manifests.py $(REPO_DIR)/doc/releases/1.3/manifest.tsv \
	  $(HANDOFF_1_3)/MANIFEST.tsv --except atu_top/atu_top.gds

# The 1.2 manifest against the committed 1.3 one, on which the comparison must fail
.PHONY: check-handoff-bad

check-handoff-bad:
	python3 $(REPO_DIR)/scripts/compare_manifests.py $(REPO_DIR)/doc/releases/1.3/manifest.tsv \
	  $(REPO_DIR)/doc/releases/1.2/manifest.tsv --except atu_top/atu_top.gds > $(CHECKS_BUILD)/handoff_bad.log; \
	status=$$?; cat $(CHECKS_BUILD)/handoff_bad.log; \
	test $$status -eq 1 && grep -q '^FAIL hand-off' $(CHECKS_BUILD)/handoff_bad.log
