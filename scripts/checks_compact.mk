# Own checks of the compact derivative's layouts, on the files that the including make file names
# Included after signoff.mk, whose CHECK_MAKE and check rules it reuses.

.PHONY: check-utilization-slice-compact check-utilization-routed-compact check-utilization-compact-bad \
  check-port-pins-compact check-port-pins-bad check-scan-en-compact check-scan-en-bad

# Every variable that a rule reads must be given, or the rule fails before it runs.
compact_given = $(foreach name,$(1),$(if $(strip $($(name))),,echo "FAIL $@: $(name) is not set"; exit 1;))

# Slice utilization (percent)
# The outline holds 65% at the floorplan, after the scan swap. Repair buffers and the clock tree
# then add about 3.5 to 3.9 points on this core, so the routed slice may reach 70% but keeps the
# floorplan's floor.
COMPACT_UTILIZATION_FLOORPLAN := UTILIZATION_TARGET=65 UTILIZATION_LOWEST=64.5 UTILIZATION_HIGHEST=66
COMPACT_UTILIZATION_ROUTED := UTILIZATION_TARGET=65 UTILIZATION_LOWEST=64.5 UTILIZATION_HIGHEST=70

check-utilization-slice-compact: $(COMPACT_SLICE_FLOORPLAN_DEF)
	@$(call compact_given,COMPACT_SLICE_FLOORPLAN_DEF COMPACT_SLICE_PLATFORM COMPACT_CHECKS_BUILD)
	+$(CHECK_MAKE) check-utilization UTILIZATION_DEF=$(COMPACT_SLICE_FLOORPLAN_DEF) \
	  SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM) CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)/utilization_floorplan \
	  $(COMPACT_UTILIZATION_FLOORPLAN)

check-utilization-routed-compact:
	@$(call compact_given,COMPACT_SLICE_FINAL_DEF COMPACT_SLICE_PLATFORM COMPACT_CHECKS_BUILD)
	+$(CHECK_MAKE) check-utilization UTILIZATION_DEF=$(COMPACT_SLICE_FINAL_DEF) \
	  SLICE_PLATFORM=$(COMPACT_SLICE_PLATFORM) CHECKS_BUILD=$(COMPACT_CHECKS_BUILD)/utilization_routed \
	  $(COMPACT_UTILIZATION_ROUTED)

# The floorplan DEF with one more row 20% of the die's height above the others, so that the core
# grows by about a fifth, on which the floorplan window must fail
COMPACT_UTILIZATION_BAD = $(COMPACT_CHECKS_BUILD)/utilization_bad

check-utilization-compact-bad: $(COMPACT_SLICE_FLOORPLAN_DEF)
	@$(call compact_given,COMPACT_SLICE_FLOORPLAN_DEF COMPACT_SLICE_PLATFORM COMPACT_CHECKS_BUILD)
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
	@$(call compact_given,COMPACT_TOP_FINAL_DEF COMPACT_SLICE_LEF)
	python3 $(REPO_DIR)/scripts/check_port_pins.py $(COMPACT_TOP_FINAL_DEF) --slice-lef $(COMPACT_SLICE_LEF)

# The top with walk_rsp_data[52] moved down to an eighth of the die's height, beside a south slice
COMPACT_PORT_PINS_BAD = $(COMPACT_CHECKS_BUILD)/port_pins_bad

check-port-pins-bad:
	@$(call compact_given,COMPACT_TOP_FINAL_DEF COMPACT_SLICE_LEF COMPACT_CHECKS_BUILD)
	mkdir -p $(COMPACT_PORT_PINS_BAD)
	awk '/^DIEAREA / { height = $$8 } /^ *- walk_rsp_data\[52\] / { moving = 1 } \
	  moving && $$2 ~ /^(PLACED|FIXED)$$/ { $$5 = int(height / 8) } moving && /;/ { moving = 0 } { print }' \
	  $(COMPACT_TOP_FINAL_DEF) > $(COMPACT_PORT_PINS_BAD)/moved.def
	python3 $(REPO_DIR)/scripts/check_port_pins.py $(COMPACT_PORT_PINS_BAD)/moved.def --slice-lef $(COMPACT_SLICE_LEF) \
	  > $(COMPACT_PORT_PINS_BAD)/check.log; \
	status=$$?; cat $(COMPACT_PORT_PINS_BAD)/check.log; \
	test $$status -eq 1 && grep -q '^FAIL port pins: 1 of 129 walk pins outside the spine, worst walk_rsp_data\[52\] ' \
	  $(COMPACT_PORT_PINS_BAD)/check.log

