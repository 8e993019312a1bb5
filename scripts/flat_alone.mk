# Hold of the slice's ends in the top's flat timing against sign-off's timing of the slice alone
# Reads CHECK_MAKE of signoff.mk, the compact paths of tools/compact.mk and signoff_compact.mk, and
# the flat-timing rule of tools/timing.mk, which are included first.

FLAT_ALONE_BUILD ?= $(CHECKS_BUILD)/flat_alone
FLAT_ALONE_CORNER ?= ff
FLAT_ALONE_SIGNOFF_CORNER ?= FF
FLAT_ALONE_MODES ?= func shift
FLAT_ALONE_THREADS ?= 4
# Alone slack under which an end counts for the repair margin (ps), and the worst alone ends that
# must each have a partner in every slice copy
FLAT_ALONE_LOW ?= 30
FLAT_ALONE_WORST ?= 200

# Release 3.0
FLAT_ALONE_30_SIGNOFF_RUN = $(abspath $(SIGNOFF_OUT))/compact-slice-full
FLAT_ALONE_30 = FLAT_ALONE_WORK=$(FLAT_ALONE_BUILD)/3.0 FLAT_ALONE_PLATFORM=$(COMPACT_SLICE_PLATFORM) \
  FLAT_ALONE_TOP_NETLIST=$(COMPACT_TOP_FINAL_NETLIST) FLAT_ALONE_TOP_SPEF=$(COMPACT_TOP_FINAL_SPEF) \
  FLAT_ALONE_SLICE_NETLIST=$(COMPACT_SLICE_VIEWS)/atu_slice.v FLAT_ALONE_SLICE_SPEF=$(COMPACT_SLICE_VIEWS)/atu_slice.spef \
  FLAT_ALONE_SDC_func=$(COMPACT_TOP_SDC) FLAT_ALONE_SDC_shift=$(COMPACT_TOP_SHIFT_SDC) \
  FLAT_ALONE_SIGNOFF_RUN=$(FLAT_ALONE_30_SIGNOFF_RUN)

# Release 3.1, whose slice is laid out on the compact slice's platform copy
FLAT_ALONE_31_TOP_RESULTS ?= $(REPO_DIR)/build/top_31/flow/results/asap7/atu_top/r31
FLAT_ALONE_31_SLICE_VIEWS ?= $(REPO_DIR)/build/slice_31/views
FLAT_ALONE_31_SDC_func ?= $(COMPACT_TOP_SDC)
FLAT_ALONE_31_SDC_shift ?= $(COMPACT_TOP_SHIFT_SDC)
FLAT_ALONE_31 = FLAT_ALONE_WORK=$(FLAT_ALONE_BUILD)/3.1 FLAT_ALONE_PLATFORM=$(COMPACT_SLICE_PLATFORM) \
  FLAT_ALONE_TOP_NETLIST=$(FLAT_ALONE_31_TOP_RESULTS)/6_final.v FLAT_ALONE_TOP_SPEF=$(FLAT_ALONE_31_TOP_RESULTS)/6_final.spef \
  FLAT_ALONE_SLICE_NETLIST=$(FLAT_ALONE_31_SLICE_VIEWS)/atu_slice.v FLAT_ALONE_SLICE_SPEF=$(FLAT_ALONE_31_SLICE_VIEWS)/atu_slice.spef \
  FLAT_ALONE_SDC_func=$(FLAT_ALONE_31_SDC_func) FLAT_ALONE_SDC_shift=$(FLAT_ALONE_31_SDC_shift) \
  FLAT_ALONE_SIGNOFF_RUN=$(abspath $(SIGNOFF_OUT))/r31-slice-full

.PHONY: flat-alone-hold flat-alone-hold-3.0 flat-alone-hold-3.0-signoff-parasitics flat-alone-hold-3.1 \
  flat-alone-hold-bad

flat_alone_report = $(FLAT_ALONE_SIGNOFF_RUN)/timing/$(1)/$(FLAT_ALONE_SIGNOFF_CORNER)/sta.tsv

# Comparison of the end lists
# $(1) is the folder of the flat sessions' end lists, $(2) the folder of the results.
define flat_alone_compare
python3 $(REPO_DIR)/scripts/flat_alone_hold.py --corner $(FLAT_ALONE_CORNER) --low $(FLAT_ALONE_LOW) \
  --worst $(FLAT_ALONE_WORST) --out $(2) \
  $(foreach mode,$(FLAT_ALONE_MODES),--session $(mode) $(1)/$(FLAT_ALONE_CORNER)_$(mode).hold_ends $(call flat_alone_report,$(mode)))
endef

# One flat session per mode at the fast corner, one after another
# The flat check's own verdict is shown but does not stop the comparison, which fails by itself
# on a session that stopped or reported anything but slack.
FLAT_ALONE_WORK ?= $(FLAT_ALONE_BUILD)/other
FLAT_ALONE_GIVEN = FLAT_ALONE_PLATFORM FLAT_ALONE_TOP_NETLIST FLAT_ALONE_TOP_SPEF FLAT_ALONE_SLICE_NETLIST \
  FLAT_ALONE_SLICE_SPEF FLAT_ALONE_SIGNOFF_RUN $(addprefix FLAT_ALONE_SDC_,$(FLAT_ALONE_MODES))

