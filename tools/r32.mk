# Release 3.2: revision 3 with the slice's teardown mended. The slice is synthesized again with
# gatesyn from the patched sources, and both levels are laid out by the rules of release 3.1
# (tools/r31.mk), run in a make of their own with the build folders and netlist of 3.2. Nothing
# here writes a folder of 3.1 or earlier.

R32_BUILD := $(REPO_DIR)/build/r32
R32_SOURCE := $(R32_BUILD)/source
R32_STAMPS := $(R32_BUILD)/stamps
R32_RTL_PATCH := $(REPO_DIR)/eco/atu_slice_teardown_rtl.patch
R32_SLICE_SYNTH := $(REPO_DIR)/build/slice_32/synth
R32_SLICE_SOURCES = $(patsubst $(REPO_DIR)/%,$(R32_SOURCE)/%,$(SLICE_SOURCES))

$(call update_stamp,$(R32_STAMPS)/source,$(R32_RTL_PATCH))
$(call update_stamp,$(R32_STAMPS)/synth,$(R32_RTL_PATCH) $(SLICE_SOURCES) $(COMPACT_SLICE_SDC) $(TOOLS_DIR)/synth.tcl)

.PHONY: r32-source r32-slice-synth

# Revision 3's patched copy of the RTL, testbench and reference model, then the slice's mend
r32-source: $(R32_SOURCE)/patched

$(R32_SOURCE)/patched: $(ECO2_SOURCE)/patched $(R32_STAMPS)/source
	rm -rf $(R32_SOURCE)
	mkdir -p $(R32_SOURCE)
	cp -r $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/tb $(ECO2_SOURCE)/model $(R32_SOURCE)/
	patch -p1 -d $(R32_SOURCE) < $(R32_RTL_PATCH)
	touch $@

# Synthesis with the settings of release 3.0
# Its stamp holds every input of the slice's netlist, so a new copy of the sources for a testbench
# change alone does not synthesize the slice again.
r32-slice-synth: $(R32_SLICE_SYNTH)/atu_slice.v

$(R32_SLICE_SYNTH)/atu_slice.v: $(R32_STAMPS)/synth $(COMPACT_SLICE_BUILD)/platform.stamp | $(R32_SOURCE)/patched
	mkdir -p $(R32_SLICE_SYNTH)
	printf '%s\n' $(R32_SLICE_SOURCES) > $(R32_SLICE_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 $(GATESYN) --run-record $(R32_SLICE_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_slice \
	  $(COMPACT_SLICE_PLATFORM) $(R32_SLICE_SYNTH)/sources.f constraints/atu_slice.sdc $(R32_SLICE_SYNTH) \
	  $(COMPACT_SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(COMPACT_SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib \
	  > $(R32_SLICE_SYNTH)/synth.log 2>&1 || (tail -40 $(R32_SLICE_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# The 3.1 rules with the files of 3.2
R32_AS_31 = R31_SLICE_BUILD=$(REPO_DIR)/build/slice_32 R31_SLICE_NETLIST=$(R32_SLICE_SYNTH)/atu_slice.v \
  R31_TOP_BUILD=$(REPO_DIR)/build/top_32 $(R32_AS_31_CHECKS)
R32_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R32_AS_31)

R32_LAYOUT_TARGETS := r32-slice r32-slice-floorplan r32-slice-place r32-slice-cts r32-slice-grt r32-slice-route \
  r32-slice-final r32-slice-gds r32-slice-views r32-slice-timing r32-slice-picture-routed r32-slice-check-floorplan \
  r32-top r32-top-floorplan r32-top-place r32-top-cts r32-top-grt r32-top-route r32-top-final r32-top-gds \
  r32-top-timing r32-top-views r32-top-routed-def r32-top-routed-picture r32-top-spares r32-top-spares-bad

.PHONY: $(R32_LAYOUT_TARGETS)

$(R32_LAYOUT_TARGETS): $(R32_SLICE_SYNTH)/atu_slice.v
	+$(R32_MAKE) $(patsubst r32-%,r31-%,$@)

# Equivalence of the placed 3.2 slice with its patched RTL
# It works in a folder of its own, since the placed netlist there is remade only when older than the
# placed database, and the 1.x slice's check leaves a newer one in its folder.
.PHONY: r32-slice-equivalence

r32-slice-equivalence: $(R32_SLICE_SYNTH)/atu_slice.v
	+$(R32_MAKE) slice-equivalence EQ_SLICE_DB=$(REPO_DIR)/build/slice_32/flow/results/asap7/atu_slice/base/3_place.odb \
	  EQ_SLICE_SOURCES="$(R32_SLICE_SOURCES)" EQ_SLICE_SYNTH=$(R32_SLICE_SYNTH) \
	  EQ_WORK=$(shell readlink -m $(REPO_DIR)/build)/eq/slice_32
