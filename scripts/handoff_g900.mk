# Hand-off of release 2.0, the 900 MHz grade, in a folder of its own
# The views are those of the grade's two layouts. The constraints go out under the names of 1.x, at
# 1.111 ns, so that a parent swaps the folder without renaming files.
HANDOFF_2_0 := $(REPO_DIR)/build/handoff-2.0

.PHONY: handoff-2.0 handoff-manifests-2.0

handoff-2.0: g900-slice g900-top g900-top-views g900-top-spares
	rm -rf $(HANDOFF_2_0)
	mkdir -p $(HANDOFF_2_0)/atu_slice $(HANDOFF_2_0)/atu_top
	cp $(addprefix $(G900_SLICE_VIEWS)/atu_slice,.gds .lef _slow.lib _typ.lib _fast.lib .v .spef .sdc) \
	  $(HANDOFF_2_0)/atu_slice/
	cp $(addprefix $(G900_TOP_VIEWS)/atu_top,.lef _slow.lib _typ.lib _fast.lib) $(HANDOFF_2_0)/atu_top/
	cp $(G900_TOP_RESULTS)/6_final.gds $(HANDOFF_2_0)/atu_top/atu_top.gds
	cp $(G900_TOP_RESULTS)/6_final.v $(HANDOFF_2_0)/atu_top/atu_top.v
	cp $(G900_TOP_RESULTS)/6_final.spef $(HANDOFF_2_0)/atu_top/atu_top.spef
	cp $(REPO_DIR)/constraints/atu_top_g900.sdc $(HANDOFF_2_0)/atu_top/atu_top.sdc
	cp $(REPO_DIR)/constraints/atu_top_g900_shift.sdc $(HANDOFF_2_0)/atu_top/atu_top_shift.sdc
	cp $(G900_TOP_REPORTS)/spare_cells.txt $(HANDOFF_2_0)/atu_top/
	cp $(REPO_DIR)/doc/releases/2.0/macro_placement.rst $(REPO_DIR)/doc/releases/2.0/integration.rst $(HANDOFF_2_0)/
	python3 $(REPO_DIR)/scripts/handoff_manifest.py $(HANDOFF_2_0) 2.0 $(HANDOFF_2_0)/MANIFEST.tsv

# The committed manifest is the copy of a clean build's
handoff-manifests-2.0: handoff-2.0
	cp $(HANDOFF_2_0)/MANIFEST.tsv $(REPO_DIR)/doc/releases/2.0/manifest.tsv

# Release 1.4.1, rebuilt from the committed files, against its committed manifest. Only the top's GDS
# may differ, since the GDS merge writes its dates. The 1.3 top is made first, as in make signoff-1.4:
# the masks that handoff-1.4 ships compare ECO 2's GDS with the 1.3 top's, which only the 1.3 top's own
# rules make.
.PHONY: check-handoff-1.4

check-handoff-1.4:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top13
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-1.4
	python3 $(REPO_DIR)/scripts/compare_manifests.py $(REPO_DIR)/doc/releases/1.4.1/manifest.tsv \
	  $(REPO_DIR)/$(HANDOFF)/MANIFEST.tsv --except atu_top/atu_top.gds

# Release 2.0, rebuilt from the committed files, against its committed manifest. Comment lines are
# not compared, since the header names the commit of the build. Only the top's GDS may
# differ, since the GDS merge writes its dates (the slice's GDS is written without them). The rules of
# handoff-2.0 make both layouts of the grade from the checkout, so nothing needs to be made first.
.PHONY: check-handoff-2.0

check-handoff-2.0:
	+$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-2.0
	python3 $(REPO_DIR)/scripts/compare_manifests.py $(REPO_DIR)/doc/releases/2.0/manifest.tsv \
	  $(HANDOFF_2_0)/MANIFEST.tsv --except atu_top/atu_top.gds
