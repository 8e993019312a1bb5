# Hand-off SDCs that read in a plain timing session
# Each has the port references of at_mean_arrival resolved in sign-off's sessions of the final
# layout, one mode and corner a session. The hand-off copies them from a folder of their own. The
# layouts are those that the 3.1 rules name, so a release runs these rules in a make with its own
# files (scripts/handoff_32.mk).

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad

HANDOFF_SDC_KIT ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_SDC_WORK ?= $(REPO_DIR)/build/handoff_sdc
HANDOFF_SDC_FOLDER ?= $(REPO_DIR)/build/handoff
HANDOFF_SDC_CORNERS := SS TT FF
HANDOFF_SDC_TIMEOUT ?= 3600

# Final layouts and the slice's views that the top reads
HANDOFF_SDC_SLICE_DEF ?= $(R31_SLICE_RESULTS)/6_final.def
HANDOFF_SDC_SLICE_SPEF ?= $(R31_SLICE_RESULTS)/6_final.spef
HANDOFF_SDC_TOP_DEF ?= $(R31_TOP_RESULTS)/6_final.def
HANDOFF_SDC_TOP_SPEF ?= $(R31_TOP_RESULTS)/6_final.spef
HANDOFF_SDC_SLICE_VIEWS ?= $(R31_SLICE_VIEWS)

# Files of each level
HANDOFF_SDC_SRAMS := fakeram_256x64 fakeram7_128x64
HANDOFF_SDC_CELL_LEFS = $(HANDOFF_SDC_KIT)/lef/asap7_tech_1x_201209.lef \
  $(sort $(wildcard $(HANDOFF_SDC_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef))
HANDOFF_SDC_SRAM_LEFS = $(foreach sram,$(HANDOFF_SDC_SRAMS),$(HANDOFF_SDC_KIT)/lef/$(sram).lef)
HANDOFF_SDC_SRAM_LIBERTY = $(foreach sram,$(HANDOFF_SDC_SRAMS),$(HANDOFF_SDC_KIT)/lib/NLDM/$(sram).lib)
HANDOFF_SDC_VIEW_SS := slow
HANDOFF_SDC_VIEW_TT := typ
HANDOFF_SDC_VIEW_FF := fast

HANDOFF_SDC_DEF_atu_slice = $(HANDOFF_SDC_SLICE_DEF)
HANDOFF_SDC_SPEF_atu_slice = $(HANDOFF_SDC_SLICE_SPEF)
HANDOFF_SDC_LEFS_atu_slice = $(HANDOFF_SDC_CELL_LEFS) $(HANDOFF_SDC_SRAM_LEFS)
HANDOFF_SDC_MACROS_atu_slice = $(HANDOFF_SDC_SRAM_LIBERTY)
HANDOFF_SDC_SOURCE_atu_slice_func := $(REPO_DIR)/constraints/atu_slice.sdc
HANDOFF_SDC_SOURCE_atu_slice_shift := $(REPO_DIR)/constraints/atu_slice_shift.sdc

HANDOFF_SDC_DEF_atu_top = $(HANDOFF_SDC_TOP_DEF)
HANDOFF_SDC_SPEF_atu_top = $(HANDOFF_SDC_TOP_SPEF)
HANDOFF_SDC_LEFS_atu_top = $(HANDOFF_SDC_CELL_LEFS) $(HANDOFF_SDC_SRAM_LEFS) $(HANDOFF_SDC_SLICE_VIEWS)/atu_slice.lef
HANDOFF_SDC_MACROS_atu_top = $(HANDOFF_SDC_SRAM_LIBERTY) $(HANDOFF_SDC_SLICE_VIEWS)/atu_slice_$(HANDOFF_SDC_VIEW_$(1)).lib
HANDOFF_SDC_SOURCE_atu_top_func := $(REPO_DIR)/constraints/atu_top.sdc
HANDOFF_SDC_SOURCE_atu_top_shift := $(REPO_DIR)/constraints/atu_top_shift.sdc

# Hand-off file names of each level and mode
HANDOFF_SDC_NAME_atu_slice_func := atu_slice.sdc
HANDOFF_SDC_NAME_atu_slice_shift := atu_slice_shift.sdc
HANDOFF_SDC_NAME_atu_top_func := atu_top.sdc
HANDOFF_SDC_NAME_atu_top_shift := atu_top_shift.sdc
HANDOFF_SDC_FILES := $(foreach level,atu_slice atu_top,$(foreach mode,func shift, \
  $(HANDOFF_SDC_WORK)/$(level)/$(HANDOFF_SDC_NAME_$(level)_$(mode))))

handoff-sdc: $(HANDOFF_SDC_FILES)

# One sign-off session of a level, mode and corner: $(1) level, $(2) mode, $(3) corner
define handoff_sdc_session
$(HANDOFF_SDC_WORK)/sessions/$(1)_$(2)_$(3).tsv: $(HANDOFF_SDC_DEF_$(1)) $(HANDOFF_SDC_SPEF_$(1)) \
  $(HANDOFF_SDC_LEFS_$(1)) $(call HANDOFF_SDC_MACROS_$(1),$(3)) $(HANDOFF_SDC_SOURCE_$(1)_$(2)) $(HANDOFF_SDC_HELPER) \
  $(REPO_DIR)/scripts/handoff_sdc_arrival.tcl
	mkdir -p $$(dir $$@)
	@echo "sign-off session of $(1), $(2) mode, $(3): $$(basename $$@).log"
	@cd $(REPO_DIR) && env -u SCAN_EN_FREE HANDOFF_SDC_MODE=$(2) HANDOFF_SDC_CORNER=$(3) \
	  HANDOFF_SDC_SOURCES=$(HANDOFF_SDC_SOURCE_$(1)_$(2)) HANDOFF_SDC_KIT=$(HANDOFF_SDC_KIT) \
	  HANDOFF_SDC_LEFS="$(HANDOFF_SDC_LEFS_$(1))" HANDOFF_SDC_MACRO_LIBERTY="$(call HANDOFF_SDC_MACROS_$(1),$(3))" \
	  HANDOFF_SDC_DEF=$(HANDOFF_SDC_DEF_$(1)) HANDOFF_SDC_SPEF=$(HANDOFF_SDC_SPEF_$(1)) \
	  HANDOFF_SDC_HELPER=$(HANDOFF_SDC_HELPER) HANDOFF_SDC_ROOT=$(REPO_DIR) HANDOFF_SDC_TABLE=$$@ \
	  timeout --kill-after=30 $(HANDOFF_SDC_TIMEOUT) openroad -no_splash -no_init -threads 1 -exit \
	  $(REPO_DIR)/scripts/handoff_sdc_arrival.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; exit 1; }
	@grep -E '^(libraries|arrivals)' $$(basename $$@).log
