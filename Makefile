# Marseillaise-ATU: RTL to GDS of both levels, hand-off views, sign-off and checks

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Tool rules (synthesis, layout, equivalence) live in tools/
include tools/tools.mk
include tools/equivalence.mk
include tools/top.mk
include tools/eco.mk
include tools/top12.mk
include tools/top13.mk
include tools/eco2.mk
include tools/g900.mk
include tools/compact.mk
include tools/r31.mk
include tools/r32.mk
include tools/r33.mk
include tools/r34.mk
include tools/register_skew.mk
include tools/versions.mk
include scripts/checks.mk
include tools/timing.mk
include tools/analysis.mk
include scripts/signoff.mk
include scripts/signoff_g900.mk
include scripts/signoff_compact.mk
include scripts/checks_31.mk
include scripts/signoff_31.mk
include scripts/signoff_32.mk
include scripts/signoff_33.mk
include scripts/signoff_34.mk
include scripts/handoff_g900.mk
include scripts/handoff_compact.mk
include scripts/handoff_31.mk
include scripts/handoff_32.mk
include scripts/handoff_33.mk
include scripts/handoff_34.mk
include scripts/handoff_sdc.mk
include scripts/cells_g900.mk
include scripts/cells_compact.mk
include scripts/flat_alone.mk
include tools/flat_alone.mk
include tools/clock_skew.mk
include tools/correlation.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff-runs

.PHONY: all place handoff bench early ci model signoff clean

# Both levels to GDS (the slice first, since the top reads its views), the
# ECO on the top's layout, the 1.2 and 1.3 tops, ECO 2 on the 1.3 top, the
# 900 MHz grade's two levels, the compact derivative's two levels in releases
# 3.0 to 3.4, then the hand-off views of the eleven releases
all: handoff handoff-3.3 handoff-3.2 handoff-3.1 handoff-3.0 handoff-2.0 handoff-1.4 handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0
place: slice-place top-place

# Hand-off views
# make handoff gives release 3.4 in build/handoff-3.4 (scripts/handoff_34.mk),
# make handoff-3.3 release 3.3 in build/handoff-3.3 (scripts/handoff_33.mk),
# make handoff-3.2 release 3.2 in build/handoff-3.2 (scripts/handoff_32.mk),
# make handoff-3.1 release 3.1 in build/handoff-3.1 (scripts/handoff_31.mk),
# make handoff-3.0 release 3.0, the compact derivative, in build/handoff-3.0
# (scripts/handoff_compact.mk), and make handoff-2.0 release 2.0, the 900 MHz
# grade, in build/handoff-2.0 (scripts/handoff_g900.mk). make handoff-1.4 gives release 1.4.1, whose top is ECO 2's layout on the 1.3 top,
# with the list of its spare cells and the masks that ECO 2 changes (the views
# of release 1.4, with the notes of 1.4.1); make
# handoff-1.3 gives release 1.3, whose top is laid out again by the flow
# variant of flow/top13, with the list of its spare cells; make handoff-1.2
# gives release 1.2 (flow/top12, with its spare cells), make handoff-1.1
# release 1.1, whose top is the ECO's layout, and make handoff-1.0 the views
# of release 1.0. The slice is the same in releases 1.0 to 1.4.1. Each release ships the
# notes that went out with it, kept under doc/releases, and a manifest of
# every file with its size and SHA-256.
HANDOFF := build/handoff
HANDOFF_1_3 := build/handoff-1.3
HANDOFF_1_2 := build/handoff-1.2
HANDOFF_1_1 := build/handoff-1.1
HANDOFF_1_0 := build/handoff-1.0

define copy_handoff
rm -rf $(1)
mkdir -p $(1)/atu_slice $(1)/atu_top
cp $(SLICE_VIEWS)/atu_slice.gds $(SLICE_VIEWS)/atu_slice.lef $(SLICE_VIEWS)/atu_slice_slow.lib \
  $(SLICE_VIEWS)/atu_slice_typ.lib $(SLICE_VIEWS)/atu_slice_fast.lib $(SLICE_VIEWS)/atu_slice.v \
  $(SLICE_VIEWS)/atu_slice.spef $(SLICE_VIEWS)/atu_slice.sdc $(1)/atu_slice/
