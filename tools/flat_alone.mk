# Hold of the slice's ends, flat against the slice alone, both timed by laypnr
# Reads the variables of scripts/flat_alone.mk and the flat-timing rule of tools/timing.mk, which are
# included first.

FLAT_ALONE_SAME_TIMEOUT ?= 900
FLAT_ALONE_SLICE_SDC_func ?= $(REPO_DIR)/constraints/atu_slice.sdc
FLAT_ALONE_SLICE_SDC_shift ?= $(REPO_DIR)/constraints/atu_slice_shift.sdc

.PHONY: flat-alone-hold-same-timer flat-alone-hold-same-timer-3.0 flat-alone-hold-same-timer-3.1 \
  flat-alone-hold-same-timer-bad

slice_alone_list = $(1)/$(FLAT_ALONE_CORNER)_$(2).alone.tsv

# Comparison of the flat lists with the alone lists
# $(1) is the folder of the flat lists, $(2) that of the alone lists, $(3) that of the results.
define flat_alone_same_compare
python3 $(REPO_DIR)/scripts/flat_alone_hold.py --alone-from session --corner $(FLAT_ALONE_CORNER) \
  --low $(FLAT_ALONE_LOW) --worst $(FLAT_ALONE_WORST) --out $(3) \
  $(foreach mode,$(FLAT_ALONE_MODES),--session $(mode) $(1)/$(FLAT_ALONE_CORNER)_$(mode).hold_ends \
    $(call slice_alone_list,$(2),$(mode)))
endef

# One session of the slice alone
# Its list is written only at its end, so a session that stops fails the comparison.
define slice_alone_session
ALONE_CORNER=$(FLAT_ALONE_CORNER) ALONE_MODE=$(1) ALONE_REPORTS=$(FLAT_ALONE_WORK)/alone \
  ALONE_LEFS="$(FLAT_LEFS)" ALONE_LIBERTY="$(FLAT_LIBERTY_$(FLAT_ALONE_CORNER))" ALONE_MACRO_LIBERTY="$(FLAT_MACRO_LIBERTY)" \
  ALONE_SLICE_NETLIST=$(FLAT_ALONE_SLICE_NETLIST) ALONE_SLICE_SPEF=$(FLAT_ALONE_SLICE_SPEF) \
  ALONE_SDC=$(FLAT_ALONE_SLICE_SDC_$(1)) \
  timeout --kill-after=30 $(FLAT_ALONE_SAME_TIMEOUT) $(LAYPNR) -threads $(FLAT_ALONE_THREADS) -exit \
  $(REPO_DIR)/scripts/slice_alone_hold.tcl > $(FLAT_ALONE_WORK)/alone/$(FLAT_ALONE_CORNER)_$(1).log 2>&1; \
echo "slice alone $(FLAT_ALONE_CORNER) $(1) ended with status $$?"; \
grep -E '^(slice alone |PASS|FAIL)' $(FLAT_ALONE_WORK)/alone/$(FLAT_ALONE_CORNER)_$(1).log; true
endef

# Flat sessions, then the slice alone in each mode, at the fast corner
# The slice is read as each copy is in flat timing, from the same netlist, libraries and SPEF, with its
# own constraints for the mode.
flat-alone-hold-same-timer: SLICE_PLATFORM = $(FLAT_ALONE_PLATFORM)

