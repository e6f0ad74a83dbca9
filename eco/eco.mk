# ============================================================================
# eco.mk - first ECO: memory clock gates on the routed 1.0 block
# ============================================================================

ECO_NAME        = penkridge_cfr_eco1
ECO_BUILD       = $(FLOW_BUILD)/eco1
ECO_PATCH       = $(PROJECT_ROOT)/eco/memory_clock_gates.patch
ECO_DESIGN      = $(PROJECT_ROOT)/eco/$(ECO_NAME).json
ECO_CONFIG      = $(PROJECT_ROOT)/signoff/$(ECO_NAME).toml
ECO_RTL_FILES   = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_RTL_PATHS   = $(addprefix $(PROJECT_ROOT)/,$(ECO_RTL_FILES))

.PHONY: eco-rtl eco-synth

# ----------------------------------------------------------------------------
# Patched RTL
# ----------------------------------------------------------------------------

# The frozen RTL is copied and patched, so that rtl/ keeps building 1.0.
eco-rtl: $(ECO_BUILD)/rtl/.patched

$(ECO_BUILD)/rtl/.patched: $(RTL_PATHS) $(ECO_PATCH)
	rm -rf $(ECO_BUILD)/rtl
	mkdir -p $(ECO_BUILD)
	cp -r $(PROJECT_ROOT)/rtl $(ECO_BUILD)/rtl
	cd $(ECO_BUILD) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------

# The ECO's reference netlist. Its registers keep their 1.0 names, so the
# gates are the only new cells that the routed database must gain.
ECO_NETLIST     = $(ECO_BUILD)/synth/penkridge_cfr.v

eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): RTL_FILES = $(ECO_RTL_FILES)
$(ECO_NETLIST): $(ECO_BUILD)/rtl/.patched $(SDC_FILES) $(PROJECT_ROOT)/tools/synth.tcl
	$(call synthesize,$(ECO_BUILD)/synth,)
	$(synthesis_summary) $(ECO_BUILD)/synth
