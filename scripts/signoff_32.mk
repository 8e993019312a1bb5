# Release 3.2: sign-off of both levels and the project's own checks
# Each step of release 3.1 runs in a make of its own with the files of 3.2 (tools/r32.mk): its
# configurations, run folders and check folders below, and its layouts. The steps keep 3.1's
# goals.

R32_AS_31_CHECKS = R31_SLICE_TOML=signoff/atu_slice_32.toml R31_TOP_TOML=signoff/atu_top_32.toml \
  R31_SLICE_RUN=r32-slice-full R31_TOP_RUN=r32-top-full CHECKS_BUILD=$(REPO_DIR)/build/checks-3.2 \
  CORRELATION_DIR=$(REPO_DIR)/build/correlation-3.2

SIGNOFF_FLOW_3_2 := slice-platform compact-slice eco2-source r32-source compact-top r32-slice signoff-run-r32-slice \
  r32-top r32-top-views r32-top-spares signoff-run-r32-top handoff-3.2
R32_CHECKS_AS_31 := $(patsubst %-3.1,%-3.2,$(filter %-3.1,$(SIGNOFF_CHECKS_3_1)))
SIGNOFF_CHECKS_3_2 := $(R32_CHECKS_AS_31) $(filter-out %-3.1,$(SIGNOFF_CHECKS_3_1)) check-handoff-sdc-3.2 \
  check-handoff-sdc-3.2-bad

.PHONY: signoff-3.2 signoff-checks-3.2 signoff-run-r32-slice signoff-run-r32-top $(R32_CHECKS_AS_31)

signoff-3.2:
	+@$(call signoff_steps,$(SIGNOFF_FLOW_3_2) $(SIGNOFF_CHECKS_3_2))

signoff-checks-3.2:
	+@$(call signoff_steps,$(SIGNOFF_CHECKS_3_2))

# The top's run reads the report of the slice's run.
signoff-run-r32-slice signoff-run-r32-top:
	+$(R32_MAKE) $(subst r32,r31,$@)

$(R32_CHECKS_AS_31):
	+$(R32_MAKE) $(patsubst %-3.2,%-3.1,$@)
