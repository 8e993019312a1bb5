# Marseillaise-ATU: RTL to placed layout of both levels, sign-off and checks

SHELL := /bin/bash
.DEFAULT_GOAL := place

# Tool rules (synthesis, layout, equivalence) live in tools/
include tools/tools.mk
include tools/equivalence.mk
include tools/top.mk
include tools/versions.mk
include scripts/checks.mk
include scripts/signoff.mk

SIGNOFF ?= signoff
SIGNOFF_OUT := build/signoff-runs

.PHONY: place slice top bench early ci model signoff clean

# Layout of both levels through placement
slice: slice-place slice-report slice-check-floorplan slice-picture slice-abstract
top: slice-abstract top-place top-report top-picture
place: slice top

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
	rm -rf build/slice build/top build/signoff build/signoff-runs

# Continuous integration: bench, slice placement with its checks, equivalence, early sign-off
CI_STEPS := ci-bench ci-slice ci-equivalence ci-early ci-checks

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI step $$step passed"; \
	  else failed=$$((failed + 1)); echo "CI step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-bench:
	$(SIGNOFF) run signoff/atu_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/top-bench
	$(SIGNOFF) run signoff/atu_slice.toml --only lock,design,bench --out $(SIGNOFF_OUT)/slice-bench

ci-slice: slice-place slice-check-floorplan

ci-equivalence: slice-equivalence

ci-early: slice-check-floorplan top-synth
	$(SIGNOFF) run signoff/atu_slice.toml --early build/slice/atu_slice_placed.def --out $(SIGNOFF_OUT)/slice-early
	$(SIGNOFF) run signoff/atu_top.toml --early build/top/synth/atu_top.v --out $(SIGNOFF_OUT)/top-early

ci-checks: check-four-state check-slvt check-utilization
