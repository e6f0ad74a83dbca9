# ============================================================================
# units.mk - gatesyn call for the per-unit synthesis
# ============================================================================

# $(call synthesize_units,OUT,FILES,KEEP,THREADS[,TOP,SDC]): netlist and
# reports in OUT, with the modules in KEEP kept apart (all for every
# module). TOP and SDC default to the block's.
define synthesize_units
	mkdir -p $(1)
	cd $(PROJECT_ROOT) && TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	    SYNTH_TOP=$(or $(5),penkridge_cfr) SYNTH_FILES="$(2)" \
	    SYNTH_SDC=$(or $(6),$(PROJECT_ROOT)/constraints/penkridge_cfr.func.sdc) SYNTH_OUT=$(1) \
	    SYNTH_THREADS=$(4) SYNTH_KEEP_HIERARCHY="$(3)" \
	    gatesyn tools/synth_units.tcl > $(1)/synth.log 2>&1 \
	    || { tail -n 40 $(1)/synth.log; exit 1; }
	grep -E 'ERROR|FLOW-04[0-2]|PROOF-001' $(1)/synth.log || true
endef