# Latest arrival of scan_en at every scan enable pin, flat at the slow corner
# No sign-off mode times scan_en, which the shift constraints hold high. The top's netlist and
# parasitics are read with the slice's under each of its eight instances, as in the flat timing.
COMPACT_SCAN_EN_WORK = $(COMPACT_CHECKS_BUILD)/scan_en
COMPACT_SCAN_EN_TIMEOUT ?= 1800
COMPACT_SCAN_EN_THREADS ?= 4
COMPACT_SCAN_EN_LEFS = $(addprefix $(COMPACT_SLICE_PLATFORM)/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef)
COMPACT_SCAN_EN_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(COMPACT_SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
COMPACT_SCAN_EN_MACRO_LIBERTY = $(addprefix $(COMPACT_SLICE_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeram7_128x64.lib)

# One session in folder $(1) with the shift constraints $(2); leaves passed=1 or 0 in the shell
define scan_en_arrival
mkdir -p $(1); \
SCAN_EN_REPORTS=$(1) SCAN_EN_LEFS="$(COMPACT_SCAN_EN_LEFS)" SCAN_EN_LIBERTY="$(COMPACT_SCAN_EN_LIBERTY)" \
  SCAN_EN_MACRO_LIBERTY="$(COMPACT_SCAN_EN_MACRO_LIBERTY)" SCAN_EN_TOP_NETLIST=$(COMPACT_TOP_FINAL_NETLIST) \
  SCAN_EN_TOP_SPEF=$(COMPACT_TOP_FINAL_SPEF) SCAN_EN_SLICE_NETLIST=$(COMPACT_SLICE_NETLIST) \
  SCAN_EN_SLICE_SPEF=$(COMPACT_SLICE_SPEF) SCAN_EN_SDC=$(2) \
  timeout --kill-after=30 $(COMPACT_SCAN_EN_TIMEOUT) openroad -threads $(COMPACT_SCAN_EN_THREADS) -no_init -exit \
  $(REPO_DIR)/scripts/scan_en_arrival.tcl > $(1)/scan_en.log 2>&1; \
status=$$?; passed=0; \
grep -E '^(netlists|linked design|clock|note|checked|worst|latest|PASS|FAIL)' $(1)/scan_en.log; \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
  echo "FAIL scan_en arrival: the timer ran past $(COMPACT_SCAN_EN_TIMEOUT) s"; \
elif [ $$status -eq 0 ] && grep -q '^PASS scan_en arrival: ' $(1)/scan_en.log; then \
  passed=1; \
elif ! grep -q '^FAIL scan_en arrival: ' $(1)/scan_en.log; then \
  echo "FAIL scan_en arrival: the timer stopped with status $$status, see $(1)/scan_en.log"; \
fi;
endef

COMPACT_SCAN_EN_INPUTS := COMPACT_TOP_FINAL_NETLIST COMPACT_TOP_FINAL_SPEF COMPACT_SLICE_NETLIST COMPACT_SLICE_SPEF \
  COMPACT_TOP_SHIFT_SDC COMPACT_SLICE_PLATFORM COMPACT_CHECKS_BUILD

check-scan-en-compact:
	@$(call compact_given,$(COMPACT_SCAN_EN_INPUTS))
	@$(call scan_en_arrival,$(COMPACT_SCAN_EN_WORK),$(COMPACT_TOP_SHIFT_SDC)) test $$passed -eq 1

# The shift constraints with scan_en 9.99 ns late on both clocks, on which the check must fail
COMPACT_SCAN_EN_BAD = $(COMPACT_SCAN_EN_WORK)/bad

check-scan-en-bad:
	@$(call compact_given,$(COMPACT_SCAN_EN_INPUTS))
	mkdir -p $(COMPACT_SCAN_EN_BAD)
	{ cat $(COMPACT_TOP_SHIFT_SDC); \
	  echo 'set_input_delay 9990 -clock core_clk [get_ports scan_en]'; \
	  echo 'set_input_delay 9990 -clock apb_clk -add_delay [get_ports scan_en]'; } > $(COMPACT_SCAN_EN_BAD)/shift_late.sdc
	@$(call scan_en_arrival,$(COMPACT_SCAN_EN_BAD),$(COMPACT_SCAN_EN_BAD)/shift_late.sdc) \
	  test $$passed -eq 0 && grep -q '^FAIL scan_en arrival: [0-9]* pins past their limit' $(COMPACT_SCAN_EN_BAD)/scan_en.log
