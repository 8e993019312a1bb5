# Standard cells of the compact derivative against release 1.4.1, by class

CELLS_COMPACT_OUT ?= $(REPO_DIR)/build/checks/compact
CELLS_COMPACT_SLICE_BEFORE ?= $(REPO_DIR)/build/slice/flow/results/asap7/atu_slice/base/6_final.def
CELLS_COMPACT_SLICE_AFTER ?= $(REPO_DIR)/build/slice_compact/flow/results/asap7/atu_slice/base/6_final.def
CELLS_COMPACT_TOP_BEFORE ?= $(ECO2_FINAL_DEF)
CELLS_COMPACT_TOP_AFTER ?= $(REPO_DIR)/build/top_compact/flow/results/asap7/atu_top/compact/6_final.def

# As for the grade, the layouts are inputs only, and the script fails on a missing one.
define cells_by_class_compact
mkdir -p $(CELLS_COMPACT_OUT)
python3 $(REPO_DIR)/scripts/cells_by_class.py $(addprefix --lef ,$(CELLS_LEFS)) \
  1.4.1=$(1) 3.0=$(2) --tsv $(CELLS_COMPACT_OUT)/$(3).tsv > $(CELLS_COMPACT_OUT)/$(3).txt.new \
  || { rm -f $(CELLS_COMPACT_OUT)/$(3).txt.new; exit 1; }
mv $(CELLS_COMPACT_OUT)/$(3).txt.new $(CELLS_COMPACT_OUT)/$(3).txt
cat $(CELLS_COMPACT_OUT)/$(3).txt
endef

.PHONY: cells-by-class-slice-compact cells-by-class-top-compact

cells-by-class-slice-compact:
	$(call cells_by_class_compact,$(CELLS_COMPACT_SLICE_BEFORE),$(CELLS_COMPACT_SLICE_AFTER),cells_slice)

# The 1.4.1 top is ECO 2's layout, which the sign-off of 3.0 builds for this comparison alone.
cells-by-class-top-compact:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco2-final
	$(call cells_by_class_compact,$(CELLS_COMPACT_TOP_BEFORE),$(CELLS_COMPACT_TOP_AFTER),cells_top)
