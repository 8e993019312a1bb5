# Correlation of the flow's routed timing with sign-off's, end by end, at each level
#
# make correlation-NAME fails where the flow's parasitics and sign-off's disagree at sign-off's ends,
# make correlation-NAME-extracted where those of flow/common/extract_routed.tcl do.

CORRELATION_DIR := $(REPO_DIR)/build/correlation
CORRELATION_RUNS := $(REPO_DIR)/build/signoff-runs
CORRELATION_THREADS ?= 4
CORRELATION_WORST ?= 200
CORRELATION_MODES := func shift
CORRELATION_TABLE := python3 $(REPO_DIR)/scripts/correlation_table.py

# Each level's layout, sign-off run and flow settings
CORRELATION_SLICE_30_RESULTS ?= $(COMPACT_SLICE_RESULTS)
CORRELATION_SLICE_30_RUN ?= $(CORRELATION_RUNS)/compact-slice-full
CORRELATION_SLICE_30_FLOW ?= DESIGN_CONFIG=$(REPO_DIR)/flow/slice_compact/config.mk
CORRELATION_TOP_30_RESULTS ?= $(COMPACT_TOP_RESULTS)
CORRELATION_TOP_30_RUN ?= $(CORRELATION_RUNS)/compact-top-full
CORRELATION_TOP_30_FLOW ?= DESIGN_CONFIG=$(REPO_DIR)/flow/top_compact/config.mk FLOW_VARIANT=compact \
  SLICE_VIEWS=$(COMPACT_SLICE_VIEWS)
CORRELATION_SLICE_31_RESULTS ?= $(R31_SLICE_RESULTS)
CORRELATION_SLICE_31_RUN ?= $(CORRELATION_RUNS)/$(R31_SLICE_RUN)
CORRELATION_SLICE_31_FLOW ?= DESIGN_CONFIG=$(REPO_DIR)/flow/slice_31/config.mk
CORRELATION_TOP_31_RESULTS ?= $(R31_TOP_RESULTS)
CORRELATION_TOP_31_RUN ?= $(CORRELATION_RUNS)/$(R31_TOP_RUN)
CORRELATION_TOP_31_FLOW ?= DESIGN_CONFIG=$(REPO_DIR)/flow/top_31/config.mk FLOW_VARIANT=r31 \
  SLICE_VIEWS=$(R31_SLICE_VIEWS)

CORRELATION_SCRIPTS = $(addprefix $(REPO_DIR)/scripts/,timing_correlation.tcl timing_correlation_flow.tcl \
  correlation_extract.tcl correlation_table.py) $(REPO_DIR)/flow/common/extract_routed.tcl

# The flow's make runs a script in the layout's results folder, and keeps its logs in ours.
correlation_flow = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile $(2) WORK_HOME=$(1)/flow RESULTS_DIR=$(3) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(CORRELATION_THREADS) run

# A level's inputs are the layout tool's and sign-off's files, which other rules make. They are
# not prerequisites, or make would lay the level out again. A stamp of their sizes and times
# stands for them instead, and the sessions check that each is there. The stamp leaves the paths
# out, since a clone whose build folder is this one sees them under another name.
correlation_stamp = $(shell mkdir -p $(CORRELATION_DIR)/stamps && stat -L -c '%s %Y' $(2) 2>&1 \
  | sha256sum > $(CORRELATION_DIR)/stamps/$(1).new.$$$$ && { cmp -s $(CORRELATION_DIR)/stamps/$(1).new.$$$$ \
  $(CORRELATION_DIR)/stamps/$(1) || mv $(CORRELATION_DIR)/stamps/$(1).new.$$$$ $(CORRELATION_DIR)/stamps/$(1); }; \
  rm -f $(CORRELATION_DIR)/stamps/$(1).new.$$$$)

correlation_inputs = $(addprefix $(1)/6_final.,odb sdc spef) $(2)/parasitics/SS.spef $(2)/parasitics/FF.spef \
  $(foreach mode,$(CORRELATION_MODES),$(2)/timing/$(mode)/SS/sta.tsv $(2)/timing/$(mode)/FF/sta.tsv)

# Sessions of one level: $(1) name, $(2) results folder, $(3) sign-off run, $(4) the flow's settings
define correlation_level
$$(call correlation_stamp,$(1),$$(call correlation_inputs,$(2),$(3)))