flat-alone-hold:
	@$(foreach name,$(FLAT_ALONE_GIVEN),test -n "$($(name))" || { echo "FAIL flat against alone hold: $(name) is not set"; exit 1; };)
	rm -rf $(FLAT_ALONE_WORK)
	mkdir -p $(FLAT_ALONE_WORK)
	+FLAT_HOLD_ENDS=1 $(CHECK_MAKE) flat-timing SLICE_PLATFORM=$(FLAT_ALONE_PLATFORM) \
	  FLAT_CORNERS=$(FLAT_ALONE_CORNER) FLAT_MODES="$(FLAT_ALONE_MODES)" FLAT_THREADS=$(FLAT_ALONE_THREADS) \
	  FLAT_WORK=$(FLAT_ALONE_WORK)/flat FLAT_TOP_NETLIST=$(FLAT_ALONE_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_ALONE_TOP_SPEF) \
	  FLAT_SLICE_NETLIST=$(FLAT_ALONE_SLICE_NETLIST) FLAT_SLICE_SPEF=$(FLAT_ALONE_SLICE_SPEF) \
	  $(foreach mode,$(FLAT_ALONE_MODES),FLAT_SDC_$(mode)=$(FLAT_ALONE_SDC_$(mode))) \
	  > $(FLAT_ALONE_WORK)/flat.log 2>&1; \
	echo "flat timing ended with status $$?"; grep -E '^(flat |PASS|FAIL)' $(FLAT_ALONE_WORK)/flat.log; true
	$(call flat_alone_compare,$(FLAT_ALONE_WORK)/flat,$(FLAT_ALONE_WORK))

flat-alone-hold-3.0:
	+$(CHECK_MAKE) flat-alone-hold $(FLAT_ALONE_30)

# Sign-off's own extraction of the slice in every copy, which leaves the two timers as the only
# difference from sign-off's report
flat-alone-hold-3.0-signoff-parasitics:
	+$(CHECK_MAKE) flat-alone-hold $(FLAT_ALONE_30) FLAT_ALONE_WORK=$(FLAT_ALONE_BUILD)/3.0-signoff-parasitics \
	  FLAT_ALONE_SLICE_SPEF=$(FLAT_ALONE_30_SIGNOFF_RUN)/parasitics/$(FLAT_ALONE_SIGNOFF_CORNER).spef

flat-alone-hold-3.1:
	+$(CHECK_MAKE) flat-alone-hold $(FLAT_ALONE_31)

# Bad input, on which the comparison must fail
# 3.0's end lists with the worst alone end of each mode taken out of one slice copy, and the
# closing count lowered to match, so that only the missing partner can fail it.
FLAT_ALONE_BAD_COPY ?= u_slice3

flat-alone-hold-bad: FLAT_ALONE_SIGNOFF_RUN = $(FLAT_ALONE_30_SIGNOFF_RUN)
flat-alone-hold-bad: FLAT_ALONE_SOURCE := $(FLAT_ALONE_BUILD)/3.0/flat
flat-alone-hold-bad: FLAT_ALONE_BAD := $(FLAT_ALONE_BUILD)/bad

flat-alone-hold-bad:
	rm -rf $(FLAT_ALONE_BAD)
	mkdir -p $(FLAT_ALONE_BAD)/flat
	@for mode in $(FLAT_ALONE_MODES); do \
	  source=$(FLAT_ALONE_SOURCE)/$(FLAT_ALONE_CORNER)_$$mode.hold_ends; \
	  test -s $$source || { echo "FAIL flat-alone-hold-bad: no $$source, run flat-alone-hold-3.0 first"; exit 1; }; \
	  report=$(FLAT_ALONE_SIGNOFF_RUN)/timing/$$mode/$(FLAT_ALONE_SIGNOFF_CORNER)/sta.tsv; \
	  pin=$$(awk -F'\t' '$$1 == "slack" && $$2 == "min" && $$3 == "hold" && $$4 == "0" && (pin == "" || $$5 + 0 < low) \
	    {low = $$5 + 0; pin = $$6} END {print pin}' $$report); \
	  test -n "$$pin" || { echo "FAIL flat-alone-hold-bad: no hold end in $$report"; exit 1; }; \
	  echo "$$mode: $(FLAT_ALONE_BAD_COPY)/$$pin taken out"; \
	  awk -F'\t' -v OFS='\t' -v copy=$(FLAT_ALONE_BAD_COPY) -v pin="$$pin" \
	    '$$1 == "end" && $$2 == copy && $$3 == pin {removed++; next} $$1 == "ends" {$$2 -= removed} {print}' \
	    $$source > $(FLAT_ALONE_BAD)/flat/$(FLAT_ALONE_CORNER)_$$mode.hold_ends; \
	done
	$(call flat_alone_compare,$(FLAT_ALONE_BAD)/flat,$(FLAT_ALONE_BAD))
