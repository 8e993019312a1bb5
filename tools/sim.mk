# Poppy runs and laypnr views for the project's own checks
# Reads the paths of tools.mk, which is included first.

POPPY ?= poppy
SIM_THREADS ?= 4
CHECKS_BUILD ?= $(REPO_DIR)/build/checks

.PHONY: sim-four-state sim-scan-shift

# Four-state simulation of both levels through their resets
# A file named in FOUR_STATE_SWAP takes the place of the RTL file of the same
# name, and a patch named in FOUR_STATE_PATCH is applied to a copy of rtl/, so
# a changed design can be run without touching rtl/.
FOUR_STATE_WORK := $(CHECKS_BUILD)/four_state
FOUR_STATE_SWAP ?=
FOUR_STATE_PATCH ?=
FOUR_STATE_RTL_DIR = $(if $(FOUR_STATE_PATCH),$(FOUR_STATE_WORK)/rtl,$(REPO_DIR)/rtl)
four_state_rtl = $(foreach file,$(sort $(wildcard $(addprefix $(REPO_DIR)/rtl/,$(addsuffix /*.sv,$(1))))), \
  $(if $(filter $(notdir $(FOUR_STATE_SWAP)),$(notdir $(file))),$(abspath $(FOUR_STATE_SWAP)), \
  $(patsubst $(REPO_DIR)/rtl/%,$(FOUR_STATE_RTL_DIR)/%,$(file))))
FOUR_STATE_MACROS := $(REPO_DIR)/model/macros/fakeram_256x64.sv $(REPO_DIR)/model/macros/fakeram7_128x64.sv
FOUR_STATE_GATE := $(REPO_DIR)/tb/ICGx1_ASAP7_75t_L.sv
FOUR_STATE_OPEN_GATE := $(REPO_DIR)/tests/four_state_open_gate.sv
FOUR_STATE_CHECKER := $(REPO_DIR)/tests/four_state_registers.sv

FOUR_STATE_LEVELS := atu_top atu_slice
FOUR_STATE_atu_top_RTL := common slice top
FOUR_STATE_atu_top_BENCH := four_state_tb
FOUR_STATE_atu_top_RUNS := unknown random_a random_b late_apb shift_unknown shift_random gated_unknown
FOUR_STATE_atu_slice_RTL := common slice
FOUR_STATE_atu_slice_BENCH := four_state_slice_tb
FOUR_STATE_atu_slice_RUNS := unknown random_a shift_unknown shift_random gated_unknown

FOUR_STATE_unknown :=
FOUR_STATE_random_a = --two-state=random:11 --two-state-module $(level)
FOUR_STATE_random_b = --two-state=random:12 --two-state-module $(level)
FOUR_STATE_late_apb = --two-state=random:13 --two-state-module $(level) +apb_offset=8.7
FOUR_STATE_shift_unknown := +scan_cycles=40
FOUR_STATE_shift_random = --two-state=random:14 --two-state-module $(level) +scan_cycles=40
FOUR_STATE_gated_unknown := +gated_unknown

# Runs from an unknown start also check the registers against the level's
# reference run, which holds every input but the clocks and resets unknown and
# never closes a clock gate. Two-state runs can show no unknown register.
FOUR_STATE_REGISTER_RUNS := unknown shift_unknown gated_unknown

# Register list of a level, from its elaborated design
# Each register is listed with its clock domain, whether its clock comes
# through a clock gate, and whether its name ends in a control word. Registers
# behind a gate are named once more for the run that makes them unknown.
FOUR_STATE_CONTROL_WORDS := state|phase|valid|occupied|count|credits?|busy|done|head|tail|pointer|ptr
four_state_list = NR == FNR { \
    if ($$1 == "port" && $$4 == "in") port[$$7] = $$2; \
    if ($$1 == "inst") { \
      source = ""; \
      for (i = 4; i <= NF; i++) { if ($$i == "CLK") source = $$(i + 3); if ($$i == "GCLK") gate[$$(i + 4)] = source } \
    } \
    next \
  } \
  $$1 == "reg" { \
    clock = $$7; \
    behind = clock in gate; \
    while (clock in gate) clock = gate[clock]; \
    if (port[clock] != "core_clk" && port[clock] != "apb_clk") { print "no clock port for " $$2 > "/dev/stderr"; bad = 1 } \
    leaf = $$2; \
    sub(/.*\./, "", leaf); \
    named = leaf ~ /(^|_)($(FOUR_STATE_CONTROL_WORDS))$$/; \
    line[lines++] = sprintf("`FOUR_STATE_REGISTER(%d, \"%s\", %s, %d, %d, %d)", count, $$2, $$2, port[clock] == "apb_clk", behind, named); \
    if (behind) line[lines++] = sprintf("`FOUR_STATE_GATED(%s)", $$2); \
    count++; \
    gated += behind; \
    names += named \
  } \
  END { \
    print "`ifndef FOUR_STATE_REGISTER_COUNT"; \
    print "`define FOUR_STATE_REGISTER_COUNT " count; \
    print "`endif"; \
    for (i = 0; i < lines; i++) print line[i]; \
    printf "%d registers, %d behind clock gates, %d named as control\n", count, gated, names > summary; \
    exit bad || count == 0 \
  }

# Elaboration, sources and reference run of one level
define four_state_level
mkdir -p $(FOUR_STATE_WORK)/$(1)
$(GATESYN) elab --top $(1) --threads $(SIM_THREADS) \
  --blackbox ICGx1_ASAP7_75t_L --blackbox fakeram_256x64 --blackbox fakeram7_128x64 \
  -o $(FOUR_STATE_WORK)/$(1)/elaborated.v --dump-wir $(FOUR_STATE_WORK)/$(1)/elaborated.wir \
  $(call four_state_rtl,$(FOUR_STATE_$(1)_RTL)) $(FOUR_STATE_MACROS) $(FOUR_STATE_GATE) \
  > $(FOUR_STATE_WORK)/$(1)/elaborate.log 2>&1 \
  || { tail -5 $(FOUR_STATE_WORK)/$(1)/elaborate.log; echo "FAIL four-state: $(1) did not elaborate"; exit 1; }
@awk -v summary=$(FOUR_STATE_WORK)/$(1)/registers.txt '$(four_state_list)' \
  $(FOUR_STATE_WORK)/$(1)/elaborated.wir $(FOUR_STATE_WORK)/$(1)/elaborated.wir \
  > $(FOUR_STATE_WORK)/$(1)/four_state_register_list.svh \
  || { echo "FAIL four-state: no register list of $(1)"; exit 1; }
printf '%s\n' $(call four_state_rtl,$(FOUR_STATE_$(1)_RTL)) $(FOUR_STATE_MACROS) $(FOUR_STATE_CHECKER) \
  $(REPO_DIR)/tests/$(FOUR_STATE_$(1)_BENCH).sv > $(FOUR_STATE_WORK)/$(1)/design.f
{ cat $(FOUR_STATE_WORK)/$(1)/design.f; echo $(FOUR_STATE_GATE); } > $(FOUR_STATE_WORK)/$(1)/gated.f
{ cat $(FOUR_STATE_WORK)/$(1)/design.f; echo $(FOUR_STATE_OPEN_GATE); } > $(FOUR_STATE_WORK)/$(1)/open.f
$(call four_state_sim,open,reference) +register_reference=$(FOUR_STATE_WORK)/$(1)/reference.txt \
  > $(FOUR_STATE_WORK)/$(1)/reference.log 2>&1; \
  grep -q '^REFERENCE four-state' $(FOUR_STATE_WORK)/$(1)/reference.log \
  || { grep -m 6 -E 'ERROR|FATAL|error' $(FOUR_STATE_WORK)/$(1)/reference.log; echo "FAIL four-state: no reference run of $(1)"; exit 1; }
@echo "$(1): $$(cat $(FOUR_STATE_WORK)/$(1)/registers.txt), $$(sed -n 's/^REFERENCE four-state: //p' $(FOUR_STATE_WORK)/$(1)/reference.log)"

endef

four_state_sim = $(POPPY) sim -f $(FOUR_STATE_WORK)/$(level)/$(1).f +incdir+$(FOUR_STATE_WORK)/$(level) \
  --top $(FOUR_STATE_$(level)_BENCH) --seed 1 --threads $(SIM_THREADS) $(FOUR_STATE_$(2))

# One run of one level
four_state_run = \
  $(call four_state_sim,gated,$(run)) \
    $(if $(filter $(run),$(FOUR_STATE_REGISTER_RUNS)),+register_expected=$(FOUR_STATE_WORK)/$(level)/reference.txt) \
    > $(log).log 2>&1; \
  if [ $$? -eq 0 ] && grep -q '^PASS four-state' $(log).log; then \
    echo "  $(level) $(run): $$(grep -m 1 '^PASS' $(log).log)"; \
  else \
    failed=$$((failed + 1)); \
    echo "  $(level) $(run): failed ($(log).log)"; \
    grep -E 'ERROR|FATAL|error' $(log).log | head -n 12 | sed 's/^/    /'; \
    unknown=$$(grep -c 'unknown after reset' $(log).log); \
    [ $$unknown -eq 0 ] || echo "    $$unknown registers unknown after reset"; \
  fi;

FOUR_STATE_RUN_COUNT = $(words $(foreach level,$(FOUR_STATE_LEVELS),$(FOUR_STATE_$(level)_RUNS)))

sim-four-state:
	rm -rf $(FOUR_STATE_WORK)
	mkdir -p $(FOUR_STATE_WORK)
	$(if $(FOUR_STATE_PATCH),cp -r $(REPO_DIR)/rtl $(FOUR_STATE_WORK)/rtl)
	$(if $(FOUR_STATE_PATCH),patch -p1 -d $(FOUR_STATE_WORK) < $(abspath $(FOUR_STATE_PATCH)))
	$(foreach level,$(FOUR_STATE_LEVELS),$(call four_state_level,$(level)))
	@failed=0; \
	$(foreach level,$(FOUR_STATE_LEVELS),$(foreach run,$(FOUR_STATE_$(level)_RUNS), \
	  $(foreach log,$(FOUR_STATE_WORK)/$(level)/$(run),$(four_state_run)))) \
	if [ $$failed -eq 0 ]; then echo "PASS four-state: $(FOUR_STATE_RUN_COUNT) runs of $(words $(FOUR_STATE_LEVELS)) levels"; \
	else echo "FAIL four-state: $$failed of $(FOUR_STATE_RUN_COUNT) runs"; exit 1; fi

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

# Tests of a top's bench, one run each, from the file list of design $(2) in folder $(1)
# A run passes on its BENCH PASS line and fails on its BENCH FAIL line, unless the bench does not
# know the test. A test of a fault must give verdict $(3), a control passed. The tests of faults
# are $(4) and the controls $(5), 3.2's lists where left empty. The shell is left with the count
# of other verdicts in `wrong`, and the recipe fails on any.
# With $(6) as "FROM TO" the files under FROM are read from TO, a copy with a planted fault.
bench_files = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print("\n".join(design["bench"]["files"] + design["files"]))' $(REPO_DIR)/designs/$(1).json)
moved_files = $(if $(strip $(2)),$(patsubst $(word 1,$(2))%,$(word 2,$(2))%,$(1)),$(1))

define teardown_tests
rm -rf $(1)
mkdir -p $(1)
printf '%s\n' $(call moved_files,$(call bench_files,$(2)),$(6)) > $(1)/files.f
@cd $(REPO_DIR) && wrong=0; \
for test in $(or $(strip $(4)),$(TEARDOWN_FAULT_TESTS)) $(or $(strip $(5)),$(TEARDOWN_CONTROL_TESTS)); do \
  timeout 1200 $(POPPY) sim -f $(1)/files.f --top atu_top_tb --timescale 1ns/1ps +test=$$test > $(1)/$$test.log 2>&1; \
  status=$$?; \
  if [ $$status -eq 0 ] && grep -q '^BENCH PASS$$' $(1)/$$test.log; then verdict=passed; \
  elif grep -q 'unknown test' $(1)/$$test.log; then verdict=stopped; \
  elif grep -q '^BENCH FAIL' $(1)/$$test.log; then verdict=failed; \
  else verdict=stopped; fi; \
  case " $(or $(strip $(5)),$(TEARDOWN_CONTROL_TESTS)) " in *" $$test "*) expected=passed ;; *) expected=$(3) ;; esac; \
  echo "$$test $$verdict on $(2)$(if $(6), with the fault), $$expected expected: $$(grep -m1 '^BENCH' $(1)/$$test.log)"; \
  [ $$verdict = $$expected ] || wrong=$$((wrong + 1)); \
done; \
if [ $$wrong -eq 0 ]; then echo "PASS teardown tests on $(2)$(if $(6), with the fault): every test gave its expected verdict"; \
else echo "FAIL teardown tests on $(2)$(if $(6), with the fault): $$wrong tests gave another verdict"; exit 1; fi
endef