cp $(2)/atu_top.lef $(2)/atu_top_slow.lib $(2)/atu_top_typ.lib $(2)/atu_top_fast.lib $(1)/atu_top/
cp $(3)/6_final.gds $(1)/atu_top/atu_top.gds
cp $(3)/6_final.v $(1)/atu_top/atu_top.v
cp $(3)/6_final.spef $(1)/atu_top/atu_top.spef
cp constraints/atu_top.sdc constraints/atu_top_shift.sdc $(1)/atu_top/
cp doc/releases/$(4)/macro_placement.rst doc/releases/$(4)/integration.rst $(1)/
$(if $(5),cp $(5) $(1)/atu_top/)
python3 scripts/handoff_manifest.py $(1) $(4) $(1)/MANIFEST.tsv
endef

.PHONY: handoff-1.4 handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0 handoff-manifests handoff-manifests-1.4 handoff-manifests-1.3

handoff: handoff-3.4

handoff-1.4: slice eco2 eco2-views eco2-spares eco2-masks
	$(call copy_handoff,$(HANDOFF),$(ECO2_VIEWS),$(ECO2_RESULTS),1.4.1,$(ECO2_REPORTS)/spare_cells.txt $(ECO2_REPORTS)/masks.txt)

handoff-1.3: slice top13 top13-views top13-spares
	$(call copy_handoff,$(HANDOFF_1_3),$(TOP13_VIEWS),$(TOP13_RESULTS),1.3,$(TOP13_REPORTS)/spare_cells.txt)

handoff-1.2: slice top12 top12-views top12-spares
	$(call copy_handoff,$(HANDOFF_1_2),$(TOP12_VIEWS),$(TOP12_RESULTS),1.2,$(TOP12_REPORTS)/spare_cells.txt)

handoff-1.1: slice eco1 eco1-views
	$(call copy_handoff,$(HANDOFF_1_1),$(ECO1_VIEWS),$(ECO1_RESULTS),1.1)

handoff-1.0: slice top top-views
	$(call copy_handoff,$(HANDOFF_1_0),$(TOP_VIEWS),$(TOP_RESULTS),1.0)

# The committed manifests are copies of those of a clean build, each in its release's folder. Those of
# 1.4 and earlier stay as they were released: check-handoff-1.3 compares a rebuilt 1.3 with its own.
handoff-manifests: handoff-manifests-3.4

handoff-manifests-1.4: handoff-1.4
	cp $(HANDOFF)/MANIFEST.tsv doc/releases/1.4.1/manifest.tsv

# Release 1.4.1 ships the views of 1.4: its hand-off against 1.4's committed manifest, where only the
# notes may differ, and the top's GDS, whose merge writes its dates
.PHONY: handoff-against-1.4
handoff-against-1.4: handoff-1.4
	python3 scripts/compare_manifests.py doc/releases/1.4/manifest.tsv $(HANDOFF)/MANIFEST.tsv \
	  --except integration.rst --except atu_top/atu_top.gds

handoff-manifests-1.3: handoff-1.3 handoff-1.2 handoff-1.1 handoff-1.0
	cp $(HANDOFF_1_3)/MANIFEST.tsv doc/releases/1.3/manifest.tsv
	cp $(HANDOFF_1_2)/MANIFEST.tsv doc/releases/1.2/manifest.tsv
	cp $(HANDOFF_1_1)/MANIFEST.tsv doc/releases/1.1/manifest.tsv
	cp $(HANDOFF_1_0)/MANIFEST.tsv doc/releases/1.0/manifest.tsv

# Testbench, through the sign-off command's own bench check
bench:
	$(SIGNOFF) run signoff/atu_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench
	$(SIGNOFF) run signoff/atu_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/slice-bench

# Constraints and taps of each level before routing
early: slice-check-floorplan top-place
	$(SIGNOFF) run signoff/atu_slice.toml --early build/slice/atu_slice_placed.def --out $(SIGNOFF_OUT)/slice-early
	$(SIGNOFF) run signoff/atu_top.toml --early build/top/atu_top_placed.def --out $(SIGNOFF_OUT)/top-early

# Protocol models (outside CI)
-include murphi/model.mk

clean:
	rm -rf build/slice build/top build/eco1 build/eco2 build/signoff build/signoff-runs

# Continuous integration: bench, slice placement with its checks, equivalence, early sign-off
# The steps run in three lanes side by side, since the benches' mutant runs
# take most of the time: the top's bench followed by ECO 1's, the slice's
# bench followed by those of releases 3.2 to 3.4, and the 3.2 and 3.3
# slices' flows with the quick checks, the equivalence checks and the early
# runs followed by ECO 2's bench and the teardown tests of 3.2 to 3.4.
# The benches' jobs fill the 15 cores of the build machine, and the
# flow's 8 threads overlap them only for its first minutes. Each step's log
# is printed once every lane has ended.
CI_LOGS := build/ci
CI_LANES := "ci-bench-top ci-bench-eco1" "ci-bench-slice ci-bench-r32 ci-bench-r33 ci-bench-r34" \
  "ci-slice ci-checks ci-equivalence ci-early ci-bench-eco2 ci-teardown-r32 ci-teardown-r33 ci-teardown-r34"
