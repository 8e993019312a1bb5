# Release 3.4: release 3.3 with the command sent to each slice as it has a credit. The top is
# synthesized again with gatesyn from the patched sources and laid out by the rules of release 3.1
# (tools/r31.mk) on the 3.3 slices, whose netlist and layouts 3.4 keeps: the patch changes only a
# comment in the slice, which the slice's equivalence run shows. The slice's folders are those of
# 3.3, made by its rules; the top's are build/top_34 and build/r34.

R34_BUILD := $(REPO_DIR)/build/r34
R34_SOURCE := $(R34_BUILD)/source
R34_STAMPS := $(R34_BUILD)/stamps
R34_RTL_PATCH := $(REPO_DIR)/eco/atu_dispatch_command_rtl.patch
R34_TOP_SYNTH := $(REPO_DIR)/build/top_34/synth
R34_SLICE_SOURCES = $(patsubst $(REPO_DIR)/%,$(R34_SOURCE)/%,$(SLICE_SOURCES))
R34_TOP_SOURCES = $(patsubst $(REPO_DIR)/%,$(R34_SOURCE)/%,$(TOP_SOURCES))
R34_RTL_PATCHES = $(R33_RTL_PATCHES) $(R34_RTL_PATCH)

$(call update_stamp,$(R34_STAMPS)/source,$(R34_RTL_PATCH))
$(call update_stamp,$(R34_STAMPS)/top_synth,$(R34_RTL_PATCHES) $(TOP_SOURCES) $(COMPACT_TOP_SDC) $(TOOLS_DIR)/synth.tcl)

.PHONY: r34-source r34-top-synth

# Release 3.3's patched copy of the RTL, testbench and reference model, then the dispatch's mend
r34-source: $(R34_SOURCE)/patched

$(R34_SOURCE)/patched: $(R33_SOURCE)/patched $(R34_STAMPS)/source
	rm -rf $(R34_SOURCE)
	mkdir -p $(R34_SOURCE)
	cp -r $(R33_SOURCE)/rtl $(R33_SOURCE)/tb $(R33_SOURCE)/model $(R34_SOURCE)/
	patch -p1 -d $(R34_SOURCE) < $(R34_RTL_PATCH)
	touch $@

# Synthesis with the settings of release 3.0; the top links the slice as in release 3.3
r34-top-synth: $(R34_TOP_SYNTH)/atu_top.v

$(R34_TOP_SYNTH)/atu_top.v: $(R34_STAMPS)/top_synth $(COMPACT_SLICE_BUILD)/platform.stamp \
  $(COMPACT_SLICE_VIEWS)/atu_slice_slow.lib | $(R34_SOURCE)/patched
	mkdir -p $(R34_TOP_SYNTH)
	printf '%s\n' $(R34_TOP_SOURCES) > $(R34_TOP_SYNTH)/sources.f
	cd $(REPO_DIR) && SCAN_EN_FREE=1 RESET_INPUTS="core_rst_n apb_rst_n" \
	  $(GATESYN) --run-record $(R34_TOP_SYNTH)/run.json $(TOOLS_DIR)/synth.tcl atu_top \
	  $(COMPACT_SLICE_PLATFORM) $(R34_TOP_SYNTH)/sources.f constraints/atu_top.sdc $(R34_TOP_SYNTH) \
	  $(COMPACT_SLICE_VIEWS)/atu_slice_slow.lib \
	  > $(R34_TOP_SYNTH)/synth.log 2>&1 || (tail -40 $(R34_TOP_SYNTH)/synth.log; exit 1)
	python3 $(REPO_DIR)/scripts/check_no_256x128.py $@

# Registers and clock gates of the placed 3.2 top, which the 3.4 top's placement starts from
# (flow/top_34/config.mk). The list is replaced only when its content changes. It has no file rule:
# the layout's make reads it as an input and must not build 3.2 again with 3.4's settings.
R34_REGISTER_PLACES := $(REPO_DIR)/build/top_34/register_places.txt
R32_TOP_PLACED := $(REPO_DIR)/build/top_32/flow/results/asap7/atu_top/r31/3_place.odb

.PHONY: r34-register-places

r34-register-places: r32-top-place
	mkdir -p $(dir $(R34_REGISTER_PLACES))
	PLACES_DB=$(R32_TOP_PLACED) PLACES_FILE=$(R34_REGISTER_PLACES).new \
	  $(LAYPNR) -exit $(REPO_DIR)/flow/top_34/register_list.tcl > $(dir $(R34_REGISTER_PLACES))/register_places.log 2>&1 \
	  || { tail -20 $(dir $(R34_REGISTER_PLACES))/register_places.log; exit 1; }
	grep '^PASS' $(dir $(R34_REGISTER_PLACES))/register_places.log
	cmp -s $(R34_REGISTER_PLACES).new $(R34_REGISTER_PLACES) || mv $(R34_REGISTER_PLACES).new $(R34_REGISTER_PLACES)
	rm -f $(R34_REGISTER_PLACES).new

# The 3.1 rules with the files of 3.4: the 3.3 slice and the new top
R34_AS_31 = R31_SLICE_BUILD=$(REPO_DIR)/build/slice_33 R31_SLICE_NETLIST=$(R33_SLICE_SYNTH)/atu_slice.v \
  R31_TOP_BUILD=$(REPO_DIR)/build/top_34 R31_TOP_NETLIST=$(R34_TOP_SYNTH)/atu_top.v \
  R31_TOP_CONFIG=$(REPO_DIR)/flow/top_34/config.mk R31_TOP_EXTRA_INPUTS=$(R34_REGISTER_PLACES) \
  R31_TOP_FLOW_ARGS=REGISTER_PLACES=$(R34_REGISTER_PLACES) $(R34_AS_31_CHECKS)
R34_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(R34_AS_31)

R34_TOP_TARGETS := r34-top r34-top-floorplan r34-top-place r34-top-cts r34-top-grt r34-top-route r34-top-final \
  r34-top-gds r34-top-timing r34-top-views r34-top-routed-def r34-top-routed-picture r34-top-spares r34-top-spares-bad

.PHONY: $(R34_TOP_TARGETS)

$(R34_TOP_TARGETS): $(R33_SLICE_SYNTH)/atu_slice.v $(R34_TOP_SYNTH)/atu_top.v r34-register-places
	+$(R34_MAKE) $(patsubst r34-%,r31-%,$@)

# Equivalence of the placed 3.3 slice with the slice RTL of 3.4, in a folder of its own
.PHONY: r34-slice-equivalence

r34-slice-equivalence: $(R33_SLICE_SYNTH)/atu_slice.v | $(R34_SOURCE)/patched
	+$(R34_MAKE) slice-equivalence EQ_SLICE_DB=$(REPO_DIR)/build/slice_33/flow/results/asap7/atu_slice/base/3_place.odb \
	  EQ_SLICE_SOURCES="$(R34_SLICE_SOURCES)" EQ_SLICE_SYNTH=$(R33_SLICE_SYNTH) \
	  EQ_WORK=$(shell readlink -m $(REPO_DIR)/build)/eq/slice_34
