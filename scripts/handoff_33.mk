# Hand-off of release 3.3 in a folder of its own
# As for release 3.2: the views of the 3.3 layouts, and SDCs with the port references resolved in
# sign-off's sessions of those layouts (scripts/handoff_sdc.mk). The rules run in the make of
# tools/r33.mk.
HANDOFF_3_3 := $(REPO_DIR)/build/handoff-3.3
R33_HANDOFF_SDC = HANDOFF_SDC_WORK=$(REPO_DIR)/build/handoff_sdc/3.3 HANDOFF_SDC_FOLDER=$(HANDOFF_3_3)

.PHONY: handoff-3.3 handoff-3.3-files handoff-manifests-3.3 check-handoff-sdc-3.3 check-handoff-sdc-3.3-bad

handoff-3.3: r33-slice r33-top r33-top-views r33-top-spares
	+$(R33_MAKE) $(R33_HANDOFF_SDC) handoff-3.3-files

handoff-3.3-files: handoff-sdc
	rm -rf $(HANDOFF_3_3)
	mkdir -p $(HANDOFF_3_3)/atu_slice $(HANDOFF_3_3)/atu_top
	cp $(addprefix $(R31_SLICE_VIEWS)/atu_slice,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef) $(HANDOFF_3_3)/atu_slice/
	cp $(HANDOFF_SDC_WORK)/atu_slice/atu_slice.sdc $(HANDOFF_SDC_WORK)/atu_slice/atu_slice_shift.sdc $(HANDOFF_3_3)/atu_slice/
	cp $(addprefix $(R31_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF_3_3)/atu_top/
	cp $(R31_TOP_RESULTS)/6_final.gds $(HANDOFF_3_3)/atu_top/atu_top.gds
	cp $(R31_TOP_RESULTS)/6_final.v $(HANDOFF_3_3)/atu_top/atu_top.v
	cp $(R31_TOP_RESULTS)/6_final.spef $(HANDOFF_3_3)/atu_top/atu_top.spef
	cp $(HANDOFF_SDC_WORK)/atu_top/atu_top.sdc $(HANDOFF_SDC_WORK)/atu_top/atu_top_shift.sdc $(HANDOFF_3_3)/atu_top/
	cp $(R31_TOP_REPORTS)/spare_cells.txt $(HANDOFF_3_3)/atu_top/
	cp $(REPO_DIR)/doc/releases/3.3/macro_placement.rst $(REPO_DIR)/doc/releases/3.3/integration.rst $(HANDOFF_3_3)/
	python3 $(REPO_DIR)/scripts/handoff_manifest.py $(HANDOFF_3_3) 3.3 $(HANDOFF_3_3)/MANIFEST.tsv

# The committed manifest is the copy of a clean build's
handoff-manifests-3.3: handoff-3.3
	cp $(HANDOFF_3_3)/MANIFEST.tsv $(REPO_DIR)/doc/releases/3.3/manifest.tsv

# Each hand-off SDC read without the sign-off installation, and the SDCs as copied before 3.3,
# on which the check must fail for every file
check-handoff-sdc-3.3:
	+$(R33_MAKE) $(R33_HANDOFF_SDC) check-handoff-sdc

check-handoff-sdc-3.3-bad:
	+$(R33_MAKE) $(R33_HANDOFF_SDC) check-handoff-sdc-bad
