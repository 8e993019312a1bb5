# Hand-off of release 3.1 in a folder of its own
# The views are those of the 3.1 layouts, with the constraints of 1.x under their own names.
HANDOFF_3_1 := $(REPO_DIR)/build/handoff-3.1

.PHONY: handoff-3.1 handoff-manifests-3.1

handoff-3.1: r31-slice r31-top r31-top-views r31-top-spares
	rm -rf $(HANDOFF_3_1)
	mkdir -p $(HANDOFF_3_1)/atu_slice $(HANDOFF_3_1)/atu_top
	cp $(addprefix $(R31_SLICE_VIEWS)/atu_slice,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef .sdc) \
	  $(HANDOFF_3_1)/atu_slice/
	cp $(addprefix $(R31_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF_3_1)/atu_top/
	cp $(R31_TOP_RESULTS)/6_final.gds $(HANDOFF_3_1)/atu_top/atu_top.gds
	cp $(R31_TOP_RESULTS)/6_final.v $(HANDOFF_3_1)/atu_top/atu_top.v
	cp $(R31_TOP_RESULTS)/6_final.spef $(HANDOFF_3_1)/atu_top/atu_top.spef
	cp $(REPO_DIR)/constraints/atu_top.sdc $(HANDOFF_3_1)/atu_top/atu_top.sdc
	cp $(REPO_DIR)/constraints/atu_top_shift.sdc $(HANDOFF_3_1)/atu_top/atu_top_shift.sdc
	cp $(R31_TOP_REPORTS)/spare_cells.txt $(HANDOFF_3_1)/atu_top/
	cp $(REPO_DIR)/doc/releases/3.1/macro_placement.rst $(REPO_DIR)/doc/releases/3.1/integration.rst $(HANDOFF_3_1)/
	python3 $(REPO_DIR)/scripts/handoff_manifest.py $(HANDOFF_3_1) 3.1 $(HANDOFF_3_1)/MANIFEST.tsv

# The committed manifest is the copy of a clean build's
handoff-manifests-3.1: handoff-3.1
	cp $(HANDOFF_3_1)/MANIFEST.tsv $(REPO_DIR)/doc/releases/3.1/manifest.tsv
