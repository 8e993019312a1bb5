# Equivalence of the placed slice with its RTL, by eqcheck
# Reads the paths and tools of tools.mk, which is included first.

EQCHECK ?= eqcheck
EQCHECK_THREADS ?= 4

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the real build folder and reads copies one folder below.
EQ_WORK := $(shell readlink -m $(REPO_DIR)/build)/eq/slice
EQ_INPUTS := $(EQ_WORK)/inputs

EQ_SLICE_DB ?= $(SLICE_RESULTS)/3_place.odb
EQ_SLICE_SOURCES ?= $(SLICE_SOURCES)
EQ_SLICE_SYNTH ?= $(SLICE_SYNTH)
EQ_SLICE_NETLIST ?= $(EQ_INPUTS)/atu_slice_placed_noscan.v
EQ_SLICE_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
  $(SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

.PHONY: slice-equivalence

# Check
# The reference is written anew on every run, so it always stands for the
# sources of that run.
slice-equivalence: $(EQ_SLICE_NETLIST) $(EQ_INPUTS)/liberty.txt $(TOOLS_DIR)/eqcheck/atu_slice.yaml
	rm -f $(EQ_WORK)/report.json $(EQ_WORK)/eqcheck.log $(EQ_WORK)/eqcheck.out $(EQ_INPUTS)/atu_slice_ref.v*
	cd $(EQ_WORK) && $(GATESYN) ref --top atu_slice $$(sed 's/^/--lib /' inputs/liberty.txt) \
	  --remove-port scan_out --threads $(EQCHECK_THREADS) \
	  --findings inputs/atu_slice_ref.findings -o inputs/atu_slice_ref.v $(EQ_SLICE_SOURCES) \
	  > ref.log 2>&1 || { tail -20 ref.log; exit 1; }
	sed -e "s|@NETLIST@|$(patsubst $(EQ_WORK)/%,%,$(EQ_SLICE_NETLIST))|" \
	  -e "s|@LIBERTY@|$$(sed "s/.*/'&'/" $(EQ_INPUTS)/liberty.txt | paste -sd, -)|" \
	  -e "s|@THREADS@|$(EQCHECK_THREADS)|" \
	  $(TOOLS_DIR)/eqcheck/atu_slice.yaml > $(EQ_WORK)/atu_slice.yaml
	cd $(EQ_WORK) && $(EQCHECK) --config atu_slice.yaml > eqcheck.out 2>&1 \
	  || { status=$$?; tail -5 eqcheck.out; echo "eqcheck exit $$status"; exit $$status; }
	grep -h Verdict $(EQ_WORK)/eqcheck.out

# Placed netlist
# The scan outputs come off the checked copy, as off the reference: the RTL
# ties them to 0 and the chains drive them after stitching. scan_in stays on
# both sides, so the proof also shows that it does nothing while scan_en is 0.
$(EQ_INPUTS)/atu_slice_placed_noscan.v: $(EQ_SLICE_DB) $(REPO_DIR)/flow/common/write_netlist.tcl
	mkdir -p $(EQ_INPUTS)
	NETLIST_SOURCE_DB=$(EQ_SLICE_DB) NETLIST_TARGET=$(EQ_WORK)/atu_slice_placed.v \
	  NETLIST_PORTLESS_TARGET=$@ NETLIST_REMOVE_PORTS='scan_out*' \
	  $(LAYPNR) -exit $(REPO_DIR)/flow/common/write_netlist.tcl > $(EQ_WORK)/netlist.log 2>&1 \
	  || { tail -20 $(EQ_WORK)/netlist.log; exit 1; }
	rm -rf $(EQ_INPUTS)/stages
	cp -r $(EQ_SLICE_SYNTH)/stages $(EQ_INPUTS)/stages

# Libraries
# The platform copy holds links, so the files are copied, and unpacked.
$(EQ_INPUTS)/liberty.txt: $(SLICE_BUILD)/platform.stamp $(TOOLS_DIR)/equivalence.mk
	rm -rf $(EQ_INPUTS)/lib
	mkdir -p $(EQ_INPUTS)/lib
	for lib in $(EQ_SLICE_LIBS); do \
	  name=$$(basename $$lib .gz); \
	  zcat -f $$lib > $(EQ_INPUTS)/lib/$$name; \
	  echo inputs/lib/$$name; \
	done > $@