CI_BENCH_JOBS_TOP ?= 9
CI_BENCH_JOBS_SLICE ?= 6

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	for lane in $(CI_LANES); do \
	  ( for step in $$lane; do \
	      start=$$(date +%s); \
	      if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then status=passed; else status=FAILED; fi; \
	      echo "CI step $$step $$status in $$(( $$(date +%s) - start )) s" > $(CI_LOGS)/$$step.status; \
	    done ) & \
	done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; cat $(CI_LOGS)/$$step.log; \
	  line=$$(cat $(CI_LOGS)/$$step.status 2>/dev/null || echo "CI step $$step FAILED without a status"); \
	  echo "$$line"; \
	  case "$$line" in *" passed in "*) passed=$$((passed + 1)) ;; *) failed=$$((failed + 1)) ;; esac; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

CI_STEPS := ci-bench-top ci-bench-eco1 ci-bench-slice ci-checks ci-slice ci-equivalence ci-early ci-bench-eco2 ci-bench-r32 \
  ci-teardown-r32 ci-bench-r33 ci-teardown-r33 ci-bench-r34 ci-teardown-r34

ci-bench: ci-bench-top ci-bench-slice

ci-bench-top:
	$(SIGNOFF) run signoff/atu_top.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/top-bench -j $(CI_BENCH_JOBS_TOP)

# The ECO's patched testbench on its patched RTL
ci-bench-eco1: eco1-source
	$(SIGNOFF) run signoff/atu_top_eco1.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco1-bench

# ECO 2's patched testbench on revision 3
ci-bench-eco2: eco2-source
	$(SIGNOFF) run signoff/atu_top_eco2.toml --only lock,design,bench --out $(SIGNOFF_OUT)/eco2-bench

# Release 3.2's testbench on its patched RTL, and its teardown tests, which sign-off's bench has no
# room for (scripts/signoff_32.mk)
ci-bench-r32: r32-source
	$(SIGNOFF) run signoff/atu_top_32.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r32-bench -j 4

ci-teardown-r32: check-teardown-tests-3.2

# The same for release 3.3 (scripts/signoff_33.mk)
ci-bench-r33: r33-source
	$(SIGNOFF) run signoff/atu_top_33.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r33-bench -j 4

ci-teardown-r33: check-teardown-tests-3.3

# The same for release 3.4 (scripts/signoff_34.mk), with the new tests on 3.3's RTL
ci-bench-r34: r34-source
	$(SIGNOFF) run signoff/atu_top_34.toml --only lock,design,bench --out $(SIGNOFF_OUT)/r34-bench -j 4

ci-teardown-r34: check-teardown-tests-3.4 check-teardown-tests-3.3-bad check-sweep-share-bad

ci-bench-slice:
	$(SIGNOFF) run signoff/atu_slice.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/slice-bench -j $(CI_BENCH_JOBS_SLICE)

ci-slice: r32-slice-place r32-slice-check-floorplan r33-slice-place r33-slice-check-floorplan

ci-equivalence: slice-equivalence r32-slice-equivalence r33-slice-equivalence r34-slice-equivalence

ci-early: r32-slice-check-floorplan r33-slice-check-floorplan top-synth
	$(SIGNOFF) run signoff/atu_slice_32.toml --early build/slice_32/atu_slice_placed.def --out $(SIGNOFF_OUT)/slice-early
	$(SIGNOFF) run signoff/atu_slice_33.toml --early build/slice_33/atu_slice_placed.def --out $(SIGNOFF_OUT)/slice-early-33
	$(SIGNOFF) run signoff/atu_top.toml --early build/top/synth/atu_top.v --out $(SIGNOFF_OUT)/top-early

ci-checks: check-four-state check-slvt check-utilization
ci-checks: UTILIZATION_TARGET = $(SLICE_UTILIZATION_TARGET)
ci-checks: UTILIZATION_LOWEST = $(SLICE_UTILIZATION_LOWEST)
ci-checks: UTILIZATION_HIGHEST = $(SLICE_UTILIZATION_HIGHEST)
