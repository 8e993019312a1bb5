# Standard cells of the 900 MHz grade against release 1.3, by class

CELLS_G900_OUT ?= $(REPO_DIR)/build/checks/g900
CELLS_LEFS ?= $(foreach flavour,L SL R,$(REPO_DIR)/build/slice/platform/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

CELLS_SLICE_BEFORE ?= $(REPO_DIR)/build/slice/flow/results/asap7/atu_slice/base/6_final.def
CELLS_SLICE_AFTER ?= $(REPO_DIR)/build/slice_g900/flow/results/asap7/atu_slice/base/6_final.def
CELLS_TOP_BEFORE ?= $(REPO_DIR)/build/top13/flow/results/asap7/atu_top/rel13/6_final.def
CELLS_TOP_AFTER ?= $(REPO_DIR)/build/top_g900/flow/results/asap7/atu_top/g900/6_final.def

# The layouts are inputs only. The targets name no DEF as a prerequisite, so
# that make never starts a layout run for them, and the script fails on a
# missing one.
define cells_by_class
mkdir -p $(CELLS_G900_OUT)
python3 $(REPO_DIR)/scripts/cells_by_class.py $(addprefix --lef ,$(CELLS_LEFS)) \
  1.3=$(1) 2.0=$(2) --tsv $(CELLS_G900_OUT)/$(3).tsv > $(CELLS_G900_OUT)/$(3).txt.new \
  || { rm -f $(CELLS_G900_OUT)/$(3).txt.new; exit 1; }
mv $(CELLS_G900_OUT)/$(3).txt.new $(CELLS_G900_OUT)/$(3).txt
cat $(CELLS_G900_OUT)/$(3).txt
endef

.PHONY: cells-by-class-slice cells-by-class-top cells-by-class-bad

cells-by-class-slice:
	$(call cells_by_class,$(CELLS_SLICE_BEFORE),$(CELLS_SLICE_AFTER),cells_slice)

cells-by-class-top:
	$(call cells_by_class,$(CELLS_TOP_BEFORE),$(CELLS_TOP_AFTER),cells_top)

# Bad input
# The 1.3 slice with the master name cut from its first buffer. The script
# must stop on that line and name it, so the target passes only on that
# message.
CELLS_BAD_DEF := $(CELLS_G900_OUT)/bad/atu_slice_cut_master.def

$(CELLS_BAD_DEF):
	mkdir -p $(dir $@)
	rm -f $@.line
	awk '/^COMPONENTS /{ inside = 1 } /^END COMPONENTS/{ inside = 0 } \
	  inside && !done && $$1 == "-" && $$3 ~ /^BUF/ { $$3 = ""; done = 1; print NR > "$@.line" } { print }' \
	  $(CELLS_SLICE_BEFORE) > $@.new
	test -s $@.line
	mv $@.new $@

cells-by-class-bad: $(CELLS_BAD_DEF)
	python3 $(REPO_DIR)/scripts/cells_by_class.py $(addprefix --lef ,$(CELLS_LEFS)) \
	  1.3=$(CELLS_SLICE_BEFORE) cut=$< > /dev/null 2> $(CELLS_G900_OUT)/bad/cells.log; \
	  status=$$?; cat $(CELLS_G900_OUT)/bad/cells.log; \
	  test $$status -eq 1 && grep -q "^FAIL cells by class: $<:$$(cat $<.line): cannot parse component: " \
	  $(CELLS_G900_OUT)/bad/cells.log
