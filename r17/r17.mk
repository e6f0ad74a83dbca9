# ============================================================================
# r17.mk - release 1.7: the 983.04 MHz grade of release 1.6
# ============================================================================

# Release 1.7 builds release 1.6's RTL, unchanged, from synthesis to GDS at
# 1,017.3 ps in release 1.6's floorplan, with a clock tree built by plan
# around the gates. Every target of flow/flow.mk and flow/checks.mk runs on
# it as r17-TARGET, in build/r17.

R17_NAME      = penkridge_cfr_17
R17_BUILD     = $(FLOW_BUILD)/r17
R17_DESIGN    = $(PROJECT_ROOT)/r17/$(R17_NAME).json
R17_CONFIG    = $(PROJECT_ROOT)/r17/config.mk
R17_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(R17_DESIGN)"))["files"]))')

.PHONY: r17-rtl r17-rtl-compare

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

# Release 1.6's assembled RTL, copied whole. r17-rtl-compare shows it
# unchanged: every file of the design file byte for byte equal to release
# 1.6's, and no file more or less in either folder.
r17-rtl: $(R17_BUILD)/rtl/.copied

$(R17_BUILD)/rtl/.copied: $(R16_BUILD)/rtl/.patched
	rm -rf $(R17_BUILD)/rtl
	mkdir -p $(R17_BUILD)/rtl
	cp $(R16_BUILD)/rtl/*.sv $(R17_BUILD)/rtl/
	touch $@

r17-rtl-compare: r17-rtl
	@cd $(R17_BUILD)/rtl && ls *.sv > $(R17_BUILD)/rtl.r17.list
	@cd $(R16_BUILD)/rtl && ls *.sv > $(R17_BUILD)/rtl.r16.list
	@cmp $(R17_BUILD)/rtl.r16.list $(R17_BUILD)/rtl.r17.list \
	    || { echo "r17-rtl-compare: FAIL, the RTL folders of releases 1.6 and 1.7 hold different files"; exit 1; }
	@for file in $(R17_RTL_FILES); do \
	    cmp $(PROJECT_ROOT)/$$file $(R16_BUILD)/rtl/$$(basename $$file) \
	        || { echo "r17-rtl-compare: FAIL, $$file differs from release 1.6's"; exit 1; }; \
	done
	@echo "r17-rtl-compare: $(words $(R17_RTL_FILES)) files of release 1.7's design file equal release 1.6's byte for byte"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: r17-signoff-run r17-signoff-checks r17-power r17-handoff

R17_POWER_OUT ?= $(FLOW_BUILD)/power-window

r17-signoff-run: r17-rtl-compare
	$(SIGNOFF) run signoff/$(R17_NAME).toml $(SIGNOFF_ARGS)

# The block's own checks on the routed layout, taken as built: endpoint
# classes, hold buffers, spares, gates, the hand-off views with their read-in
# at 983.04 MHz, then the power of three cases, each held to the limit
r17-signoff-checks: r17-rtl
	$(MAKE) --no-print-directory -k signoff-checks hold-report path-classes spare-checks gate-report \
	    $(R17_CONTEXT) FINAL_GIVEN=1 PATHS_STAGE=final
	$(MAKE) --no-print-directory r17-power

r17-power: r17-rtl
	$(SLOT) $(MAKE) --no-print-directory power-window RELEASE=1.7 POWER_WINDOW_ROOT=$(FLOW_BUILD) \
	    POWER_WINDOW_OUT=$(R17_POWER_OUT) POWER_WINDOW_ARGS=--enforce-limit

r17-handoff: r17-final
	$(MAKE) --no-print-directory views spare-list $(R17_CONTEXT)

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------

# The grade's synthesis, floorplan and global placement, and the sign-off's
# check before routing on that placement
.PHONY: r17-ci

r17-ci: r17-rtl-compare
	$(MAKE) --no-print-directory synth global-place export-gp signoff-early $(R17_CONTEXT)

include $(PROJECT_ROOT)/r17/layout.mk
-include r17/verify.mk

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# Units, spares and density of the final layout, and the routed block with
# its clock tree
.PHONY: r17-picture

R17_PICTURES = $(R17_BUILD)/pictures

r17-picture: $(R17_BUILD)/final/penkridge_cfr.def
	mkdir -p $(R17_PICTURES)
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) LAYOUT_DEF=$< LAYOUT_WIDTH=1200 \
	    LAYOUT_PNG=$(R17_PICTURES)/units.png LAYOUT_SPARES_PNG=$(R17_PICTURES)/spares.png \
	    LAYOUT_DENSITY_PNG=$(R17_PICTURES)/density.png \
	    openroad -no_splash -exit $(PROJECT_ROOT)/scripts/layout_picture.tcl > $(R17_PICTURES)/units.log 2>&1 \
	    || { tail -n 20 $(R17_PICTURES)/units.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$< \
	    PICTURE_PNG=$(R17_PICTURES)/routed.png PICTURE_CLOCK_PNG=$(R17_PICTURES)/clock.png \
	    PICTURE_M7_PNG=$(R17_PICTURES)/m7.png \
	    openroad -no_splash -exit $(PROJECT_ROOT)/flow/finish_picture.tcl > $(R17_PICTURES)/routed.log 2>&1 \
	    || { tail -n 20 $(R17_PICTURES)/routed.log; exit 1; }
	ls $(R17_PICTURES)/*.png
