# Own checks of release 3.1
# Included after signoff_compact.mk, whose paths of the compact layouts are the defaults here.

.PHONY: check-scan-en-3.1 check-scan-en-3.1-bad

# Latest arrival of scan_en at every scan enable pin, flat at the slow corner
# scan_en is launched from the shift constraints' reference pin of its clock, the register nearest
# the clock's mean arrival, with propagated clocks and the shift mode's uncertainty. The files are
# those of the 3.0 layouts until a 3.1 run names its own.
SCAN_EN_TOP_NETLIST ?= $(COMPACT_TOP_FINAL_NETLIST)
SCAN_EN_TOP_SPEF ?= $(COMPACT_TOP_FINAL_SPEF)
SCAN_EN_SLICE_NETLIST ?= $(COMPACT_SLICE_NETLIST)
SCAN_EN_SLICE_SPEF ?= $(COMPACT_SLICE_SPEF)
SCAN_EN_SDC ?= $(COMPACT_TOP_SHIFT_SDC)
SCAN_EN_PLATFORM ?= $(COMPACT_SLICE_PLATFORM)
SCAN_EN_WORK ?= $(CHECKS_BUILD)/scan_en_31
SCAN_EN_TIMEOUT ?= 1800
SCAN_EN_THREADS ?= 4

SCAN_EN_LEFS = $(addprefix $(SCAN_EN_PLATFORM)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x64.lef fakeram7_128x64.lef)
SCAN_EN_LIBERTY = $(foreach vt,LVT SLVT,$(addprefix $(SCAN_EN_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz))
SCAN_EN_MACRO_LIBERTY = $(addprefix $(SCAN_EN_PLATFORM)/lib/NLDM/,fakeram_256x64.lib fakeram7_128x64.lib)
SCAN_EN_INPUTS := SCAN_EN_TOP_NETLIST SCAN_EN_TOP_SPEF SCAN_EN_SLICE_NETLIST SCAN_EN_SLICE_SPEF SCAN_EN_SDC \
  SCAN_EN_PLATFORM SCAN_EN_WORK

# One session in folder $(1) with the shift constraints $(2); leaves passed=1 or 0 in the shell
# A PASS counts only with the table of every pin beside it, so a report left from an earlier run
# is removed first.
define scan_en_propagated
mkdir -p $(1); rm -f $(1)/scan_en.log $(1)/scan_en_arrival.tsv; \
SCAN_EN_REPORTS=$(1) SCAN_EN_LEFS="$(SCAN_EN_LEFS)" SCAN_EN_LIBERTY="$(SCAN_EN_LIBERTY)" \
  SCAN_EN_MACRO_LIBERTY="$(SCAN_EN_MACRO_LIBERTY)" SCAN_EN_TOP_NETLIST=$(SCAN_EN_TOP_NETLIST) \
  SCAN_EN_TOP_SPEF=$(SCAN_EN_TOP_SPEF) SCAN_EN_SLICE_NETLIST=$(SCAN_EN_SLICE_NETLIST) \
  SCAN_EN_SLICE_SPEF=$(SCAN_EN_SLICE_SPEF) SCAN_EN_SDC=$(2) \
  timeout --kill-after=30 $(SCAN_EN_TIMEOUT) openroad -threads $(SCAN_EN_THREADS) -no_init -exit \
  $(REPO_DIR)/scripts/scan_en_arrival_propagated.tcl > $(1)/scan_en.log 2>&1; \
status=$$?; passed=0; \
grep -E '^(netlists|linked design|clock|note|checked|worst|latest|PASS|FAIL)' $(1)/scan_en.log; \
pins=$$(sed -n 's/^PASS scan_en arrival: \([0-9]*\) pins .*/\1/p' $(1)/scan_en.log); \
rows=$$(tail -n +2 $(1)/scan_en_arrival.tsv 2>/dev/null | wc -l); \
if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
  echo "FAIL scan_en arrival: the timer ran past $(SCAN_EN_TIMEOUT) s"; \
elif [ $$status -eq 0 ] && [ -n "$$pins" ]; then \
  if [ "$$rows" -eq "$$pins" ]; then passed=1; \
  else echo "FAIL scan_en arrival: $$rows rows in $(1)/scan_en_arrival.tsv against $$pins pins"; fi; \
elif ! grep -q '^FAIL scan_en arrival: ' $(1)/scan_en.log; then \
  echo "FAIL scan_en arrival: the timer stopped with status $$status, see $(1)/scan_en.log"; \
fi;
endef

check-scan-en-3.1:
	@$(call compact_given,$(SCAN_EN_INPUTS))
	@$(call scan_en_propagated,$(SCAN_EN_WORK),$(SCAN_EN_SDC)) test $$passed -eq 1

# The shift constraints with scan_en 9.99 ns late from the reference pin on both clocks, on which
# the check must fail
SCAN_EN_BAD = $(SCAN_EN_WORK)/bad

check-scan-en-3.1-bad:
	@$(call compact_given,$(SCAN_EN_INPUTS))
	mkdir -p $(SCAN_EN_BAD)
	{ cat $(SCAN_EN_SDC); \
	  echo 'set_input_delay 9990 {*}$$core_edge [get_ports scan_en]'; \
	  echo 'set_input_delay 9990 {*}$$apb_edge -add_delay [get_ports scan_en]'; } > $(SCAN_EN_BAD)/shift_late.sdc
	@$(call scan_en_propagated,$(SCAN_EN_BAD),$(SCAN_EN_BAD)/shift_late.sdc) \
	  test $$passed -eq 0 && grep -q '^FAIL scan_en arrival: [0-9]* pins past their limit' $(SCAN_EN_BAD)/scan_en.log
