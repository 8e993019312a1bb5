# Own checks of the compact derivative's layouts, on the files that the including make file names
# Included after signoff.mk, whose CHECK_MAKE and check rules it reuses.

.PHONY: check-utilization-slice-compact check-utilization-routed-compact check-utilization-compact-bad \
  check-port-pins-compact check-port-pins-bad check-scan-en-compact check-scan-en-bad

# Slice utilization (percent)
# The outline holds 65% at the floorplan, after the scan swap. Repair buffers and the clock tree
# then add about 3.5 to 3.9 points on this core, so the routed slice may reach 70% but keeps the
# floorplan's floor.
COMPACT_UTILIZATION_FLOORPLAN := UTILIZATION_TARGET=65 UTILIZATION_LOWEST=64.5 UTILIZATION_HIGHEST=66
COMPACT_UTILIZATION_ROUTED := UTILIZATION_TARGET=65 UTILIZATION_LOWEST=64.5 UTILIZATION_HIGHEST=70

check-utilization-slice-compact: $(COMPACT_SLICE_FLOORPLAN_DEF)
	+$(CHECK_MAKE) check-utilization UTILIZATION_DEF=$(COMPACT_SLICE_FLOORPLAN_DEF) \
	  SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM) CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)/utilization_floorplan \
	  $(COMPACT_UTILIZATION_FLOORPLAN)

check-utilization-routed-compact:
	+$(CHECK_MAKE) check-utilization UTILIZATION_DEF=$(COMPACT_SLICE_FINAL_DEF) \
	  SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM) CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)/utilization_routed \
	  $(COMPACT_UTILIZATION_ROUTED)

# The floorplan DEF with one more row 20% of the die's height above the others, so that the core
# grows by about a fifth, on which the floorplan window must fail
COMPACT_UTILIZATION_BAD = $(COMPACT_CHECKS_BUILD)/utilization_bad

check-utilization-compact-bad: $(COMPACT_SLICE_FLOORPLAN_DEF)
	mkdir -p $(COMPACT_UTILIZATION_BAD)
	awk '/^DIEAREA / { height = $$8; $$8 = int(height * 1.25) } \
	  /^ROW / && !added { print; $$2 = $$2 "_added"; $$5 = int(height * 1.2); added = 1 } { print }' \
	  $(COMPACT_SLICE_FLOORPLAN_DEF) > $(COMPACT_UTILIZATION_BAD)/enlarged.def
	+$(CHECK_MAKE) check-utilization UTILIZATION_DEF=$(COMPACT_UTILIZATION_BAD)/enlarged.def \
	  SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM) CHECKS_BUILD=$(COMPACT_UTILIZATION_BAD) \
	  $(COMPACT_UTILIZATION_FLOORPLAN) > $(COMPACT_UTILIZATION_BAD)/check.log 2>&1; \
	status=$$?; grep -E '^(PASS|FAIL)' $(COMPACT_UTILIZATION_BAD)/check.log; \
	test $$status -ne 0 && grep -q '^FAIL utilization: atu_slice [0-9.]*% (target 65%, 64.5% to 66%)' \
	  $(COMPACT_UTILIZATION_BAD)/check.log

# Fabric and walk pins on the west and east edges, within the spine's height
check-port-pins-compact:
	python3 $(REPO_DIR)/scripts/check_port_pins.py $(COMPACT_TOP_FINAL_DEF) --slice-lef $(COMPACT_SLICE_LEF)

# The top with walk_rsp_data[52] moved down to an eighth of the die's height, beside a south slice
COMPACT_PORT_PINS_BAD = $(COMPACT_CHECKS_BUILD)/port_pins_bad

check-port-pins-bad:
	mkdir -p $(COMPACT_PORT_PINS_BAD)
	awk '/^DIEAREA / { height = $$8 } /^ *- walk_rsp_data\[52\] / { moving = 1 } \
	  moving && $$2 ~ /^(PLACED|FIXED)$$/ { $$5 = int(height / 8) } moving && /;/ { moving = 0 } { print }' \
	  $(COMPACT_TOP_FINAL_DEF) > $(COMPACT_PORT_PINS_BAD)/moved.def
	python3 $(REPO_DIR)/scripts/check_port_pins.py $(COMPACT_PORT_PINS_BAD)/moved.def --slice-lef $(COMPACT_SLICE_LEF) \
	  > $(COMPACT_PORT_PINS_BAD)/check.log; \
	status=$$?; cat $(COMPACT_PORT_PINS_BAD)/check.log; \
	test $$status -eq 1 && grep -q '^FAIL port pins: 1 of 129 walk pins outside the spine, worst walk_rsp_data\[52\] ' \
	  $(COMPACT_PORT_PINS_BAD)/check.log
