# Release 3.2: sign-off of both levels and the project's own checks
# Each step of release 3.1 runs in a make of its own with the files of 3.2 (tools/r32.mk): its
# configurations, run folders and check folders below, and its layouts. The steps keep 3.1's
# goals.

R32_AS_31_CHECKS = R31_SLICE_TOML=signoff/atu_slice_32.toml R31_TOP_TOML=signoff/atu_top_32.toml \
  R31_SLICE_RUN=r32-slice-full R31_TOP_RUN=r32-top-full CHECKS_BUILD=$(REPO_DIR)/build/checks-3.2 \
  CORRELATION_DIR=$(REPO_DIR)/build/correlation-3.2

SIGNOFF_FLOW_3_2 := slice-platform compact-slice eco2-source r32-source compact-top r32-slice signoff-run-r32-slice \
  r32-top r32-top-views r32-top-spares signoff-run-r32-top handoff-3.2
R32_CHECKS_AS_31 := $(patsubst %-3.1,%-3.2,$(filter-out check-four-state-3.1,$(filter %-3.1,$(SIGNOFF_CHECKS_3_1))))
SIGNOFF_CHECKS_3_2 := check-four-state-3.2 $(R32_CHECKS_AS_31) $(filter-out %-3.1,$(SIGNOFF_CHECKS_3_1)) \
  check-handoff-sdc-3.2 check-handoff-sdc-3.2-bad check-teardown-tests-3.1-bad

.PHONY: signoff-3.2 signoff-checks-3.2 signoff-run-r32-slice signoff-run-r32-top $(R32_CHECKS_AS_31) \
  check-four-state-3.2 check-teardown-tests-3.1-bad

signoff-3.2:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_2) $(SIGNOFF_CHECKS_3_2))

signoff-checks-3.2:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_2))

# The top's run reads the report of the slice's run.
signoff-run-r32-slice signoff-run-r32-top:
	+$(R32_MAKE) $(subst r32,r31,$@)

$(R32_CHECKS_AS_31):
	+$(R32_MAKE) $(patsubst %-3.2,%-3.1,$@)

# Four-state simulation of both levels on revision 3 with the teardown patch
R32_CHECKS_BUILD := $(REPO_DIR)/build/checks-3.2

check-four-state-3.2:
	mkdir -p $(R32_CHECKS_BUILD)/four_state_patch
	cat $(ECO1_RTL_PATCH) $(ECO2_RTL_PATCH) $(R32_RTL_PATCH) > $(R32_CHECKS_BUILD)/four_state_patch/rtl_r32.patch
	+$(CHECK_MAKE) sim-four-state CHECKS_BUILD=$(R32_CHECKS_BUILD) FOUR_STATE_PATCH=$(R32_CHECKS_BUILD)/four_state_patch/rtl_r32.patch

# The teardown tests on the RTL of release 3.1
# The simulator is the one that sign-off runs the testbench in, with the file list of the 3.1 top's
# bench, whose testbench copy holds the new tests. Each test of a fault must fail there and the
# control must pass, so the tests are seen to catch the faults that the 3.2 patch mends.
TEARDOWN_FAULT_TESTS := teardown_stream teardown_stream_own teardown_walker_held teardown_walker_held_28
TEARDOWN_CONTROL_TESTS := teardown_walker_held_24
TEARDOWN_WORK := $(R32_CHECKS_BUILD)/teardown_3.1
TEARDOWN_THREADS ?= 8
TEARDOWN_FILES = $(shell python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
  print(" ".join(design["bench"]["files"] + design["files"]))' $(REPO_DIR)/designs/atu_top_31.json)

check-teardown-tests-3.1-bad: eco2-source
	rm -rf $(TEARDOWN_WORK)
	mkdir -p $(TEARDOWN_WORK)
	cd $(REPO_DIR) && verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -O2 \
	  --top-module atu_top_tb -Mdir $(TEARDOWN_WORK)/obj -o atu_top_tb -j $(TEARDOWN_THREADS) $(TEARDOWN_FILES) \
	  > $(TEARDOWN_WORK)/build.log 2>&1 || { tail -20 $(TEARDOWN_WORK)/build.log; exit 1; }
	@cd $(REPO_DIR) && wrong=0; \
	for test in $(TEARDOWN_FAULT_TESTS) $(TEARDOWN_CONTROL_TESTS); do \
	  $(TEARDOWN_WORK)/obj/atu_top_tb +test=$$test > $(TEARDOWN_WORK)/$$test.log 2>&1; \
	  if grep -q '^BENCH PASS$$' $(TEARDOWN_WORK)/$$test.log; then verdict=passed; \
	  elif grep -q '^BENCH FAIL' $(TEARDOWN_WORK)/$$test.log; then verdict=failed; \
	  else verdict=stopped; fi; \
	  case " $(TEARDOWN_CONTROL_TESTS) " in *" $$test "*) expected=passed ;; *) expected=failed ;; esac; \
	  echo "$$test $$verdict on the RTL of release 3.1, $$expected expected: $$(grep -m1 '^BENCH' $(TEARDOWN_WORK)/$$test.log)"; \
	  [ $$verdict = $$expected ] || wrong=$$((wrong + 1)); \
	done; \
	if [ $$wrong -eq 0 ]; then echo "PASS teardown tests: every fault test failed and the control passed on the RTL of release 3.1"; \
	else echo "FAIL teardown tests: $$wrong tests gave another verdict on the RTL of release 3.1"; exit 1; fi
