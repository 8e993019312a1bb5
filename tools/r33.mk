# Release 3.3: release 3.2 with the teardown notice sent ahead of the command. Both levels are
# synthesized again with gatesyn from the patched sources and laid out by the rules of release 3.1
# (tools/r31.mk), run in a make of their own with the build folders and netlists of 3.3. Nothing
# here writes a folder of 3.2 or earlier.

R33_BUILD := $(REPO_DIR)/build/r33
R33_SOURCE := $(R33_BUILD)/source
R33_STAMPS := $(R33_BUILD)/stamps
R33_RTL_PATCH := $(REPO_DIR)/eco/atu_teardown_notice_rtl.patch
R33_SLICE_SYNTH := $(REPO_DIR)/build/slice_33/synth
R33_TOP_SYNTH := $(REPO_DIR)/build/top_33/synth
R33_SLICE_SOURCES = $(patsubst $(REPO_DIR)/%,$(R33_SOURCE)/%,$(SLICE_SOURCES))
R33_TOP_SOURCES = $(patsubst $(REPO_DIR)/%,$(R33_SOURCE)/%,$(TOP_SOURCES))
R33_RTL_PATCHES = $(ECO1_RTL_PATCH) $(ECO2_RTL_PATCH) $(R32_RTL_PATCH) $(R33_RTL_PATCH)

$(call update_stamp,$(R33_STAMPS)/source,$(R33_RTL_PATCH))
$(call update_stamp,$(R33_STAMPS)/slice_synth,$(R33_RTL_PATCHES) $(SLICE_SOURCES) $(COMPACT_SLICE_SDC) $(TOOLS_DIR)/synth.tcl)
$(call update_stamp,$(R33_STAMPS)/top_synth,$(R33_RTL_PATCHES) $(TOP_SOURCES) $(COMPACT_TOP_SDC) $(TOOLS_DIR)/synth.tcl)

.PHONY: r33-source r33-slice-synth r33-top-synth

# Release 3.2's patched copy of the RTL, testbench and reference model, then the notice's mend
r33-source: $(R33_SOURCE)/patched

$(R33_SOURCE)/patched: $(R32_SOURCE)/patched $(R33_STAMPS)/source
	rm -rf $(R33_SOURCE)
	mkdir -p $(R33_SOURCE)
	cp -r $(R32_SOURCE)/rtl $(R32_SOURCE)/tb $(R32_SOURCE)/model $(R33_SOURCE)/
	patch -p1 -d $(R33_SOURCE) < $(R33_RTL_PATCH)
	touch $@

# Synthesis with the settings of release 3.0
# The stamps hold every input of a netlist, so a new copy of the sources for a testbench change
# alone synthesizes nothing again.
r33-slice-synth: $(R33_SLICE_SYNTH)/atu_slice.v

$(R33_SLICE_SYNTH)/atu_slice.v: $(R33_STAMPS)/slice_synth $(COMPACT_SLICE_BUILD)/platform.stamp | $(R33_SOURCE)/patched
	mkdir -p $(R33_SLICE_SYNTH)
	printf '%s\n' $(R33_SLICE_SOURCES) > $(R33_SLICE_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 $(GATESYN) --run-record $(R33_SLICE_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_slice \
	  $(COMPACT_SLICE_PLATFORM) $(R33_SLICE_SYNTH)/sources.f constraints/atu_slice.sdc $(R33_SLICE_SYNTH) \
	  $(COMPACT_SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(COMPACT_SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
	  > $(R33_SLICE_SYNTH)/synth.log 2>&1 || (tail -40 $(R33_SLICE_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# The top links the slice as a library cell from the compact slice's slow view, as in release 3.0:
# the ports are the same.
r33-top-synth: $(R33_TOP_SYNTH)/atu_top.v

$(R33_TOP_SYNTH)/atu_top.v: $(R33_STAMPS)/top_synth $(COMPACT_SLICE_BUILD)/platform.stamp \
  $(COMPACT_SLICE_VIEWS)/atu_slice_slow.lib | $(R33_SOURCE)/patched
	mkdir -p $(R33_TOP_SYNTH)
	printf '%s\n' $(R33_TOP_SOURCES) > $(R33_TOP_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(R33_TOP_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(COMPACT_SLICE_PLATFORM) $(R33_TOP_SYNTH)/sources.f constraints/atu_top.sdc $(R33_TOP_SYNTH) \
	  $(COMPACT_SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(R33_TOP_SYNTH)/synth.log 2>&1 || (tail -40 $(R33_TOP_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# The 3.1 rules with the files of 3.3
R33_AS_31 = R31_SLICE_BUILD=$(REPO_DIR)/build/slice_33 R31_SLICE_NETLIST=$(R33_SLICE_SYNTH)/atu_slice.v \
  R31_TOP_BUILD=$(REPO_DIR)/build/top_33 R31_TOP_NETLIST=$(R33_TOP_SYNTH)/atu_top.v $(R33_AS_31_CHECKS)
R33_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R33_AS_31)

R33_SLICE_TARGETS := r33-slice r33-slice-floorplan r33-slice-place r33-slice-cts r33-slice-grt r33-slice-route \
  r33-slice-final r33-slice-gds r33-slice-views r33-slice-timing r33-slice-picture-routed r33-slice-check-floorplan
R33_TOP_TARGETS := r33-top r33-top-floorplan r33-top-place r33-top-cts r33-top-grt r33-top-route r33-top-final \
  r33-top-gds r33-top-timing r33-top-views r33-top-routed-def r33-top-routed-picture r33-top-spares r33-top-spares-bad

.PHONY: $(R33_SLICE_TARGETS) $(R33_TOP_TARGETS)

$(R33_SLICE_TARGETS): $(R33_SLICE_SYNTH)/atu_slice.v
	+$(R33_MAKE) $(patsubst r33-%,r31-%,$@)

$(R33_TOP_TARGETS): $(R33_SLICE_SYNTH)/atu_slice.v $(R33_TOP_SYNTH)/atu_top.v
	+$(R33_MAKE) $(patsubst r33-%,r31-%,$@)

# Equivalence of the placed 3.3 slice with its patched RTL, in a folder of its own
.PHONY: r33-slice-equivalence

r33-slice-equivalence: $(R33_SLICE_SYNTH)/atu_slice.v
	+$(R33_MAKE) slice-equivalence EQ_SLICE_DB=$(REPO_DIR)/build/slice_33/flow/results/asap7/atu_slice/base/3_place.odb \
	  EQ_SLICE_SOURCES="$(R33_SLICE_SOURCES)" EQ_SLICE_SYNTH=$(R33_SLICE_SYNTH) \
	  EQ_WORK=$(shell readlink -m $(REPO_DIR)/build)/eq/slice_33
