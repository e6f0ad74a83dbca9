# ============================================================================
# r13.mk - release 1.3: release 1.1's function laid out afresh with spares
# ============================================================================

# Release 1.3 builds the RTL of release 1.1 (the frozen RTL with the memory
# clock gate patch of eco/) from synthesis to GDS at 1,162.6 ps by the
# grade's flow (the RTL's memory clock gates in the tree, SLVT recovery,
# congestion repair), inside release 1.1's outline, pins and power grid,
# with islands of spare cells. Every target of flow/flow.mk and
# flow/checks.mk runs on it as r13-TARGET, in build/r13, with the block's
# constraints and release 1.3's flow and sign-off configuration.
# R13_SPARES=0 builds it without spares in build/r13-nospares (run 801).

R13_NAME      = penkridge_cfr_13
R13_SPARES   ?= 1
R13_BUILD     = $(FLOW_BUILD)/r13$(if $(filter 0,$(R13_SPARES)),-nospares)
R13_DESIGN    = $(PROJECT_ROOT)/r13/$(R13_NAME).json
R13_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R13_DESIGN)"))["files"]))')
R13_CONFIG    = $(PROJECT_ROOT)/r13/config.mk

R13_CONTEXT   = FLOW_BUILD=$(R13_BUILD) RTL_FILES="$(R13_RTL_FILES)" \
                CONSTRAINTS=$(PROJECT_ROOT)/constraints \
                FLOW_CONFIG=$(R13_CONFIG) FLOW_EXTRA_INPUTS="$(R13_CONFIG)" R13_SPARES=$(R13_SPARES) \
                SIGNOFF_CONFIG=$(PROJECT_ROOT)/signoff/$(R13_NAME).toml VT_RECOVERY=1 \
                VIEWS_DESIGN_FILE=$(R13_DESIGN)

.PHONY: r13-rtl r13-signoff-run r13-signoff-checks

# The RTL of release 1.3 is release 1.1's patched copy.
r13-rtl: eco-rtl

# Sign-off of release 1.3, and the block's own checks on it with the endpoint
# classes of the final layout and the spare cell checks. The layout is taken
# as built.
r13-signoff-run: r13-rtl
	$(SIGNOFF) run signoff/$(R13_NAME).toml $(SIGNOFF_ARGS)

r13-signoff-checks: r13-rtl
	$(MAKE) --no-print-directory -k signoff-checks hold-report path-classes spare-checks \
	    $(R13_CONTEXT) FINAL_GIVEN=1 PATHS_STAGE=final

# make passes no -o to a sub-make: R13_KEEP="-o FILE ..." names the
# databases to keep when restarting at a later stage.
R13_KEEP     ?=

r13-%: r13-rtl
	$(MAKE) --no-print-directory $* $(R13_CONTEXT) $(R13_KEEP)
