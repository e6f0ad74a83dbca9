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

# ----------------------------------------------------------------------------
# Sign-off and hand-off
# ----------------------------------------------------------------------------

# Sign-off of release 1.6, and the block's own checks on it with the endpoint
# classes, the hold buffers, the spares, the gates' record of the routed
# block and the power of three cases over the whole run and the steady part,
# each held to the limit. The layout is taken as built.
.PHONY: r16-signoff-run r16-signoff-checks r16-handoff r16-power

R16_POWER_OUT ?= $(FLOW_BUILD)/power-window
SLOT          ?=

r16-signoff-run: r16-rtl
	$(SIGNOFF) run signoff/$(R16_NAME).toml $(SIGNOFF_ARGS)

r16-signoff-checks: r16-rtl
	$(MAKE) --no-print-directory -k signoff-checks hold-report path-classes spare-checks gate-report \
	    $(R16_CONTEXT) FINAL_GIVEN=1 PATHS_STAGE=final
	$(MAKE) --no-print-directory r16-power

r16-power: r16-rtl
	$(SLOT) $(MAKE) --no-print-directory power-window RELEASE=1.6 POWER_WINDOW_ROOT=$(FLOW_BUILD) \
	    POWER_WINDOW_OUT=$(R16_POWER_OUT) POWER_WINDOW_ARGS=--enforce-limit

r16-handoff: r16-final
	$(MAKE) --no-print-directory views spare-list $(R16_CONTEXT)

# Units, spares and density of the final layout, and the routed block
.PHONY: r16-picture

R16_PICTURES = $(R16_BUILD)/pictures

r16-picture: $(R16_BUILD)/final/penkridge_cfr.def
	mkdir -p $(R16_PICTURES)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_WIDTH=1200 \
	    LAYOUT_PNG=$(R16_PICTURES)/units.png LAYOUT_SPARES_PNG=$(R16_PICTURES)/spares.png \
	    LAYOUT_DENSITY_PNG=$(R16_PICTURES)/density.png \
	    openroad -no_splash -exit $(PROJECT_ROOT)/scripts/layout_picture.tcl > $(R16_PICTURES)/units.log 2>&1 \
	    || { tail -n 20 $(R16_PICTURES)/units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< \
	    PICTURE_PNG=$(R16_PICTURES)/routed.png PICTURE_CLOCK_PNG=$(R16_PICTURES)/clock.png \
	    PICTURE_M7_PNG=$(R16_PICTURES)/m7.png \
	    openroad -no_splash -exit $(PROJECT_ROOT)/flow/finish_picture.tcl > $(R16_PICTURES)/routed.log 2>&1 \
	    || { tail -n 20 $(R16_PICTURES)/routed.log; exit 1; }
	ls $(R16_PICTURES)/*.png

include $(PROJECT_ROOT)/r16/layout.mk
include $(PROJECT_ROOT)/r16/verify.mk
include $(PROJECT_ROOT)/r16/cases.mk
include $(PROJECT_ROOT)/r16/proof.mk
include $(PROJECT_ROOT)/r16/lanes.mk
