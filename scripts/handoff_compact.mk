# Hand-off of release 3.0, the compact derivative, in a folder of its own
# The views are those of the compact layouts, with the constraints of 1.x under their own names.
HANDOFF_3_0 := $(REPO_DIR)/build/handoff-3.0

.PHONY: handoff-3.0 handoff-manifests-3.0

handoff-3.0: compact-slice compact-top compact-top-views compact-top-spares
	rm -rf $(HANDOFF_3_0)
	mkdir -p $(HANDOFF_3_0)/atu_slice $(HANDOFF_3_0)/atu_top
	cp $(addprefix $(COMPACT_SLICE_VIEWS)/atu_slice,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef .sdc) \
	  $(HANDOFF_3_0)/atu_slice/
	cp $(addprefix $(COMPACT_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF_3_0)/atu_top/
	cp $(COMPACT_TOP_RESULTS)/6_final.gds $(HANDOFF_3_0)/atu_top/atu_top.gds
	cp $(COMPACT_TOP_RESULTS)/6_final.v $(HANDOFF_3_0)/atu_top/atu_top.v
	cp $(COMPACT_TOP_RESULTS)/6_final.spef $(HANDOFF_3_0)/atu_top/atu_top.spef
	cp $(REPO_DIR)/constraints/atu_top.sdc $(HANDOFF_3_0)/atu_top/atu_top.sdc
	cp $(REPO_DIR)/constraints/atu_top_shift.sdc $(HANDOFF_3_0)/atu_top/atu_top_shift.sdc
	cp $(COMPACT_TOP_REPORTS)/spare_cells.txt $(HANDOFF_3_0)/atu_top/
	cp $(REPO_DIR)/doc/releases/3.0/macro_placement.rst $(REPO_DIR)/doc/releases/3.0/integration.rst $(HANDOFF_3_0)/
	python3 $(REPO_DIR)/scripts/handoff_manifest.py $(HANDOFF_3_0) 3.0 $(HANDOFF_3_0)/MANIFEST.tsv

# The committed manifest is the copy of a clean build's
handoff-manifests-3.0: handoff-3.0
	cp $(HANDOFF_3_0)/MANIFEST.tsv $(REPO_DIR)/doc/releases/3.0/manifest.tsv

# Release 3.0, rebuilt from the committed files, against its committed manifest. Comment lines are
# not compared, since the header names the commit of the build. Only the top's GDS may differ, since
# the GDS merge writes its dates (the slice's GDS is written without them). The rules of handoff-3.0
# make both compact layouts from the checkout, so nothing needs to be made first.
.PHONY: check-handoff-3.0

check-handoff-3.0:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-3.0
	python3 $(REPO_DIR)/scripts/compare_manifests.py $(REPO_DIR)/doc/releases/3.0/manifest.tsv \
	  $(HANDOFF_3_0)/MANIFEST.tsv --except atu_top/atu_top.gds
