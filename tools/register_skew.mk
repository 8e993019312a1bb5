# Clock skew of the top's own registers on a routed layout, with laypnr at SS
# Included after tools.mk and eco.mk, whose paths it reads.

SKEW_RESULTS ?= $(ECO1_RESULTS)
SKEW_DB ?= $(SKEW_RESULTS)/6_final.odb
SKEW_SPEF ?= $(SKEW_RESULTS)/6_final.spef
SKEW_SDC ?= $(REPO_DIR)/constraints/atu_top.sdc
SKEW_WORK ?= $(REPO_DIR)/build/skew
SKEW_CORE_LIMIT ?= 35
SKEW_APB_LIMIT ?= 50
SKEW_THREADS ?= 4
SKEW_TIMEOUT ?= 900

# The flow's configuration of the top gives the slow libraries (SLOW_LIB_FILES).
SKEW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(REPO_DIR)/flow/top/config.mk \
  WORK_HOME=$(SKEW_WORK)/flow \
  PLATFORM_DIR=$(SLICE_PLATFORM) \
  SLICE_VIEWS=$(SLICE_VIEWS) \
  OPENROAD_EXE=$(LAYPNR) \
  NUM_CORES=$(SKEW_THREADS)

.PHONY: top-register-skew

# Only a clean exit with the script's PASS line passes.
top-register-skew:
	@rm -rf $(SKEW_WORK)/flow; \
	mkdir -p $(SKEW_WORK); \
	log=$(SKEW_WORK)/top_register_skew.log; \
	SKEW_DB=$(SKEW_DB) SKEW_SPEF=$(SKEW_SPEF) SKEW_SDC=$(SKEW_SDC) \
	SKEW_CORE_LIMIT=$(SKEW_CORE_LIMIT) SKEW_APB_LIMIT=$(SKEW_APB_LIMIT) \
	  timeout --kill-after=30 $(SKEW_TIMEOUT) $(SKEW_FLOW) run \
	  RUN_SCRIPT=$(REPO_DIR)/scripts/top_register_skew.tcl RUN_LOG_NAME_STEM=top_register_skew \
	  > $$log 2>&1; \
	status=$$?; \
	if grep -q '^Clock arrival at SS' $$log; then \
	  sed -n '/^Clock arrival at SS/,/^\(PASS\|FAIL\) register skew/p' $$log; \
	else \
	  grep '^FAIL register skew' $$log; \
	fi; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
	  echo "FAIL register skew: the router ran past $(SKEW_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ] || ! grep -q '^PASS register skew$$' $$log; then \
	  grep -q '^FAIL register skew' $$log || echo "FAIL register skew: no verdict, see $$log"; \
	  exit 1; \
	fi
