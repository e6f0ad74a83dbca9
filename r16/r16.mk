# ============================================================================
# r16.mk - release 1.6: clock gating throughout
# ============================================================================

R16_NAME    = penkridge_cfr_16
R16_BUILD   = $(FLOW_BUILD)/r16
R16_DESIGN  = $(PROJECT_ROOT)/r16/$(R16_NAME).json
R16_UNITS   = $(wildcard $(PROJECT_ROOT)/r16/rtl/*.sv)
R16_PATCHES = $(sort $(wildcard $(PROJECT_ROOT)/r16/rtl/*.patch))
R16_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R16_DESIGN)"))["files"]))')

.PHONY: r16-rtl

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Release 1.5's RTL, with the rewritten units of r16/rtl in place of their
# release 1.5 files and the small changes applied as patches
r16-rtl: $(R16_BUILD)/rtl/.patched

$(R16_BUILD)/rtl/.patched: $(R15_BUILD)/rtl/.patched $(R16_UNITS) $(R16_PATCHES)
	rm -rf $(R16_BUILD)/rtl
	mkdir -p $(R16_BUILD)
	cp -r $(R15_BUILD)/rtl $(R16_BUILD)/rtl
	rm -f $(R16_BUILD)/rtl/.patched
	for unit in $(R16_UNITS); do cp $$unit $(R16_BUILD)/rtl/ || exit 1; done
	cd $(R16_BUILD) && for patch in $(R16_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
# ----------------------------------------------------------------------------
# Bench
# ----------------------------------------------------------------------------

# Lock, design and the locked bench of release 1.6 on release 1.4's cases,
# on the RTL
.PHONY: bench-r16

bench-r16: r16-rtl
	$(SIGNOFF) run signoff/$(R16_NAME).toml --only lock,design,bench -j 4 --out $(BUILD)/signoff/r16-bench

include $(PROJECT_ROOT)/r16/layout.mk
include $(PROJECT_ROOT)/r16/verify.mk
include $(PROJECT_ROOT)/r16/cases.mk
