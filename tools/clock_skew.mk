# Skew across the slices, split per slice into the top's path and the slice's own tree

# Inputs
# Any routed layout can be named: the top's and the slice's netlist and SPEF, the top's constraints,
# the slice's platform copy and a folder for the results. The layouts are read as they stand, and the
# rule never builds them, so a missing file fails the run.
SLICE_SKEW_PLATFORM ?= $(SLICE_PLATFORM)
SLICE_SKEW_SDC ?= $(REPO_DIR)/constraints/atu_top.sdc
SLICE_SKEW_OUT ?= $(CHECKS_BUILD)/clock_skew
SLICE_SKEW_LIBERTY = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE, \
    $(wildcard $(SLICE_SKEW_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))) \
  $(SLICE_SKEW_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SLICE_SKEW_PLATFORM)/lib/NLDM/fakeram7_128x64.lib
SLICE_SKEW_LEFS = $(SLICE_SKEW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(SLICE_SKEW_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(SLICE_SKEW_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(SLICE_SKEW_PLATFORM)/lef/fakeram_256x64.lef $(SLICE_SKEW_PLATFORM)/lef/fakeram7_128x64.lef

.PHONY: clock-skew clock-skew-1.3 clock-skew-2.0 clock-skew-3.0 clock-skew-bad

clock-skew:
	mkdir -p $(SLICE_SKEW_OUT)
	rm -f $(addprefix $(SLICE_SKEW_OUT)/,breakdown.log summary.tsv top_paths.txt slice_paths.txt \
	  slice_groups.tsv)
	SLICE_SKEW_LEFS="$(SLICE_SKEW_LEFS)" SLICE_SKEW_LIBERTY="$(SLICE_SKEW_LIBERTY)" \
	  SLICE_SKEW_SDC=$(SLICE_SKEW_SDC) SLICE_SKEW_OUT=$(SLICE_SKEW_OUT) \
	  SLICE_SKEW_TOP_NETLIST=$(SLICE_SKEW_TOP_NETLIST) SLICE_SKEW_TOP_SPEF=$(SLICE_SKEW_TOP_SPEF) \
	  SLICE_SKEW_SLICE_NETLIST=$(SLICE_SKEW_SLICE_NETLIST) SLICE_SKEW_SLICE_SPEF=$(SLICE_SKEW_SLICE_SPEF) \
	  $(LAYPNR) -threads 4 -exit $(REPO_DIR)/scripts/clock_skew_breakdown.tcl \
	  > $(SLICE_SKEW_OUT)/breakdown.log 2>&1; \
	  status=$$?; \
	  grep -v -E '^\[INFO|^\[WARNING ORD-2056|^  DFFHQN|^read |generated-by' $(SLICE_SKEW_OUT)/breakdown.log | tail -20; \
	  grep -q '^PASS clock skew breakdown' $(SLICE_SKEW_OUT)/breakdown.log && [ $$status -eq 0 ] \
	  || { grep -q '^FAIL clock skew breakdown' $(SLICE_SKEW_OUT)/breakdown.log \
	       || echo "FAIL clock skew breakdown: the timer stopped"; exit 1; }

# Releases
# 1.3 is the top of flow/top13 over the 1.x slice, 2.0 the grade's top over the grade slice. Both read
# the 1.x constraints, as the clock report does, since the period leaves the clock arrivals alone.
clock-skew-1.3:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-skew \
	  SLICE_SKEW_TOP_NETLIST=$(TOP13_RESULTS)/6_final.v SLICE_SKEW_TOP_SPEF=$(TOP13_RESULTS)/6_final.spef \
	  SLICE_SKEW_SLICE_NETLIST=$(SLICE_VIEWS)/atu_slice.v SLICE_SKEW_SLICE_SPEF=$(SLICE_VIEWS)/atu_slice.spef \
	  SLICE_SKEW_PLATFORM=$(SLICE_PLATFORM) SLICE_SKEW_OUT=$(SLICE_SKEW_OUT)/1.3

clock-skew-2.0:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-skew \
	  SLICE_SKEW_TOP_NETLIST=$(G900_TOP_RESULTS)/6_final.v SLICE_SKEW_TOP_SPEF=$(G900_TOP_RESULTS)/6_final.spef \
	  SLICE_SKEW_SLICE_NETLIST=$(G900_SLICE_VIEWS)/atu_slice.v SLICE_SKEW_SLICE_SPEF=$(G900_SLICE_VIEWS)/atu_slice.spef \
	  SLICE_SKEW_PLATFORM=$(G900_SLICE_PLATFORM) SLICE_SKEW_OUT=$(SLICE_SKEW_OUT)/2.0

clock-skew-3.0:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-skew \
	  SLICE_SKEW_TOP_NETLIST=$(COMPACT_TOP_RESULTS)/6_final.v SLICE_SKEW_TOP_SPEF=$(COMPACT_TOP_RESULTS)/6_final.spef \
	  SLICE_SKEW_SLICE_NETLIST=$(COMPACT_SLICE_VIEWS)/atu_slice.v SLICE_SKEW_SLICE_SPEF=$(COMPACT_SLICE_VIEWS)/atu_slice.spef \
	  SLICE_SKEW_PLATFORM=$(COMPACT_SLICE_PLATFORM) SLICE_SKEW_OUT=$(SLICE_SKEW_OUT)/3.0

# Bad input
# The 1.3 top with the clock pin of u_slice3 left open, as if the slice had fallen off its leaf. The
# breakdown must fail on it, and this rule fails if it does not.
SLICE_SKEW_BAD := $(SLICE_SKEW_OUT)/bad
clock-skew-bad:
	rm -rf $(SLICE_SKEW_BAD)
	mkdir -p $(SLICE_SKEW_BAD)
	awk '/^ *atu_slice u_slice3 /{inside = 1} inside && /\.core_clk\(/{sub(/\.core_clk\([^)]*\)/, ".core_clk()"); inside = 0} {print}' \
	  $(TOP13_RESULTS)/6_final.v > $(SLICE_SKEW_BAD)/atu_top.v
	grep -q '\.core_clk()' $(SLICE_SKEW_BAD)/atu_top.v \
	  || { echo "FAIL clock-skew-bad: no open clock pin in the bad netlist"; exit 1; }
	if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) clock-skew \
	  SLICE_SKEW_TOP_NETLIST=$(SLICE_SKEW_BAD)/atu_top.v SLICE_SKEW_TOP_SPEF=$(TOP13_RESULTS)/6_final.spef \
	  SLICE_SKEW_SLICE_NETLIST=$(SLICE_VIEWS)/atu_slice.v SLICE_SKEW_SLICE_SPEF=$(SLICE_VIEWS)/atu_slice.spef \
	  SLICE_SKEW_PLATFORM=$(SLICE_PLATFORM) SLICE_SKEW_OUT=$(SLICE_SKEW_BAD)/run; then \
	  echo "FAIL clock-skew-bad: the breakdown passed a slice with an open clock pin"; exit 1; \
	else \
	  echo "PASS clock-skew-bad: the breakdown failed on the open clock pin, as it must"; \
	fi
