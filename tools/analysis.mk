# Cells and power of the top by class, with laypnr
# Reads the paths of tools.mk and eco.mk, which are included first.

ANALYSIS_WORK ?= $(REPO_DIR)/build/analysis
ANALYSIS_TIMEOUT ?= 600
ANALYSIS_THREADS ?= 4
ANALYSIS_SCRIPT ?= $(REPO_DIR)/scripts/top_classes.tcl

# Release 1.1 top, the ECO's layout
# The ECO edits the routed database of release 1.0, so its cells keep the
# names of the 1.0 synthesis. The ECO's own synthesis numbers its cells
# afresh and would match none of them.
ANALYSIS_DB ?= $(ECO1_RESULTS)/6_final.odb
ANALYSIS_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
ANALYSIS_POWER ?= $(REPO_DIR)/build/signoff-runs/eco1-full/power/instances.tsv
ANALYSIS_OUT ?= $(ANALYSIS_WORK)/eco1

# Release 1.0 top, cells only, because no sign-off run has power of this layout
ANALYSIS_1_0_DB ?= $(TOP_RESULTS)/6_final.odb
ANALYSIS_1_0_NETLIST ?= $(TOP_RESULTS)/1_2_yosys.v
ANALYSIS_1_0_POWER ?= none
ANALYSIS_1_0_OUT ?= $(ANALYSIS_WORK)/base

.PHONY: analysis analysis-1.0 analysis-bad-netlist

# The inputs are not prerequisites, so that the tables never start a layout run.
define top_classes
mkdir -p $(4); \
CLASSES_DB=$(1) CLASSES_NETLIST=$(2) CLASSES_POWER=$(3) CLASSES_OUT=$(4) \
  timeout --kill-after=30 $(ANALYSIS_TIMEOUT) $(LAYPNR) -threads $(ANALYSIS_THREADS) -exit $(ANALYSIS_SCRIPT) \
  > $(4)/top_classes.log 2>&1; \
status=$$?; \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
  echo "FAIL top classes: ran past $(ANALYSIS_TIMEOUT) s"; exit 1; \
elif [ $$status -ne 0 ] || ! grep -q '^PASS top classes: ' $(4)/top_classes.log; then \
  grep -m 1 '^FAIL top classes: ' $(4)/top_classes.log || echo "FAIL top classes: status $$status, see $(4)/top_classes.log"; \
  exit 1; \
fi; \
cat $(4)/summary.txt; \
column -s, -t $(4)/cells.csv; \
if [ -f $(4)/power.csv ]; then column -s, -t $(4)/power.csv; fi
endef

analysis:
	@$(call top_classes,$(ANALYSIS_DB),$(ANALYSIS_NETLIST),$(ANALYSIS_POWER),$(ANALYSIS_OUT))

analysis-1.0:
	@$(call top_classes,$(ANALYSIS_1_0_DB),$(ANALYSIS_1_0_NETLIST),$(ANALYSIS_1_0_POWER),$(ANALYSIS_1_0_OUT))

# Bad input, on which the script must fail
# The ECO's layout against the ECO's own synthesis, whose cell names
# belong to other functions.
analysis-bad-netlist:
	@$(call top_classes,$(ANALYSIS_DB),$(ECO1_SYNTH)/atu_top.v,$(ANALYSIS_POWER),$(ANALYSIS_WORK)/bad-netlist)

# Clock pads by gate, with each gate's enable duty and the pads' power
# The layout of the 1.3 top by default, with its sign-off run's power; the duty table is the one
# that chose its gates (make top13-gate-duty).
GATE_PADS_DB ?= $(TOP13_RESULTS)/6_final.odb
GATE_PADS_POWER ?= $(REPO_DIR)/build/signoff-runs/top13-full/power/instances.tsv
GATE_PADS_DUTY ?= $(TOP13_DUTY)/gate_duty.tsv
GATE_PADS_OUT ?= $(ANALYSIS_WORK)/gate_pads

.PHONY: gate-pads

gate-pads:
	@mkdir -p $(GATE_PADS_OUT); \
	GATE_PADS_DB=$(GATE_PADS_DB) timeout --kill-after=30 $(ANALYSIS_TIMEOUT) $(LAYPNR) -threads $(ANALYSIS_THREADS) \
	  -exit $(REPO_DIR)/scripts/gate_pads.tcl > $(GATE_PADS_OUT)/gate_pads.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q '^PASS gate pads: ' $(GATE_PADS_OUT)/gate_pads.log; then \
	  grep -m 1 '^FAIL gate pads: ' $(GATE_PADS_OUT)/gate_pads.log || echo "FAIL gate pads: status $$status, see $(GATE_PADS_OUT)/gate_pads.log"; \
	  exit 1; \
	fi; \
	python3 $(REPO_DIR)/scripts/gate_pad_table.py $(GATE_PADS_OUT)/gate_pads.log $(GATE_PADS_DUTY) $(GATE_PADS_POWER) \
	  | tee $(GATE_PADS_OUT)/gate_pads.txt; \
	test $${PIPESTATUS[0]} -eq 0