$(CORRELATION_DIR)/$(1)/sessions.done: $(CORRELATION_DIR)/stamps/$(1) $(CORRELATION_SCRIPTS)
	for file in $$(call correlation_inputs,$(2),$(3)); do \
	  test -s $$$$file || { echo "FAIL correlation-$(1): cannot read $$$$file"; exit 1; }; \
	done
	rm -rf $(CORRELATION_DIR)/$(1)
	mkdir -p $(CORRELATION_DIR)/$(1)
	CORRELATION_STAGE=6_final CORRELATION_SPEF=$(CORRELATION_DIR)/$(1)/extracted.spef \
	  $$(call correlation_flow,$(CORRELATION_DIR)/$(1),$(4),$(2)) RUN_SCRIPT=$(REPO_DIR)/scripts/correlation_extract.tcl \
	  RUN_LOG_NAME_STEM=extract > $(CORRELATION_DIR)/$(1)/extract.log 2>&1 \
	  || { tail -20 $(CORRELATION_DIR)/$(1)/extract.log; exit 1; }
	test -s $(CORRELATION_DIR)/$(1)/extracted.spef
	for mode in $(CORRELATION_MODES); do \
	  $(CORRELATION_TABLE) select --worst $(CORRELATION_WORST) --setup-report $(3)/timing/$$$$mode/SS/sta.tsv \
	    --hold-report $(3)/timing/$$$$mode/FF/sta.tsv --out $(CORRELATION_DIR)/$(1)/ends-$$$$mode.txt || exit 1; \
	  for corner in SS FF; do \
	    env -u SCAN_EN_FREE CORRELATION_RUN=$(3) CORRELATION_MODE=$$$$mode CORRELATION_CORNER=$$$$corner \
	      CORRELATION_ENDS=$(CORRELATION_DIR)/$(1)/ends-$$$$mode.txt \
	      CORRELATION_SPEFS="signoff $(3)/parasitics/$$$$corner.spef flow $(2)/6_final.spef extracted $(CORRELATION_DIR)/$(1)/extracted.spef" \
	      CORRELATION_OUT=$(CORRELATION_DIR)/$(1)/signoff-$$$$mode-$$$$corner.tsv \
	      openroad -no_init -no_splash -threads $(CORRELATION_THREADS) -exit $(REPO_DIR)/scripts/timing_correlation.tcl \
	      > $(CORRELATION_DIR)/$(1)/signoff-$$$$mode-$$$$corner.log 2>&1 \
	      || { tail -20 $(CORRELATION_DIR)/$(1)/signoff-$$$$mode-$$$$corner.log; exit 1; }; \
	    grep -q '^end$$$$' $(CORRELATION_DIR)/$(1)/signoff-$$$$mode-$$$$corner.tsv \
	      || { tail -20 $(CORRELATION_DIR)/$(1)/signoff-$$$$mode-$$$$corner.log; exit 1; }; \
	  done; \
	done
	$(CORRELATION_TABLE) union --out $(CORRELATION_DIR)/$(1)/ends-all.txt $(CORRELATION_DIR)/$(1)/ends-*.txt \
	  $(CORRELATION_DIR)/$(1)/signoff-*.tsv
	CORRELATION_STAGE=6_final CORRELATION_ENDS=$(CORRELATION_DIR)/$(1)/ends-all.txt \
	  CORRELATION_SPEFS="signoff $(3)/parasitics/SS.spef flow $(2)/6_final.spef extracted $(CORRELATION_DIR)/$(1)/extracted.spef" \
	  CORRELATION_OUT=$(CORRELATION_DIR)/$(1)/flow-session.tsv \
	  $$(call correlation_flow,$(CORRELATION_DIR)/$(1),$(4),$(2)) RUN_SCRIPT=$(REPO_DIR)/scripts/timing_correlation_flow.tcl \
	  RUN_LOG_NAME_STEM=flow_session > $(CORRELATION_DIR)/$(1)/flow-session.log 2>&1 \
	  || { tail -20 $(CORRELATION_DIR)/$(1)/flow-session.log; exit 1; }
	grep -q '^end$$$$' $(CORRELATION_DIR)/$(1)/flow-session.tsv
	touch $$@

CORRELATION_$(1)_TABLE = $(CORRELATION_TABLE) table --worst $(CORRELATION_WORST) \
  $(foreach mode,$(CORRELATION_MODES),--mode $(mode) $(3)/timing/$(mode)/SS/sta.tsv $(3)/timing/$(mode)/FF/sta.tsv \
    $(CORRELATION_DIR)/$(1)/signoff-$(mode)-SS.tsv $(CORRELATION_DIR)/$(1)/signoff-$(mode)-FF.tsv) \
  --flow-session $(CORRELATION_DIR)/$(1)/flow-session.tsv --reference signoff

.PHONY: correlation-$(1) correlation-$(1)-extracted

correlation-$(1): $(CORRELATION_DIR)/$(1)/sessions.done
	$$(CORRELATION_$(1)_TABLE) --candidate flow --out $(CORRELATION_DIR)/$(1)/table-flow.tsv

correlation-$(1)-extracted: $(CORRELATION_DIR)/$(1)/sessions.done
	$$(CORRELATION_$(1)_TABLE) --candidate extracted --out $(CORRELATION_DIR)/$(1)/table-extracted.tsv