endef

# The hand-off SDC of a level and mode from its three sessions: $(1) level, $(2) mode
define handoff_sdc_file
$(HANDOFF_SDC_WORK)/$(1)/$(HANDOFF_SDC_NAME_$(1)_$(2)): $(foreach corner,$(HANDOFF_SDC_CORNERS), \
  $(HANDOFF_SDC_WORK)/sessions/$(1)_$(2)_$(corner).tsv) $(HANDOFF_SDC_SOURCE_$(1)_$(2)) $(REPO_DIR)/scripts/handoff_sdc.tcl
	@HANDOFF_SDC_SOURCE=$(HANDOFF_SDC_SOURCE_$(1)_$(2)) HANDOFF_SDC_OUTPUT=$$@ \
	  HANDOFF_SDC_TABLES="$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_WORK)/sessions/$(1)_$(2)_$(corner).tsv)" \
	  HANDOFF_SDC_DRIVERS=$(if $(filter atu_slice,$(1)),drop,keep) \
	  tclsh $(REPO_DIR)/scripts/handoff_sdc.tcl
endef

$(foreach level,atu_slice atu_top,$(foreach mode,func shift, \
  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(eval $(call handoff_sdc_session,$(level),$(mode),$(corner)))) \
  $(eval $(call handoff_sdc_file,$(level),$(mode)))))

