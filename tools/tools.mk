# ============================================================================
# tools.mk - programs of the flow and how they are called
# ============================================================================

# Variables only: this file is read both by the project's make and by the
# layout flow's make (through flow/config.mk).

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------

export OPENROAD_EXE ?= $(shell command -v laypnr)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_THREADS ?= 4

# $(call synthesize,OUT,LANES): netlist, reference, stages and reports in OUT.
# LANES empty keeps the RTL's default.
define synthesize
	mkdir -p $(1)
	cd $(PROJECT_ROOT) && TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) \
	    SYNTH_TOP=penkridge_cfr SYNTH_FILES="$(RTL_FILES)" \
	    SYNTH_SDC=$(or $(CONSTRAINTS),constraints)/penkridge_cfr.func.sdc SYNTH_OUT=$(1) \
	    SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_LANES=$(2) \
	    gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -n 40 $(1)/synth.log; exit 1; }
	grep -E 'ERROR|FLOW-04[0-2]|PROOF-001' $(1)/synth.log || true
endef

# $(call synthesis_summary,FOLDERS...): one line of figures for each run
synthesis_summary = python3 $(PROJECT_ROOT)/tools/synth_summary.py

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

EQCHECK_THREADS ?= 4
EQCHECK_BUDGET  ?= 1800

# EQUIV_CLONED_GATES=allow lets the proof pair registers behind copies of one
# clock gate. No release sets it: release 1.7's copies of its split window
# gate are merged back onto the gate before its proof (EQUIV_MERGE_GATES).
EQUIV_CLONED_GATES ?= refuse

# $(call check_equivalence,WORK,NETLIST,SYNTH_DIR[,scan]): exit 0 only if equal
define check_equivalence
	cd $(PROJECT_ROOT) && TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) SYNTH_FILES="$(RTL_FILES)" \
	    EQCHECK_THREADS=$(EQCHECK_THREADS) EQCHECK_BUDGET=$(EQCHECK_BUDGET) \
	    EQCHECK_CLONED_GATES=$(EQUIV_CLONED_GATES) \
	    tools/eqcheck.sh $(1) $(2) $(3) $(4)
endef
