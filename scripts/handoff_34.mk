# Hand-off of release 3.4 in a folder of its own
# As for release 3.2: the views of the 3.4 layouts, and SDCs with the port references resolved in
# sign-off's sessions of those layouts (scripts/handoff_sdc.mk), with the 3.3 slice. The rules run
# in the make of tools/r34.mk.
HANDOFF_3_4 := $(REPO_DIR)/build/handoff-3.4
R34_HANDOFF_SDC = HANDOFF_SDC_WORK=$(REPO_DIR)/build/handoff_sdc/3.4 HANDOFF_SDC_FOLDER=$(HANDOFF_3_4)

.PHONY: handoff-3.4 handoff-3.4-files handoff-manifests-3.4 check-handoff-sdc-3.4 check-handoff-sdc-3.4-bad

handoff-3.4: r33-slice r34-top r34-top-views r34-top-spares
	+$(R34_MAKE) $(R34_HANDOFF_SDC) handoff-3.4-files

handoff-3.4-files: handoff-sdc
	rm -rf $(HANDOFF_3_4)
	mkdir -p $(HANDOFF_3_4)/atu_slice $(HANDOFF_3_4)/atu_top
	cp $(addprefix $(R31_SLICE_VIEWS)/atu_slice,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef) $(HANDOFF_3_4)/atu_slice/
	cp $(HANDOFF_SDC_WORK)/atu_slice/atu_slice.sdc $(HANDOFF_SDC_WORK)/atu_slice/atu_slice_shift.sdc $(HANDOFF_3_4)/atu_slice/
	cp $(addprefix $(R31_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF_3_4)/atu_top/
	cp $(R31_TOP_RESULTS)/6_final.gds $(HANDOFF_3_4)/atu_top/atu_top.gds
	cp $(R31_TOP_RESULTS)/6_final.v $(HANDOFF_3_4)/atu_top/atu_top.v
	cp $(R31_TOP_RESULTS)/6_final.spef $(HANDOFF_3_4)/atu_top/atu_top.spef
	cp $(HANDOFF_SDC_WORK)/atu_top/atu_top.sdc $(HANDOFF_SDC_WORK)/atu_top/atu_top_shift.sdc $(HANDOFF_3_4)/atu_top/
	cp $(R31_TOP_REPORTS)/spare_cells.txt $(HANDOFF_3_4)/atu_top/
	cp $(REPO_DIR)/doc/releases/3.4/macro_placement.rst $(REPO_DIR)/doc/releases/3.4/integration.rst $(HANDOFF_3_4)/
	python3 $(REPO_DIR)/scripts/handoff_manifest.py $(HANDOFF_3_4) 3.4 $(HANDOFF_3_4)/MANIFEST.tsv

# The committed manifest is the copy of a clean build's
handoff-manifests-3.4: handoff-3.4
	cp $(HANDOFF_3_4)/MANIFEST.tsv $(REPO_DIR)/doc/releases/3.4/manifest.tsv

# Each hand-off SDC read without the sign-off installation, and the SDCs as copied before 3.2,
# on which the check must fail for every file
check-handoff-sdc-3.4:
	+$(R34_MAKE) $(R34_HANDOFF_SDC) check-handoff-sdc

check-handoff-sdc-3.4-bad:
	+$(R34_MAKE) $(R34_HANDOFF_SDC) check-handoff-sdc-bad