flat-alone-hold-same-timer:
	@$(foreach name,$(FLAT_ALONE_GIVEN),test -n "$($(name))" || { echo "FAIL flat against alone hold: $(name) is not set"; exit 1; };)
	@test -n "$(LAYPNR)" || { echo "FAIL flat against alone hold: laypnr is not on the path"; exit 1; }
	rm -rf $(FLAT_ALONE_WORK)
	mkdir -p $(FLAT_ALONE_WORK)/alone
	+FLAT_HOLD_ENDS=1 $(CHECK_MAKE) flat-timing SLICE_PLATFORM=$(FLAT_ALONE_PLATFORM) \
	  FLAT_CORNERS=$(FLAT_ALONE_CORNER) FLAT_MODES="$(FLAT_ALONE_MODES)" FLAT_THREADS=$(FLAT_ALONE_THREADS) \
	  FLAT_WORK=$(FLAT_ALONE_WORK)/flat FLAT_TOP_NETLIST=$(FLAT_ALONE_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_ALONE_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_ALONE_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_ALONE_SLICE_SPEF) \
	  $(foreach mode,$(FLAT_ALONE_MODES),FLAT_SDC_$(mode)=$(FLAT_ALONE_SDC_$(mode))) \
	  > $(FLAT_ALONE_WORK)/flat.log 2>&1; \
	echo "flat timing ended with status $$?"; grep -E '^(flat |PASS|FAIL)' $(FLAT_ALONE_WORK)/flat.log; true
	@$(foreach mode,$(FLAT_ALONE_MODES),$(call slice_alone_session,$(mode));)
	$(call flat_alone_same_compare,$(FLAT_ALONE_WORK)/flat,$(FLAT_ALONE_WORK)/alone,$(FLAT_ALONE_WORK))

flat-alone-hold-same-timer-3.0:
	+$(CHECK_MAKE) flat-alone-hold-same-timer $(FLAT_ALONE_30) FLAT_ALONE_WORK=$(FLAT_ALONE_BUILD)/3.0-same-timer

flat-alone-hold-same-timer-3.1:
	+$(CHECK_MAKE) flat-alone-hold-same-timer $(FLAT_ALONE_31) FLAT_ALONE_WORK=$(FLAT_ALONE_BUILD)/3.1-same-timer

# Bad input, on which the comparison must fail
# 3.0's flat lists with the worst alone end of each mode taken out of one slice copy, and the closing
# count lowered to match, so that only the missing partner can fail it.
flat-alone-hold-same-timer-bad: FLAT_ALONE_SOURCE := $(FLAT_ALONE_BUILD)/3.0-same-timer
flat-alone-hold-same-timer-bad: FLAT_ALONE_BAD := $(FLAT_ALONE_BUILD)/same-timer-bad

flat-alone-hold-same-timer-bad:
	rm -rf $(FLAT_ALONE_BAD)
	mkdir -p $(FLAT_ALONE_BAD)/flat
	@for mode in $(FLAT_ALONE_MODES); do \
	  source=$(FLAT_ALONE_SOURCE)/flat/$(FLAT_ALONE_CORNER)_$$mode.hold_ends; \
	  report=$(FLAT_ALONE_SOURCE)/alone/$(FLAT_ALONE_CORNER)_$$mode.alone.tsv; \
	  for file in $$source $$report; do \
	    test -s $$file || { echo "FAIL flat-alone-hold-same-timer-bad: no $$file, run flat-alone-hold-same-timer-3.0 first"; exit 1; }; \
	  done; \
	  pin=$$(awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$3 == "hold" && $$4 == "0" && (pin == "" || $$5 + 0 < low) \
	    {low = $$5 + 0; pin = $$6} END {print pin}' $$report); \
	  test -n "$$pin" || { echo "FAIL flat-alone-hold-same-timer-bad: no hold end in $$report"; exit 1; }; \
	  echo "$$mode: $(FLAT_ALONE_BAD_COPY)/$$pin taken out"; \
	  awk -F'\t' -v OFS='\t' -v copy=$(FLAT_ALONE_BAD_COPY) -v pin="$$pin" \
	    '$$1 == "end" && $$2 == copy && $$3 == pin {removed++; next} $$1 == "ends" {$$2 -= removed} {print}' \
	    $$source > $(FLAT_ALONE_BAD)/flat/$(FLAT_ALONE_CORNER)_$$mode.hold_ends; \
	done
	$(call flat_alone_same_compare,$(FLAT_ALONE_BAD)/flat,$(FLAT_ALONE_SOURCE)/alone,$(FLAT_ALONE_BAD))