# Check of a hand-off folder
# Each SDC is read in a plain sta session with the folder's netlist and the slow Liberty it belongs
# to, and judged against the project's SDC that it comes from. The slice's shift SDC is checked
# where the folder holds it.
HANDOFF_SDC_CHECK_LIBERTY = $(foreach vt,RVT LVT SLVT,$(addprefix $(HANDOFF_SDC_KIT)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(HANDOFF_SDC_SRAM_LIBERTY)

# Check of folder $(1), with its log in $(2); leaves failed=N in the shell, the number of files that failed
define handoff_sdc_check
mkdir -p $(2); failed=0; checked=0; \
for entry in atu_slice:func atu_slice:shift atu_top:func atu_top:shift; do \
  level=$${entry%%:*}; \
  case $$entry in \
    atu_slice:func) name=atu_slice.sdc; source=$(HANDOFF_SDC_SOURCE_atu_slice_func) ;; \
    atu_slice:shift) name=atu_slice_shift.sdc; source=$(HANDOFF_SDC_SOURCE_atu_slice_shift) ;; \
    atu_top:func) name=atu_top.sdc; source=$(HANDOFF_SDC_SOURCE_atu_top_func) ;; \
    atu_top:shift) name=atu_top_shift.sdc; source=$(HANDOFF_SDC_SOURCE_atu_top_shift) ;; \
  esac; \
  if [ $$entry = atu_slice:shift ] && [ ! -e $(1)/atu_slice/$$name ]; then continue; fi; \
  liberty="$(HANDOFF_SDC_CHECK_LIBERTY)"; \
  if [ $$level = atu_top ]; then liberty="$$liberty $(1)/atu_slice/atu_slice_slow.lib"; fi; \
  checked=$$((checked + 1)); \
  env -u SCAN_EN_FREE CHECK_SDC_FILE=$(1)/$$level/$$name CHECK_SDC_SOURCE=$$source CHECK_SDC_TOP=$$level \
    CHECK_SDC_NETLIST=$(1)/$$level/$$level.v CHECK_SDC_LIBERTY="$$liberty" CHECK_SDC_WORK=$(2)/$${name%.sdc} \
    timeout --kill-after=30 $(HANDOFF_SDC_TIMEOUT) sta -no_init -exit $(REPO_DIR)/scripts/check_handoff_sdc.tcl \
    > $(2)/$${name%.sdc}.log 2>&1; \
  status=$$?; grep -E '^(PASS|FAIL|  )' $(2)/$${name%.sdc}.log; \
  if [ $$status -ne 0 ] || ! grep -q "^PASS handoff sdc: $$level/$$name" $(2)/$${name%.sdc}.log; then \
    failed=$$((failed + 1)); \
    grep -q "^FAIL handoff sdc: $$level/$$name" $(2)/$${name%.sdc}.log \
      || echo "FAIL handoff sdc: $$level/$$name: the check stopped with status $$status, see $(2)/$${name%.sdc}.log"; \
  fi; \
done; \
if [ $$checked -lt 3 ]; then echo "FAIL handoff sdc: $$checked files checked in $(1)"; failed=$$((failed + 1)); fi;
endef

check-handoff-sdc:
	@$(call handoff_sdc_check,$(HANDOFF_SDC_FOLDER),$(HANDOFF_SDC_WORK)/check) test $$failed -eq 0

# The hand-off folder as written today, with the project's SDCs copied as they are and the slice's
# without set_driving_cell, on which the check must fail for every file
HANDOFF_SDC_BAD = $(HANDOFF_SDC_WORK)/bad

# Without the hand-off's netlists every file would fail for want of them, so the check stops first.
check-handoff-sdc-bad:
	@for file in $(HANDOFF_SDC_FOLDER)/atu_slice/atu_slice.v $(HANDOFF_SDC_FOLDER)/atu_slice/atu_slice_slow.lib \
	  $(HANDOFF_SDC_FOLDER)/atu_top/atu_top.v; do \
	  test -s $$file || { echo "FAIL check-handoff-sdc-bad: no $$file to read the SDCs against"; exit 1; }; \
	done
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)/atu_slice $(HANDOFF_SDC_BAD)/atu_top
	ln -s $(HANDOFF_SDC_FOLDER)/atu_slice/atu_slice.v $(HANDOFF_SDC_FOLDER)/atu_slice/atu_slice_slow.lib \
	  $(HANDOFF_SDC_BAD)/atu_slice/
	ln -s $(HANDOFF_SDC_FOLDER)/atu_top/atu_top.v $(HANDOFF_SDC_BAD)/atu_top/
	grep -v set_driving_cell $(HANDOFF_SDC_SOURCE_atu_slice_func) > $(HANDOFF_SDC_BAD)/atu_slice/atu_slice.sdc
	grep -v set_driving_cell $(HANDOFF_SDC_SOURCE_atu_slice_shift) > $(HANDOFF_SDC_BAD)/atu_slice/atu_slice_shift.sdc
	cp $(HANDOFF_SDC_SOURCE_atu_top_func) $(HANDOFF_SDC_BAD)/atu_top/atu_top.sdc
	cp $(HANDOFF_SDC_SOURCE_atu_top_shift) $(HANDOFF_SDC_BAD)/atu_top/atu_top_shift.sdc
	@$(call handoff_sdc_check,$(HANDOFF_SDC_BAD),$(HANDOFF_SDC_BAD)/check) \
	  echo "$$failed of $$checked files failed"; test $$failed -eq $$checked && test $$checked -eq 4