endef

$(eval $(call correlation_level,slice-3.0,$(CORRELATION_SLICE_30_RESULTS),$(CORRELATION_SLICE_30_RUN),$(CORRELATION_SLICE_30_FLOW)))
$(eval $(call correlation_level,top-3.0,$(CORRELATION_TOP_30_RESULTS),$(CORRELATION_TOP_30_RUN),$(CORRELATION_TOP_30_FLOW)))
$(eval $(call correlation_level,slice-3.1,$(CORRELATION_SLICE_31_RESULTS),$(CORRELATION_SLICE_31_RUN),$(CORRELATION_SLICE_31_FLOW)))
$(eval $(call correlation_level,top-3.1,$(CORRELATION_TOP_31_RESULTS),$(CORRELATION_TOP_31_RUN),$(CORRELATION_TOP_31_FLOW)))

# Bad pair of reports
# From the 3.0 slice's sessions: the worst setup end taken out of the session's slow report, a hold
# end's slack with the extracted parasitics moved by 6 ps in its fast report, and a port end taken
# out of sign-off's slow report. The table must fail on each.
CORRELATION_BAD := $(CORRELATION_DIR)/bad
CORRELATION_GOOD := $(CORRELATION_DIR)/slice-3.0

.PHONY: correlation-bad

correlation-bad: $(CORRELATION_GOOD)/sessions.done
	rm -rf $(CORRELATION_BAD)
	mkdir -p $(CORRELATION_BAD)
	$(CORRELATION_slice-3.0_TABLE) --candidate extracted --out $(CORRELATION_BAD)/good.tsv > $(CORRELATION_BAD)/good.log
	removed=$$(awk -F'\t' '$$2=="func" && $$4=="setup" && $$11=="worst" {print $$1; exit}' $(CORRELATION_BAD)/good.tsv); \
	moved=$$(awk -F'\t' '$$2=="func" && $$4=="hold" && $$11=="worst" {print $$1; exit}' $(CORRELATION_BAD)/good.tsv); \
	unreported=$$(awk -F'\t' '$$2=="func" && $$4=="setup" && $$11=="port" {print $$1; exit}' $(CORRELATION_BAD)/good.tsv); \
	test -n "$$removed" -a -n "$$moved" -a -n "$$unreported" || { echo "FAIL correlation-bad: no ends to spoil"; exit 1; }; \
	awk -F'\t' -v end="$$removed" '!($$1=="slack" && $$5==end)' $(CORRELATION_GOOD)/signoff-func-SS.tsv \
	  > $(CORRELATION_BAD)/signoff-func-SS.tsv; \
	awk -F'\t' -v OFS='\t' -v end="$$moved" '$$1=="slack" && $$2=="extracted" && $$5==end {$$6=sprintf("%.4f", $$6+6)} 1' \
	  $(CORRELATION_GOOD)/signoff-func-FF.tsv > $(CORRELATION_BAD)/signoff-func-FF.tsv; \
	awk -F'\t' -v end="$$unreported" '!($$1=="slack" && $$2=="max" && $$6==end)' \
	  $(CORRELATION_SLICE_30_RUN)/timing/func/SS/sta.tsv > $(CORRELATION_BAD)/sta-func-SS.tsv; \
	$(CORRELATION_TABLE) table --worst $(CORRELATION_WORST) \
	  --mode func $(CORRELATION_BAD)/sta-func-SS.tsv $(CORRELATION_SLICE_30_RUN)/timing/func/FF/sta.tsv \
	    $(CORRELATION_BAD)/signoff-func-SS.tsv $(CORRELATION_BAD)/signoff-func-FF.tsv \
	  --flow-session $(CORRELATION_GOOD)/flow-session.tsv --reference signoff --candidate extracted \
	  --out $(CORRELATION_BAD)/bad.tsv > $(CORRELATION_BAD)/bad.log; \
	status=$$?; cat $(CORRELATION_BAD)/bad.log; \
	test $$status -eq 1 || { echo "FAIL correlation-bad: the table passed a bad pair of reports"; exit 1; }; \
	grep -qF "setup $$removed: no partner in the session" $(CORRELATION_BAD)/bad.log \
	  || { echo "FAIL correlation-bad: no failure for the missing $$removed"; exit 1; }; \
	grep -qF "hold $$moved: extracted" $(CORRELATION_BAD)/bad.log \
	  || { echo "FAIL correlation-bad: no failure for the moved $$moved"; exit 1; }; \
	grep -qF "setup $$unreported: no partner in sign-off's report" $(CORRELATION_BAD)/bad.log \
	  || { echo "FAIL correlation-bad: no failure for the unreported $$unreported"; exit 1; }; \
	echo "PASS correlation-bad: the table failed on each spoilt end ($$removed, $$moved, $$unreported)"
