# Release 3.3: sign-off of both levels and the project's own checks
# Each step of release 3.1 runs in a make of its own with the files of 3.3 (tools/r33.mk): its
# configurations, run folders and check folders below, and its layouts. The steps keep 3.1's
# goals.

R33_AS_31_CHECKS = R31_RELEASE=3.3 R31_SLICE_TOML=signoff/atu_slice_33.toml R31_TOP_TOML=signoff/atu_top_33.toml \
  R31_SLICE_RUN=r33-slice-full R31_TOP_RUN=r33-top-full CHECKS_BUILD=$(REPO_DIR)/build/checks-3.3 \
  CORRELATION_DIR=$(REPO_DIR)/build/correlation-3.3

SIGNOFF_FLOW_3_3 := slice-platform compact-slice eco2-source r32-source r33-source compact-top r33-slice \
  signoff-run-r33-slice r33-top r33-top-views r33-top-spares signoff-run-r33-top handoff-3.3
R33_CHECKS_AS_31 := $(patsubst %-3.1,%-3.3,$(filter-out check-four-state-3.1 check-no-256x128-slice-3.1, \
  $(filter %-3.1,$(SIGNOFF_CHECKS_3_1))))
SIGNOFF_CHECKS_3_3 := check-four-state-3.3 check-no-256x128-slice-3.3 $(R33_CHECKS_AS_31) $(filter-out %-3.1,$(SIGNOFF_CHECKS_3_1)) \
  check-handoff-sdc-3.3 check-handoff-sdc-3.3-bad check-teardown-tests-3.3 check-teardown-tests-3.2-bad \
  check-teardown-tests-3.1-bad

.PHONY: signoff-3.3 signoff-checks-3.3 signoff-run-r33-slice signoff-run-r33-top $(R33_CHECKS_AS_31) \
  check-four-state-3.3 check-no-256x128-slice-3.3 check-teardown-tests-3.3 check-teardown-tests-3.2-bad

signoff-3.3:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_3) $(SIGNOFF_CHECKS_3_3))

signoff-checks-3.3:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_3))

# The top's run reads the report of the slice's run.
signoff-run-r33-slice signoff-run-r33-top:
	+$(R33_MAKE) $(subst r33,r31,$@)

$(R33_CHECKS_AS_31):
	+$(R33_MAKE) $(patsubst %-3.3,%-3.1,$@)

check-no-256x128-slice-3.3:
	+$(R33_MAKE) check-no-256x128-slice-3.1 COMPACT_SLICE_SYNTH=$(R33_SLICE_SYNTH)

# Four-state simulation of both levels on revision 3 with both teardown patches
R33_CHECKS_BUILD := $(REPO_DIR)/build/checks-3.3

check-four-state-3.3:
	mkdir -p $(R33_CHECKS_BUILD)/four_state_patch
	cat $(R33_RTL_PATCHES) > $(R33_CHECKS_BUILD)/four_state_patch/rtl_r33.patch
	+$(CHECK_MAKE) sim-four-state CHECKS_BUILD=$(R33_CHECKS_BUILD) FOUR_STATE_PATCH=$(R33_CHECKS_BUILD)/four_state_patch/rtl_r33.patch

# The teardown tests
# As for release 3.2, in the simulator with the file list of a top's bench. On the RTL of release
# 3.3 every test must pass. On that of release 3.2 the tests of a teardown behind a full input queue
# must fail and the controls pass (30 and 24 misses held, which leave the input queue room), and on
# that of release 3.1 the tests of 3.2's faults must fail.
TEARDOWN_INPUT_FULL_TESTS := teardown_input_full teardown_input_full_40
TEARDOWN_INPUT_CONTROL_TESTS := teardown_walker_held teardown_walker_held_24

check-teardown-tests-3.3: r33-source
	$(call teardown_tests,$(R33_CHECKS_BUILD)/teardown_3.3,atu_top_33,passed,$(TEARDOWN_FAULT_TESTS) \
	  $(TEARDOWN_INPUT_FULL_TESTS),$(TEARDOWN_CONTROL_TESTS))

check-teardown-tests-3.2-bad: r32-source
	$(call teardown_tests,$(R33_CHECKS_BUILD)/teardown_3.2,atu_top_32,failed,$(TEARDOWN_INPUT_FULL_TESTS), \
	  $(TEARDOWN_INPUT_CONTROL_TESTS))
