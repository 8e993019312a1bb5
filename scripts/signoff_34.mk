# Release 3.4: sign-off of both levels and the project's own checks
# Each step of release 3.1 runs in a make of its own with the files of 3.4 (tools/r34.mk): its
# configurations, run folders and check folders below, the 3.3 slice and the 3.4 top. The steps
# keep 3.1's goals.

R34_AS_31_CHECKS = R31_RELEASE=3.4 R31_SLICE_TOML=signoff/atu_slice_34.toml R31_TOP_TOML=signoff/atu_top_34.toml \
  R31_SLICE_RUN=r34-slice-full R31_TOP_RUN=r34-top-full CHECKS_BUILD=$(REPO_DIR)/build/checks-3.4 \
  CORRELATION_DIR=$(REPO_DIR)/build/correlation-3.4

SIGNOFF_FLOW_3_4 := slice-platform compact-slice eco2-source r32-source r33-source r34-source compact-top r33-slice \
  r34-slice-equivalence signoff-run-r34-slice r34-top r34-top-views r34-top-spares signoff-run-r34-top handoff-3.4
R34_CHECKS_AS_31 := $(patsubst %-3.1,%-3.4,$(filter-out check-four-state-3.1 check-no-256x128-slice-3.1, \
  $(filter %-3.1,$(SIGNOFF_CHECKS_3_1))))
SIGNOFF_CHECKS_3_4 := check-four-state-3.4 check-no-256x128-slice-3.4 $(R34_CHECKS_AS_31) $(filter-out %-3.1,$(SIGNOFF_CHECKS_3_1)) \
  check-handoff-sdc-3.4 check-handoff-sdc-3.4-bad check-teardown-tests-3.4 check-teardown-tests-3.3-bad \
  check-sweep-share-bad check-teardown-tests-3.2-bad check-teardown-tests-3.1-bad

.PHONY: signoff-3.4 signoff-checks-3.4 signoff-run-r34-slice signoff-run-r34-top $(R34_CHECKS_AS_31) \
  check-four-state-3.4 check-no-256x128-slice-3.4 check-teardown-tests-3.4 check-teardown-tests-3.3-bad \
  check-sweep-share-bad

signoff-3.4:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_4) $(SIGNOFF_CHECKS_3_4))

signoff-checks-3.4:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_4))

# The top's run reads the report of the slice's run.
signoff-run-r34-slice signoff-run-r34-top:
	+$(R34_MAKE) $(subst r34,r31,$@)

$(R34_CHECKS_AS_31):
	+$(R34_MAKE) $(patsubst %-3.4,%-3.1,$@)

check-no-256x128-slice-3.4:
	+$(R34_MAKE) check-no-256x128-slice-3.1 COMPACT_SLICE_SYNTH=$(R33_SLICE_SYNTH)

# Four-state simulation of both levels on revision 3 with the teardown and dispatch patches
R34_CHECKS_BUILD := $(REPO_DIR)/build/checks-3.4

check-four-state-3.4:
	mkdir -p $(R34_CHECKS_BUILD)/four_state_patch
	cat $(R34_RTL_PATCHES) > $(R34_CHECKS_BUILD)/four_state_patch/rtl_r34.patch
	+$(CHECK_MAKE) sim-four-state CHECKS_BUILD=$(R34_CHECKS_BUILD) FOUR_STATE_PATCH=$(R34_CHECKS_BUILD)/four_state_patch/rtl_r34.patch

# The teardown tests
# On the RTL of release 3.4 every test must pass. On that of release 3.3 the tests of a command
# behind another tenant's full input queue must fail and the controls pass (35 misses, which leave
# the input queue a slot, and the two tests of release 3.3's own fault).
TEARDOWN_OTHER_TESTS := teardown_other_input_full context_write_other_input_full
TEARDOWN_OTHER_CONTROL_TESTS := teardown_other_input_full_35 $(TEARDOWN_INPUT_FULL_TESTS)

check-teardown-tests-3.4: r34-source
	$(call teardown_tests,$(R34_CHECKS_BUILD)/teardown_3.4,atu_top_34,passed,$(TEARDOWN_FAULT_TESTS) \
	  $(TEARDOWN_INPUT_FULL_TESTS) $(TEARDOWN_OTHER_TESTS) $(TEARDOWN_SWEEP_TESTS),$(TEARDOWN_CONTROL_TESTS) \
	  teardown_other_input_full_35)

# The share of a busy slice that a teardown's sweep takes
# On 3.4's RTL with a sweep that forces a slot in every cycle it is not granted
# (tests/cases/sweep_slot_unpaced.patch), the test must fail, and the teardown under a stream and
# the walker's control must still pass.
TEARDOWN_SWEEP_TESTS := teardown_sweep_share
SWEEP_FAULT_SOURCE := $(R34_CHECKS_BUILD)/sweep_fault/source

check-sweep-share-bad: r34-source
	rm -rf $(SWEEP_FAULT_SOURCE)
	mkdir -p $(SWEEP_FAULT_SOURCE)
	cp -r $(REPO_DIR)/build/r34/source/. $(SWEEP_FAULT_SOURCE)
	patch -p1 -d $(SWEEP_FAULT_SOURCE) < $(REPO_DIR)/tests/cases/sweep_slot_unpaced.patch
	$(call teardown_tests,$(R34_CHECKS_BUILD)/sweep_fault/runs,atu_top_34,failed,$(TEARDOWN_SWEEP_TESTS), \
	  teardown_stream $(TEARDOWN_CONTROL_TESTS),build/r34/source/ $(SWEEP_FAULT_SOURCE)/)

check-teardown-tests-3.3-bad: r33-source
	$(call teardown_tests,$(R34_CHECKS_BUILD)/teardown_3.3,atu_top_33,failed,$(TEARDOWN_OTHER_TESTS), \
	  $(TEARDOWN_OTHER_CONTROL_TESTS))
