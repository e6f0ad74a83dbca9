# ============================================================================
# power_window.mk - routed netlist activity and power per window
# ============================================================================

PYTHON             ?= python3
BUILD              ?= build
POWER_WINDOW_ROOT  ?= $(BUILD)
POWER_WINDOW_OUT   ?= $(BUILD)/power-window
POWER_WINDOW_CASES ?= r14/workload r14/crowded r14/random
POWER_WINDOW_JOBS  ?= 4
POWER_WINDOW_ARGS  ?=

# RELEASE on the command line names the release, as for make handoff. The
# handoff's own default (eco/eco.mk) does not apply here.
POWER_WINDOW_RELEASE = $(if $(filter command line environment,$(origin RELEASE)),$(RELEASE),1.5)

.PHONY: power-window power-window-build power-window-case

# The routed block of RELEASE (rNN/final under POWER_WINDOW_ROOT) on three
# cases, each over the whole run and over the steady part, with tables in
# POWER_WINDOW_OUT/RELEASE
power-window:
	$(PYTHON) scripts/power_window.py --release $(POWER_WINDOW_RELEASE) --root $(POWER_WINDOW_ROOT) \
	    --out $(POWER_WINDOW_OUT) --cases $(POWER_WINDOW_CASES) --jobs $(POWER_WINDOW_JOBS) \
	    $(POWER_WINDOW_ARGS)

# ----------------------------------------------------------------------------
# Simulator commands, called by scripts/power_window.py
# ----------------------------------------------------------------------------

# The routed netlist with the kit's cell models, the testbench and the
# window top, built once in WINDOW_WORK from the file list WINDOW_FILES.
# Names that begin with an underscore are traced too, because the netlist
# names most of its nets and cells that way.
WINDOW_THREADS ?= 4

power-window-build:
	cd $(WINDOW_WORK) && TMPDIR=/tmp poppy verilate --cc --exe --build --timing \
	    --trace-saif --trace-underscore --x-assign unique --x-initial unique \
	    -Wno-fatal -Wno-lint -Wno-style -j $(WINDOW_THREADS) \
	    --top-module power_window_top -Mdir obj -o window_sim -f $(WINDOW_FILES) \
	    > $(WINDOW_WORK)/build.log 2>&1

# One case over one span of cycles (WINDOW_TO = -1 runs to the end), run
# from the project root, where the testbench finds its case files, at the
# release's clock period (WINDOW_PERIOD, ns)
WINDOW_PERIOD ?= 1.1626

power-window-case:
	$(WINDOW_WORK)/obj/window_sim +verilator+rand+reset+2 +verilator+seed+1 \
	    +test=$(WINDOW_CASE) +period_ns=$(WINDOW_PERIOD) \
	    +power_window_from=$(WINDOW_FROM) +power_window_to=$(WINDOW_TO) \
	    +power_window_saif=$(WINDOW_SAIF) > $(WINDOW_LOG) 2>&1
