# Flat timing across the hierarchy with laypnr
# Reads the paths of tools.mk and sim.mk and the LEF lists of checks.mk, which are included first.

FLAT_WORK ?= $(CHECKS_BUILD)/flat_timing
FLAT_TIMEOUT ?= 900
FLAT_THREADS ?= 4

FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_SLICE_NETLIST ?= $(SLICE_VIEWS)/atu_slice.v
FLAT_SLICE_SPEF ?= $(SLICE_VIEWS)/atu_slice.spef
FLAT_LEFS ?= $(CELL_LEFS) $(SLICE_MACRO_LEFS)
FLAT_MACRO_LIBERTY ?= $(SLICE_PLATFORM)/lib/NLDM/fakeram_256x64.lib $(SLICE_PLATFORM)/lib/NLDM/fakeram7_128x64.lib

FLAT_CORNERS ?= ss ff
FLAT_MODES ?= func shift
FLAT_SDC_func ?= $(REPO_DIR)/constraints/atu_top.sdc
FLAT_SDC_shift ?= $(REPO_DIR)/constraints/atu_top_shift.sdc

# Cell libraries of a corner, named in full so that a missing one stops its session
flat_liberty = $(foreach vt,LVT SLVT,$(addprefix $(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
FLAT_LIBERTY_ss ?= $(call flat_liberty,SS)
FLAT_LIBERTY_ff ?= $(call flat_liberty,FF)

.PHONY: flat-timing flat-timing-bad-spef flat-timing-bad-slices

# One session for each corner and mode, with only that corner loaded
# An endpoint that a mode leaves untimed must be timed in another mode of
# the same corner, so the sessions' lists are compared at the end.
define flat_session
log=$(FLAT_WORK)/$(1)_$(2).log; \
FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_REPORTS=$(FLAT_WORK) FLAT_UNTIMED_JUDGED=1 \
  FLAT_LEFS="$(FLAT_LEFS)" FLAT_LIBERTY="$(FLAT_LIBERTY_$(1))" FLAT_MACRO_LIBERTY="$(FLAT_MACRO_LIBERTY)" \
  FLAT_TOP_NETLIST="$(FLAT_TOP_NETLIST)" FLAT_SLICE_NETLIST="$(FLAT_SLICE_NETLIST)" \
  FLAT_TOP_SPEF="$(FLAT_TOP_SPEF)" FLAT_SLICE_SPEF="$(FLAT_SLICE_SPEF)" FLAT_SDC="$(FLAT_SDC_$(2))" \
  timeout --kill-after=30 $(FLAT_TIMEOUT) $(LAYPNR) -threads $(FLAT_THREADS) -exit $(REPO_DIR)/scripts/flat_timing.tcl \
  > $$log 2>&1; \
status=$$?; \
passed=; \
summary=$$(grep '^flat $(1) $(2) ' $$log); \
[ -n "$$summary" ] && echo "$$summary"; \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
  failed="$$failed; $(1) $(2): the timer ran past $(FLAT_TIMEOUT) s"; \
elif [ $$status -ne 0 ] || ! grep -q '^PASS flat timing: $(1) $(2)$$' $$log; then \
  reason=$$(grep -m 1 '^FAIL flat timing: ' $$log | sed 's/^FAIL flat timing: //'); \
  failed="$$failed; $${reason:-$(1) $(2): the timer stopped with status $$status, see $$log}"; \
elif [ -z "$$summary" ]; then \
  failed="$$failed; $(1) $(2): no summary line"; \
else \
  passed=1; \
fi; \
if [ -f $(FLAT_WORK)/$(1)_$(2).untimed ]; then \
  if [ $$lists -eq 0 ]; then LC_ALL=C sort $(FLAT_WORK)/$(1)_$(2).untimed > $(FLAT_WORK)/$(1).untimed; \
  else LC_ALL=C sort $(FLAT_WORK)/$(1)_$(2).untimed | LC_ALL=C comm -12 $(FLAT_WORK)/$(1).untimed - > $(FLAT_WORK)/$(1).untimed.new; \
    mv $(FLAT_WORK)/$(1).untimed.new $(FLAT_WORK)/$(1).untimed; fi; \
  lists=$$((lists + 1)); \
elif [ -n "$$passed" ]; then \
  failed="$$failed; $(1) $(2): no list of untimed endpoints"; \
fi;
endef

# Sessions, the comparison of untimed endpoints, and the verdict
define flat_check
rm -rf $(FLAT_WORK); \
mkdir -p $(FLAT_WORK); \
failed=; \
$(foreach corner,$(FLAT_CORNERS), \
  lists=0; \
  $(foreach mode,$(FLAT_MODES),$(call flat_session,$(corner),$(mode))) \
  if [ $$lists -eq $(words $(FLAT_MODES)) ] && [ -s $(FLAT_WORK)/$(corner).untimed ]; then \
    failed="$$failed; $(corner): $$(wc -l < $(FLAT_WORK)/$(corner).untimed) endpoints untimed in every mode ($$(head -n 1 $(FLAT_WORK)/$(corner).untimed))"; \
  fi;) \
if [ -z "$$failed" ]; then echo "PASS flat timing"; else echo "FAIL flat timing: $${failed#; }"; exit 1; fi
endef

flat-timing:
	@$(flat_check)

# Bad inputs, on which the check must fail
# The slice's parasitics without one net, and a top netlist without u_slice7.
FLAT_BAD_WORK ?= $(FLAT_WORK)/bad
FLAT_BAD_NET ?= cmd_done

flat-timing-bad-spef: FLAT_SOURCE_SPEF := $(FLAT_SLICE_SPEF)
flat-timing-bad-spef: override FLAT_SLICE_SPEF := $(FLAT_BAD_WORK)/inputs/atu_slice.spef
flat-timing-bad-spef: override FLAT_WORK := $(FLAT_BAD_WORK)/spef

flat-timing-bad-spef:
	mkdir -p $(dir $(FLAT_SLICE_SPEF))
	awk -v net=$(FLAT_BAD_NET) -f $(REPO_DIR)/tests/cases/flat_timing_spef_without_net.awk \
	  $(FLAT_SOURCE_SPEF) > $(FLAT_SLICE_SPEF)
	@$(flat_check)

flat-timing-bad-slices: FLAT_SOURCE_NETLIST := $(FLAT_TOP_NETLIST)
flat-timing-bad-slices: override FLAT_TOP_NETLIST := $(FLAT_BAD_WORK)/inputs/atu_top.v
flat-timing-bad-slices: override FLAT_WORK := $(FLAT_BAD_WORK)/slices

flat-timing-bad-slices:
	mkdir -p $(dir $(FLAT_TOP_NETLIST))
	sed -f $(REPO_DIR)/tests/cases/flat_timing_top_without_slice.sed $(FLAT_SOURCE_NETLIST) > $(FLAT_TOP_NETLIST)
	@$(flat_check)
