# Hand-off of release 3.2 in a folder of its own
# The views are those of the 3.2 layouts. Its SDCs are the project's with the port references
# resolved in sign-off's sessions of those layouts (scripts/handoff_sdc.mk), so that a parent flow
# reads them without the sign-off installation. The rules run in the make of tools/r32.mk.
HANDOFF_3_2 := $(REPO_DIR)/build/handoff-3.2
R32_HANDOFF_SDC = HANDOFF_SDC_WORK=$(REPO_DIR)/build/handoff_sdc/3.2 HANDOFF_SDC_FOLDER=$(HANDOFF_3_2)

.PHONY: handoff-3.2 handoff-3.2-files handoff-manifests-3.2 check-handoff-sdc-3.2 check-handoff-sdc-3.2-bad

handoff-3.2: r32-slice r32-top r32-top-views r32-top-spares
	+$(R32_MAKE) $(R32_HANDOFF_SDC) handoff-3.2-files

handoff-3.2-files: handoff-sdc
	rm -rf $(HANDOFF_3_2)
	mkdir -p $(HANDOFF_3_2)/atu_slice $(HANDOFF_3_2)/atu_top
	cp $(addprefix $(R31_SLICE_VIEWS)/atu_slice,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef) $(HANDOFF_3_2)/atu_slice/
	cp $(HANDOFF_SDC_WORK)/atu_slice/atu_slice.sdc $(HANDOFF_SDC_WORK)/atu_slice/atu_slice_shift.sdc $(HANDOFF_3_2)/atu_slice/
	cp $(addprefix $(R31_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF_3_2)/atu_top/
	cp $(R31_TOP_RESULTS)/6_final.gds $(HANDOFF_3_2)/atu_top/atu_top.gds
	cp $(R31_TOP_RESULTS)/6_final.v $(HANDOFF_3_2)/atu_top/atu_top.v
	cp $(R31_TOP_RESULTS)/6_final.spef $(HANDOFF_3_2)/atu_top/atu_top.spef
	cp $(HANDOFF_SDC_WORK)/atu_top/atu_top.sdc $(HANDOFF_SDC_WORK)/atu_top/atu_top_shift.sdc $(HANDOFF_3_2)/atu_top/
	cp $(R31_TOP_REPORTS)/spare_cells.txt $(HANDOFF_3_2)/atu_top/
	cp $(REPO_DIR)/doc/releases/3.2/macro_placement.rst $(REPO_DIR)/doc/releases/3.2/integration.rst $(HANDOFF_3_2)/
	python3 $(REPO_DIR)/scripts/handoff_manifest.py $(HANDOFF_3_2) 3.2 $(HANDOFF_3_2)/MANIFEST.tsv

# The committed manifest is the copy of a clean build's
handoff-manifests-3.2: handoff-3.2
	cp $(HANDOFF_3_2)/MANIFEST.tsv $(REPO_DIR)/doc/releases/3.2/manifest.tsv

# Each hand-off SDC read without the sign-off installation, and the SDCs as copied before 3.2,
# on which the check must fail for every file
check-handoff-sdc-3.2:
	+$(R32_MAKE) $(R32_HANDOFF_SDC) check-handoff-sdc

check-handoff-sdc-3.2-bad:
	+$(R32_MAKE) $(R32_HANDOFF_SDC) check-handoff-sdc-bad
