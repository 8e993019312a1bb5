# Release 3.2: sign-off of both levels and the project's own checks
# Each step of release 3.1 runs in a make of its own with the files of 3.2 (tools/r32.mk): its
# configurations, run folders and check folders below, and its layouts. The steps keep 3.1's
# goals.

R32_AS_31_CHECKS = R31_RELEASE=3.2 R31_SLICE_TOML=signoff/atu_slice_32.toml R31_TOP_TOML=signoff/atu_top_32.toml \
  R31_SLICE_RUN=r32-slice-full R31_TOP_RUN=r32-top-full CHECKS_BUILD=$(REPO_DIR)/build/checks-3.2 \
  CORRELATION_DIR=$(REPO_DIR)/build/correlation-3.2

SIGNOFF_FLOW_3_2 := slice-platform compact-slice eco2-source r32-source compact-top r32-slice signoff-run-r32-slice \
  r32-top r32-top-views r32-top-spares signoff-run-r32-top handoff-3.2
R32_CHECKS_AS_31 := $(patsubst %-3.1,%-3.2,$(filter-out check-four-state-3.1 check-no-256x128-slice-3.1, \
  $(filter %-3.1,$(SIGNOFF_CHECKS_3_1))))
SIGNOFF_CHECKS_3_2 := check-four-state-3.2 check-no-256x128-slice-3.2 $(R32_CHECKS_AS_31) $(filter-out %-3.1,$(SIGNOFF_CHECKS_3_1)) \
  check-handoff-sdc-3.2 check-handoff-sdc-3.2-bad check-teardown-tests-3.2 check-teardown-tests-3.1-bad

.PHONY: signoff-3.2 signoff-checks-3.2 signoff-run-r32-slice signoff-run-r32-top $(R32_CHECKS_AS_31) \
  check-four-state-3.2 check-no-256x128-slice-3.2 check-teardown-tests-3.2 check-teardown-tests-3.1-bad

signoff-3.2:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_2) $(SIGNOFF_CHECKS_3_2))

signoff-checks-3.2:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_2))

# The top's run reads the report of the slice's run.
signoff-run-r32-slice signoff-run-r32-top:
	+$(R32_MAKE) $(subst r32,r31,$@)

$(R32_CHECKS_AS_31):
	+$(R32_MAKE) $(patsubst %-3.2,%-3.1,$@)

# No 256x128 macro in the 3.2 slice's own synthesized netlist either
check-no-256x128-slice-3.2:
	+$(R32_MAKE) check-no-256x128-slice-3.1 COMPACT_SLICE_SYNTH=$(R32_SLICE_SYNTH)

# Four-state simulation of both levels on revision 3 with the teardown patch
R32_CHECKS_BUILD := $(REPO_DIR)/build/checks-3.2

check-four-state-3.2:
	mkdir -p $(R32_CHECKS_BUILD)/four_state_patch
	cat $(ECO1_RTL_PATCH) $(ECO2_RTL_PATCH) $(R32_RTL_PATCH) > $(R32_CHECKS_BUILD)/four_state_patch/rtl_r32.patch
	+$(CHECK_MAKE) sim-four-state CHECKS_BUILD=$(R32_CHECKS_BUILD) FOUR_STATE_PATCH=$(R32_CHECKS_BUILD)/four_state_patch/rtl_r32.patch

# The teardown tests
# They run in the simulator (tools/sim.mk), with the file list of a top's bench, whose testbench
# copy holds them. Sign-off's own bench takes twelve runs at most, all taken, so the tests are a
# check of the project's, and an extra bench of both 3.2 configurations adds them to the coverage
# and mutant runs. On the RTL of release 3.2 every test must pass. On that of release 3.1 each
# test of a fault must fail and the control must pass, so the tests are seen to catch the faults
# that the 3.2 patch mends.
TEARDOWN_FAULT_TESTS := teardown_stream teardown_stream_own teardown_walker_held teardown_walker_held_28 \
  context_write_walker_held
TEARDOWN_CONTROL_TESTS := teardown_walker_held_24

check-teardown-tests-3.2: r32-source
	$(call teardown_tests,$(R32_CHECKS_BUILD)/teardown_3.2,atu_top_32,passed)

check-teardown-tests-3.1-bad: eco2-source
	$(call teardown_tests,$(R32_CHECKS_BUILD)/teardown_3.1,atu_top_31,failed)
