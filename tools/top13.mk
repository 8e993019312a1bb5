# Top of release 1.3 with laypnr under OpenROAD-flow-scripts: the rules of tools/top12.mk in a make
# of their own, with the flow variant rel13 and the settings of flow/top13, after a Poppy run of
# revision 2's bench that chooses the clock gates whose pads go behind them.
# Included after top12.mk and sim.mk, whose paths it uses.

TOP13_BUILD := $(REPO_DIR)/build/top13
TOP13_WORK := $(TOP13_BUILD)/flow
TOP13_RESULTS := $(TOP13_WORK)/results/asap7/atu_top/rel13
TOP13_REPORTS := $(TOP13_BUILD)/reports
TOP13_VIEWS := $(TOP13_BUILD)/views
TOP13_PICTURES := $(TOP13_BUILD)/pictures
TOP13_GATES := $(TOP13_BUILD)/gates_behind.txt
TOP13_DUTY := $(TOP13_BUILD)/gate_duty
TOP13_ARGS = TOP12_NAME=top13 TOP12_VARIANT=rel13 TOP12_CONFIG=$(REPO_DIR)/flow/top13/config.mk \
  TOP12_EXTRA_INPUTS=$(TOP13_GATES) TOP12_EXTRA_HOOKS=$(TOOLS_DIR)/top13_trim.tcl \
  TOP12_FLOW_ARGS=CLOCK_TRIM_PRE_TCL=$(TOOLS_DIR)/top13_trim.tcl
TOP13_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TOP13_ARGS)

# Enable duty of every clock gate on the bench's workload run, at revision 2
# The bench and revision 2's sources are those that the sign-off command reads for the ECO's top
# (designs/atu_top_eco1.json, with its patched testbench); the monitor is bound into every clock
# gate. The list is rewritten only when its content changes, so that an unchanged choice does not
# start the layout again.
# A gate open on fewer than a quarter of its edges gets its pads behind it. The request port's and the
# output ports' gates (open on 39% to 48%) keep theirs ahead: behind them, their registers spread
# 14 ps at the fast corner against 8 ps, and the input ports' hold took 307 more buffers (layout r19).
TOP13_DUTY_THRESHOLD ?= 0.25

.PHONY: top13-gate-duty

top13-gate-duty: $(TOP13_GATES)

$(TOP13_GATES): $(ECO1_SOURCE)/patched $(REPO_DIR)/designs/atu_top_eco1.json \
  $(REPO_DIR)/flow/top13/gate_duty_monitor.sv $(REPO_DIR)/scripts/gates_behind.py $(REPO_DIR)/tools/top13.mk
	rm -rf $(TOP13_DUTY)
	mkdir -p $(TOP13_DUTY)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); print("\n".join(design["files"] + design["bench"]["files"]))' \
	  $(REPO_DIR)/designs/atu_top_eco1.json | sed 's|^|$(REPO_DIR)/|' > $(TOP13_DUTY)/files.f
	echo $(REPO_DIR)/flow/top13/gate_duty_monitor.sv >> $(TOP13_DUTY)/files.f
	cd $(REPO_DIR) && $(POPPY) sim -f $(TOP13_DUTY)/files.f --top atu_top_tb --seed 1 --threads $(SIM_THREADS) \
	  +test=workload +period_ns=1.25 > $(TOP13_DUTY)/sim.log 2>&1 \
	  || { tail -20 $(TOP13_DUTY)/sim.log; echo "FAIL gate duty: the simulator stopped"; exit 1; }
	python3 $(REPO_DIR)/scripts/gates_behind.py $(TOP13_DUTY)/sim.log --threshold $(TOP13_DUTY_THRESHOLD) \
	  --list $(TOP13_DUTY)/gates_behind.txt --table $(TOP13_DUTY)/gate_duty.tsv
	cmp -s $(TOP13_DUTY)/gates_behind.txt $@ || cp $(TOP13_DUTY)/gates_behind.txt $@

# Layout, timing, views, pictures and spare list of the 1.3 top
.PHONY: top13 top13-floorplan top13-place top13-cts top13-grt top13-route top13-final top13-gds \
  top13-timing top13-views top13-routed-def top13-routed-picture top13-spares top13-spares-bad

top13 top13-floorplan top13-place top13-cts top13-grt top13-route top13-final top13-gds top13-timing \
top13-views top13-routed-def top13-routed-picture top13-spares top13-spares-bad: $(TOP13_GATES)
	+$(TOP13_MAKE) $(patsubst top13%,top12%,$@)
