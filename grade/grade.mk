# ============================================================================
# grade.mk - the 983.04 MHz speed grade of release 1.1
# ============================================================================

# The grade builds the RTL of release 1.1 (the frozen RTL with the memory
# clock gate patch of eco/) from synthesis to GDS at 1,017.3 ps, inside the
# outline, pins and power grid of the block. Every target of flow/flow.mk and
# flow/checks.mk runs on it as grade-TARGET, in build/g983, with the grade's
# constraints, flow configuration and sign-off configuration.

GRADE_NAME      = penkridge_cfr_983
GRADE_BUILD     = $(FLOW_BUILD)/g983
GRADE_DESIGN    = $(PROJECT_ROOT)/grade/$(GRADE_NAME).json
GRADE_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')
GRADE_CONFIG    = $(PROJECT_ROOT)/grade/config.mk

GRADE_CONTEXT   = FLOW_BUILD=$(GRADE_BUILD) RTL_FILES="$(GRADE_RTL_FILES)" \
                  CONSTRAINTS=$(PROJECT_ROOT)/constraints/$(GRADE_NAME) \
                  FLOW_CONFIG=$(GRADE_CONFIG) FLOW_EXTRA_INPUTS="$(GRADE_CONFIG)" \
                  SIGNOFF_CONFIG=$(PROJECT_ROOT)/signoff/$(GRADE_NAME).toml VT_RECOVERY=1 \
                  VIEWS_DESIGN_FILE=$(GRADE_DESIGN)

.PHONY: grade-rtl grade-signoff-run grade-signoff-checks

# The grade's RTL is release 1.1's patched copy.
grade-rtl: eco-rtl

# Sign-off of the grade, and the block's own checks on it with the endpoint
# classes of the final layout. The layout is taken as built.
grade-signoff-run: grade-rtl
	$(SIGNOFF) run signoff/$(GRADE_NAME).toml $(SIGNOFF_ARGS)

grade-signoff-checks: grade-rtl
	$(MAKE) --no-print-directory -k signoff-checks hold-report path-classes \
	    $(GRADE_CONTEXT) FINAL_GIVEN=1 PATHS_STAGE=final

grade-%: grade-rtl
	$(MAKE) --no-print-directory $* $(GRADE_CONTEXT)
