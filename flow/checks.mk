# ============================================================================
# checks.mk - own checks of the block and its hand-off views
# ============================================================================

CHECKS_HOME        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ifndef PROJECT_ROOT
include $(CHECKS_HOME)/flow.mk
endif
include $(PROJECT_ROOT)/tools/simulation.mk

# ----------------------------------------------------------------------------
# Inputs and build folders
# ----------------------------------------------------------------------------

CHECKS_BUILD        = $(FLOW_BUILD)/checks
HANDOFF_BUILD       = $(FLOW_BUILD)/handoff
FINAL_BLOCK         = $(FLOW_BUILD)/final/penkridge_cfr
FINAL_BLOCK_DEF     = $(FINAL_BLOCK).def
FINAL_BLOCK_GDS     = $(FINAL_BLOCK).gds
FINAL_BLOCK_NETLIST = $(FINAL_BLOCK).v

# The routing stage writes the final block with its target final. Here that
# runs only when a file is missing, and make signoff runs it every time.
$(FINAL_BLOCK_DEF) $(FINAL_BLOCK_GDS) $(FINAL_BLOCK_NETLIST) &:
	$(MAKE) --no-print-directory -C $(PROJECT_ROOT) final

CELL_MODELS         = $(CHECKS_BUILD)/cells/cells.f
MACRO_MODELS        = $(addprefix $(PROJECT_ROOT)/macros/, \
                          fakeregfile_128x64.v fakeram7_256x32.v fakeregfile_64x64.v fakeram7_64x28.v)
RTL_MODELS          = $(MACRO_MODELS) $(PROJECT_ROOT)/macros/ICGx1_ASAP7_75t_L.v

XCHECK_TB           = $(PROJECT_ROOT)/tb/xcheck_tb.sv
SCAN_TB             = $(PROJECT_ROOT)/tb/scan_shift_tb.sv
# Any stitched netlist serves, from global placement on
SCAN_NETLIST       ?= $(FINAL_BLOCK_NETLIST)
SCAN_REPORT        ?= $(ORFS_REPORTS)/scan_chains.txt
TECH_LEF            = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

.PHONY: xcheck xcheck-rtl xcheck-synth xcheck-final xcheck-selftest \
        scan-check scan-check-selftest views lef-check lef-check-selftest \
        views-check views-check-selftest layout-checks layout-floorplan \
        layout-rf-distance layout-slvt checks-selftest signoff-checks \
        pin-table pin-table-check readin readin-pins readin-timing readin-timing-corner \
        readin-route readin-layout readin-selftest

# $(call expect_pass,WORK,LINE): follows a run, which must exit 0 and print LINE
expect_pass = || { grep -v '^SUMMARY' $(1)/sim.log | tail -n 20; echo "failed, see $(1)/sim.log"; exit 1; }; \
              grep -qx '$(2)' $(1)/sim.log || { echo "no '$(2)' in $(1)/sim.log"; exit 1; }; \
              grep '^SUMMARY' $(1)/sim.log

# $(call expect_fail,WORK,MESSAGE): follows a run on a broken input, which
# must fail and say MESSAGE
expect_fail = && { echo "passed a broken input, see $(1)/sim.log"; exit 1; }; \
              grep -q '$(2)' $(1)/sim.log || { echo "failed without '$(2)', see $(1)/sim.log"; exit 1; }; \
              echo "failed on the broken input, as it should: $$(grep -m1 '$(2)' $(1)/sim.log)"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(CELL_MODELS): $(PROJECT_ROOT)/scripts/cell_models.py
	python3 $< $(dir $@) --flow-home $(FLOW_HOME)

# ----------------------------------------------------------------------------
# Control outputs from an unknown start
# ----------------------------------------------------------------------------

xcheck: xcheck-rtl xcheck-synth

xcheck-rtl: $(RTL_PATHS) $(XCHECK_TB)
	$(call four_state_run,$(CHECKS_BUILD)/xcheck/rtl,xcheck_tb,$(RTL_MODELS) $(RTL_PATHS) $(XCHECK_TB)) \
	$(call expect_pass,$(CHECKS_BUILD)/xcheck/rtl,XCHECK PASS)

xcheck-synth: $(NETLIST) $(CELL_MODELS) $(XCHECK_TB)
	$(call four_state_run,$(CHECKS_BUILD)/xcheck/synth,xcheck_tb,-f $(CELL_MODELS) $(MACRO_MODELS) $(NETLIST) $(XCHECK_TB)) \
	$(call expect_pass,$(CHECKS_BUILD)/xcheck/synth,XCHECK PASS)

xcheck-final: $(FINAL_BLOCK_NETLIST) $(CELL_MODELS) $(XCHECK_TB)
	$(call four_state_run,$(CHECKS_BUILD)/xcheck/final,xcheck_tb,-f $(CELL_MODELS) $(MACRO_MODELS) $(FINAL_BLOCK_NETLIST) $(XCHECK_TB)) \
	$(call expect_pass,$(CHECKS_BUILD)/xcheck/final,XCHECK PASS)

# The egress's port register of m_axis_tvalid loses its reset in a copy.
# XCHECK_EGRESS names the egress whose ports the release's RTL expects.
XCHECK_FAULT        = $(CHECKS_BUILD)/xcheck/selftest
XCHECK_EGRESS      ?= $(PROJECT_ROOT)/rtl/cfr_egress.sv

xcheck-selftest: $(RTL_PATHS) $(XCHECK_TB)
	mkdir -p $(XCHECK_FAULT)
	sed "/m_axis_tvalid <= 1'b0;/d" $(XCHECK_EGRESS) > $(XCHECK_FAULT)/cfr_egress.sv
	! cmp -s $(XCHECK_EGRESS) $(XCHECK_FAULT)/cfr_egress.sv
	$(call four_state_run,$(XCHECK_FAULT),xcheck_tb,$(RTL_MODELS) \
	    $(filter-out %/cfr_egress.sv,$(RTL_PATHS)) $(XCHECK_FAULT)/cfr_egress.sv $(XCHECK_TB)) \
	$(call expect_fail,$(XCHECK_FAULT),tvalid x)

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------

scan-check: $(SCAN_NETLIST) $(SCAN_REPORT) $(CELL_MODELS) $(SCAN_TB)
	mkdir -p $(CHECKS_BUILD)/scan
	python3 $(PROJECT_ROOT)/scripts/check_scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) \
	    $(CHECKS_BUILD)/scan/chains.f
	$(call four_state_run,$(CHECKS_BUILD)/scan,scan_shift_tb,-f $(CELL_MODELS) $(MACRO_MODELS) \
	    $(SCAN_NETLIST) $(SCAN_TB) -f $(CHECKS_BUILD)/scan/chains.f) \
	$(call expect_pass,$(CHECKS_BUILD)/scan,SCAN PASS)

# The middle flop of chain 3 takes a constant on its scan input in a copy.
SCAN_FAULT          = $(CHECKS_BUILD)/scan/selftest

scan-check-selftest: $(SCAN_NETLIST) $(SCAN_REPORT) $(CELL_MODELS) $(SCAN_TB)
	mkdir -p $(SCAN_FAULT)
	python3 $(PROJECT_ROOT)/scripts/check_scan_shift.py $(SCAN_NETLIST) $(SCAN_REPORT) \
	    $(SCAN_FAULT)/chains.f --cut 3 --cut-out $(SCAN_FAULT)/cut.v
	$(call four_state_run,$(SCAN_FAULT),scan_shift_tb,-f $(CELL_MODELS) $(MACRO_MODELS) \
	    $(SCAN_FAULT)/cut.v $(SCAN_TB) -f $(SCAN_FAULT)/chains.f) \
	$(call expect_fail,$(SCAN_FAULT),SCAN chain 3)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_THREADS    ?= 4
HANDOFF_DESIGN     ?= $(FINAL_BLOCK_DEF)
HANDOFF_SCRIPT     ?= $(PROJECT_ROOT)/flow/handoff.tcl
HANDOFF_VIEWS       = $(addprefix $(HANDOFF_BUILD)/penkridge_cfr., \
                          lef slow.lib fast.lib slow.spef fast.spef func.sdc shift.sdc v gds)

# $(call handoff_step,STEP): one session of flow/handoff.tcl, which must exit
# 0 and close its log with the step's line, so that a session cut short
# without an error still fails.
define handoff_step
	mkdir -p $(HANDOFF_BUILD)
	$(ORFS) run RUN_SCRIPT=$(HANDOFF_SCRIPT) RUN_LOG_NAME_STEM=handoff_$(1) \
	    NUM_CORES=$(HANDOFF_THREADS) HANDOFF_STEP=$(1) HANDOFF_DESIGN=$(HANDOFF_DESIGN) \
	    HANDOFF_DIR=$(HANDOFF_BUILD) > $(HANDOFF_BUILD)/handoff_$(1).log 2>&1 \
	    || { tail -n 20 $(HANDOFF_BUILD)/handoff_$(1).log; exit 1; }
	grep -q '^handoff: $(1) written' $(HANDOFF_BUILD)/handoff_$(1).log \
	    || { tail -n 20 $(HANDOFF_BUILD)/handoff_$(1).log; exit 1; }
endef

# The views of the block in FLOW_BUILD, with their checks and read-in. make
# handoff picks the release (eco/eco.mk).
views: $(HANDOFF_VIEWS) lef-check views-check pin-table-check readin

# One corner a session, and the mode constraints after the slow parasitics
$(HANDOFF_BUILD)/penkridge_cfr.slow.lib $(HANDOFF_BUILD)/penkridge_cfr.slow.spef &: \
        $(HANDOFF_DESIGN) $(HANDOFF_SCRIPT) $(SDC_FILES) $(PROJECT_ROOT)/scripts/derate_liberty.py
	$(call handoff_step,slow)

$(HANDOFF_BUILD)/penkridge_cfr.fast.lib $(HANDOFF_BUILD)/penkridge_cfr.fast.spef &: \
        $(HANDOFF_DESIGN) $(HANDOFF_SCRIPT) $(SDC_FILES) $(PROJECT_ROOT)/scripts/derate_liberty.py \
        | $(HANDOFF_BUILD)/penkridge_cfr.slow.lib
	$(call handoff_step,fast)

$(HANDOFF_BUILD)/penkridge_cfr.%.sdc: $(HANDOFF_BUILD)/penkridge_cfr.slow.spef $(SDC_FILES) \
        | $(HANDOFF_BUILD)/penkridge_cfr.fast.lib
	$(call handoff_step,$*)

$(HANDOFF_BUILD)/penkridge_cfr.lef: $(HANDOFF_DESIGN) $(HANDOFF_SCRIPT) \
        $(PROJECT_ROOT)/flow/floorplan.tcl
	$(call handoff_step,lef)

$(HANDOFF_BUILD)/penkridge_cfr.v: $(FINAL_BLOCK_NETLIST)
	mkdir -p $(HANDOFF_BUILD)
	cp $< $@

$(HANDOFF_BUILD)/penkridge_cfr.gds: $(FINAL_BLOCK_GDS)
	mkdir -p $(HANDOFF_BUILD)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks of the views
# ----------------------------------------------------------------------------

LEF_CHECK           = python3 $(PROJECT_ROOT)/scripts/check_lef_bands.py --config $(FLOW_CONFIG)
VIEWS_CHECK         = python3 $(PROJECT_ROOT)/scripts/check_views.py
# The design file of the configuration whose views are checked: the top's
# name and the functional period (a speed grade passes its own)
VIEWS_DESIGN_FILE  ?= $(PROJECT_ROOT)/design.json

lef-check: $(HANDOFF_BUILD)/penkridge_cfr.lef $(FINAL_BLOCK_DEF)
	$(LEF_CHECK) $< $(FINAL_BLOCK_DEF) $(TECH_LEF)

# The abstract as written, before M7 is opened, must fail on the bands, and
# one without its M7 obstruction on the block's own wires.
LEF_FAULTS          = $(HANDOFF_BUILD)/work/lef_selftest

lef-check-selftest: $(HANDOFF_BUILD)/penkridge_cfr.lef $(FINAL_BLOCK_DEF)
	mkdir -p $(LEF_FAULTS)
	awk '/^ *OBS/ {obs = 1} obs && /LAYER M7 ;/ {skip = 1; next} skip && /LAYER/ {skip = 0} !skip' \
	    $(HANDOFF_BUILD)/penkridge_cfr.lef > $(LEF_FAULTS)/open.lef
	cp $(HANDOFF_BUILD)/work/penkridge_cfr.closed.lef $(LEF_FAULTS)/closed.lef
	for fault in closed:"FAIL bands open" open:"FAIL wires covered"; do \
	    lef=$(LEF_FAULTS)/$${fault%%:*}.lef; log=$${lef%.lef}.log; \
	    if $(LEF_CHECK) $$lef $(FINAL_BLOCK_DEF) $(TECH_LEF) > $$log 2>&1; \
	    then echo "the band check passed $$lef"; exit 1; fi; \
	    grep "$${fault#*:}" $$log || { echo "the band check failed on $$lef without naming it"; exit 1; }; \
	done

views-check: $(HANDOFF_VIEWS)
	$(VIEWS_CHECK) $(HANDOFF_BUILD) $(VIEWS_DESIGN_FILE)

# A fast view that is a copy of the slow one must fail, and so must the
# views against a design file whose functional period is 100 ps longer.
views-check-selftest: $(HANDOFF_VIEWS)
	rm -rf $(HANDOFF_BUILD)/work/same_corner
	mkdir -p $(HANDOFF_BUILD)/work/same_corner
	ln -s $(HANDOFF_VIEWS) $(HANDOFF_BUILD)/work/same_corner
	rm $(HANDOFF_BUILD)/work/same_corner/penkridge_cfr.fast.lib
	sed 's/penkridge_cfr_slow/penkridge_cfr_fast/' $(HANDOFF_BUILD)/penkridge_cfr.slow.lib \
	    > $(HANDOFF_BUILD)/work/same_corner/penkridge_cfr.fast.lib
	if $(VIEWS_CHECK) $(HANDOFF_BUILD)/work/same_corner $(VIEWS_DESIGN_FILE) \
	        > $(HANDOFF_BUILD)/work/views_selftest.log 2>&1; \
	then echo "the views check passed a fast view equal to the slow one"; exit 1; fi
	grep 'FAIL corners' $(HANDOFF_BUILD)/work/views_selftest.log
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    [clock.update(period_ns=round(clock["period_ns"] + 0.1, 4)) for clock in design["clocks"]]; \
	    json.dump(design, open(sys.argv[2], "w"))' $(VIEWS_DESIGN_FILE) $(HANDOFF_BUILD)/work/other_period.json
	if $(VIEWS_CHECK) $(HANDOFF_BUILD) $(HANDOFF_BUILD)/work/other_period.json \
	        > $(HANDOFF_BUILD)/work/views_selftest_period.log 2>&1; \
	then echo "the views check passed a func SDC of another period than the design file's"; exit 1; fi
	grep 'FAIL func constraints' $(HANDOFF_BUILD)/work/views_selftest_period.log

# ----------------------------------------------------------------------------
# Pin table of the abstract
# ----------------------------------------------------------------------------

PIN_TABLE          ?= $(PROJECT_ROOT)/doc/pin_table.rst
PIN_TABLE_LEF      ?= $(HANDOFF_BUILD)/penkridge_cfr.lef
PIN_TABLE_SHOWN    ?= build/handoff/penkridge_cfr.lef
PIN_TABLE_RUN       = python3 $(PROJECT_ROOT)/scripts/pin_table.py --shown-as $(PIN_TABLE_SHOWN)

pin-table: $(PIN_TABLE_LEF)
	$(PIN_TABLE_RUN) $< --write $(PIN_TABLE)

pin-table-check: $(PIN_TABLE_LEF)
	$(PIN_TABLE_RUN) $< --check $(PIN_TABLE)

# ----------------------------------------------------------------------------
# Read-in of the views at a top
# ----------------------------------------------------------------------------

# The fixture top holds the block as a hard macro, faces its pins with ports
# under its budgets, and carries the neighbour-path bus over it. The views
# are read from READIN_VIEWS as delivered, beside the kit's own files.
READIN_VIEWS       ?= $(HANDOFF_BUILD)
READIN_BUILD       ?= $(HANDOFF_BUILD)/readin
READIN_CORNERS     ?= slow fast
READIN_TOP          = cfr_path_top
READIN_FIXTURES     = $(PROJECT_ROOT)/tests/fixtures
# A release with another band count takes a netlist of its own (its bus has
# two nets a band), written by scripts/fixture_top.py.
READIN_TOP_NETLIST ?= $(READIN_FIXTURES)/$(READIN_TOP).v
READIN_BLOCK_SPEF   = $(FLOW_BUILD)/final/penkridge_cfr.spef
# The top clocks the block at the functional period of its design file, in
# ps: 1162.6 for the block, 1017.3 for the 983.04 MHz grade.
READIN_PERIOD      ?= $(shell python3 -c 'import json, sys; \
                          print("%g" % round(1000 * [clock["period_ns"] for clock in json.load(open(sys.argv[1]))["clocks"] \
                                                     if clock["port"] == "clk"][0], 3))' $(VIEWS_DESIGN_FILE))
KIT_DIR             = $(FLOW_HOME)/platforms/asap7
KIT_LAYOUT_TECH     = $(KIT_DIR)/KLayout/asap7.lyt
KIT_CELL_LEF        = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
# The block's cells are LVT and SLVT, the top's buffers LVT.
KIT_GDS             = $(foreach vt,L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call readin_run,SCRIPT,LOG,CLOSING,VARIABLES): one session, which must
# exit 0 and close its log with the line CLOSING
define readin_run
	mkdir -p $(READIN_BUILD)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/$(1) RUN_LOG_NAME_STEM=$(basename $(notdir $(2))) \
	    NUM_CORES=$(HANDOFF_THREADS) READIN_VIEWS=$(READIN_VIEWS) READIN_DIR=$(READIN_BUILD) \
	    READIN_TOP=$(READIN_TOP) READIN_TOP_NETLIST=$(READIN_TOP_NETLIST) \
	    READIN_TOP_SDC=$(READIN_FIXTURES)/$(READIN_TOP).sdc READIN_PERIOD=$(READIN_PERIOD) \
	    READIN_BLOCK_ODB=$(FINAL_ODB) \
	    READIN_BLOCK_SPEF=$(READIN_BLOCK_SPEF) $(4) > $(2) 2>&1 \
	    || { grep '^readin' $(2); tail -n 5 $(2); exit 1; }
	grep '^readin' $(2)
	grep -q '^$(3)' $(2) || { tail -n 5 $(2); exit 1; }
endef

readin:
	$(MAKE) --no-print-directory -k readin-pins readin-timing readin-route readin-layout

readin-pins: $(READIN_VIEWS)/penkridge_cfr.lef
	python3 $(PROJECT_ROOT)/scripts/pin_table.py $< --interface $(PROJECT_ROOT)/doc/interface.rst

# Every corner is judged before the target fails.
readin-timing:
	status=0; for corner in $(READIN_CORNERS); do \
	    $(MAKE) --no-print-directory readin-timing-corner READIN_CORNER=$$corner || status=1; \
	done; exit $$status

# One corner, in sessions of its own on the block and at the top
READIN_CORNER      ?= slow
READIN_BLOCK_TIMING = $(READIN_BUILD)/block.$(READIN_CORNER).rpt
READIN_TOP_TIMING   = $(READIN_BUILD)/top.$(READIN_CORNER).rpt

readin-timing-corner: $(FINAL_ODB) $(READIN_BLOCK_SPEF)
	$(call readin_run,readin_timing.tcl,$(READIN_BUILD)/readin_block_$(READIN_CORNER).log,readin timing: block,READIN_SIDE=block READIN_CORNER=$(READIN_CORNER) READIN_REPORT=$(READIN_BLOCK_TIMING))
	$(call readin_run,readin_timing.tcl,$(READIN_BUILD)/readin_top_$(READIN_CORNER).log,readin timing: top,READIN_SIDE=top READIN_CORNER=$(READIN_CORNER) READIN_REPORT=$(READIN_TOP_TIMING) READIN_BLOCK_REPORT=$(READIN_BLOCK_TIMING))
	python3 $(PROJECT_ROOT)/scripts/compare_pin_slacks.py $(READIN_BLOCK_TIMING) $(READIN_TOP_TIMING) \
	    --corner $(READIN_CORNER) > $(READIN_BUILD)/timing.$(READIN_CORNER).txt \
	    || { grep -A 10 'timing $(READIN_CORNER):' $(READIN_BUILD)/timing.$(READIN_CORNER).txt; exit 1; }
	grep 'timing $(READIN_CORNER):' $(READIN_BUILD)/timing.$(READIN_CORNER).txt

readin-route:
	$(call readin_run,readin_route.tcl,$(READIN_BUILD)/readin_route.log,readin route: bus routed,)

readin-layout: readin-route $(READIN_VIEWS)/penkridge_cfr.gds
	$(PYTHON_EXE) $(PROJECT_ROOT)/scripts/merge_top_gds.py $(READIN_BUILD)/$(READIN_TOP).def $(READIN_TOP) \
	    $(READIN_VIEWS)/penkridge_cfr.gds $(READIN_BUILD)/$(READIN_TOP).gds --lyt $(KIT_LAYOUT_TECH) \
	    --lef $(TECH_LEF) $(KIT_CELL_LEF) $(READIN_VIEWS)/penkridge_cfr.lef --gds $(KIT_GDS) \
	    > $(READIN_BUILD)/layout.txt 2>&1; \
	    status=$$?; grep -v '^Warning: DEF UNITS' $(READIN_BUILD)/layout.txt; exit $$status

# Each fault in a copy of the views must fail its part of the read-in and be
# named: FAULT:PART:MESSAGE. A copy links to the delivered views but for the
# one file that it breaks. Band 20 of the abstract lies from 93.696 to
# 95.200 um. The shifted setup of s_axis_tlast, 10 ps, lies twice the
# timing part's tolerance away from the block's own.
READIN_FAULTS       = $(HANDOFF_BUILD)/work/readin_selftest
READIN_CASES        = liberty_pin:readin-timing:"missing from the slow timing view" \
                      fast_as_slow:readin-timing:"FAIL timing fast" \
                      setup_shift:readin-timing:"s_axis_tlast setup -" \
                      closed_band:readin-route:"band 20" \
                      pin_layer:readin-pins:"FAIL pin edges" \
                      pin_moved:pin-table-check:"FAIL pin table" \
                      cell_changed:readin-layout:"differs between"

readin-selftest: $(HANDOFF_VIEWS)
	rm -rf $(READIN_FAULTS)
	for case in $(READIN_CASES); do \
	    mkdir -p $(READIN_FAULTS)/$${case%%:*} && ln -s $(HANDOFF_VIEWS) $(READIN_FAULTS)/$${case%%:*}; \
	done
	cd $(READIN_FAULTS)/liberty_pin && rm penkridge_cfr.slow.lib \
	    && sed 's/pin("s_axis_tvalid")/pin("s_axis_tvalid_renamed")/' $(HANDOFF_BUILD)/penkridge_cfr.slow.lib \
	        > penkridge_cfr.slow.lib
	cd $(READIN_FAULTS)/fast_as_slow && rm penkridge_cfr.fast.lib \
	    && sed 's/penkridge_cfr_slow/penkridge_cfr_fast/' $(HANDOFF_BUILD)/penkridge_cfr.slow.lib \
	        > penkridge_cfr.fast.lib
	cd $(READIN_FAULTS)/setup_shift && rm penkridge_cfr.slow.lib \
	    && awk '/^ *pin\(/ {pin = /pin\("s_axis_tlast"\)/; setup = 0} pin && /timing_type :/ {setup = /setup_rising/} \
	            pin && setup && /^ *(values\()?"/ { \
	                line = ""; rest = $$0; \
	                while (match(rest, /-?[0-9]+(\.[0-9]+)?/)) { \
	                    line = line substr(rest, 1, RSTART - 1) sprintf("%.2f", substr(rest, RSTART, RLENGTH) + 10); \
	                    rest = substr(rest, RSTART + RLENGTH); \
	                } \
	                $$0 = line rest; shifted++; \
	            } {print} END {exit !shifted}' \
	        $(HANDOFF_BUILD)/penkridge_cfr.slow.lib > penkridge_cfr.slow.lib
	cd $(READIN_FAULTS)/closed_band && rm penkridge_cfr.lef \
	    && awk '/^ *SIZE / {height = $$4} \
	            obs && /^ *LAYER M7 ;/ {print; printf "     RECT  93.624 0.000 95.272 %s ;\n", height; next} \
	            /^ *OBS/ {obs = 1} {print}' $(HANDOFF_BUILD)/penkridge_cfr.lef > penkridge_cfr.lef
	cd $(READIN_FAULTS)/pin_layer && rm penkridge_cfr.lef \
	    && awk '/PIN rst_n/ {pin = 1} pin && /LAYER M4/ {sub("M4", "M3"); pin = 0} {print}' \
	        $(HANDOFF_BUILD)/penkridge_cfr.lef > penkridge_cfr.lef
	cd $(READIN_FAULTS)/pin_moved && rm penkridge_cfr.lef \
	    && awk '/PIN rst_n/ {pin = 1} pin && /^ *RECT/ {$$3 = sprintf("%.3f", $$3 + 0.048); \
	            $$5 = sprintf("%.3f", $$5 + 0.048); pin = 0} {print}' \
	        $(HANDOFF_BUILD)/penkridge_cfr.lef > penkridge_cfr.lef
	cd $(READIN_FAULTS)/cell_changed && rm penkridge_cfr.gds \
	    && $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	        layout.cell("BUFx2_ASAP7_75t_L").shapes(layout.layer(19, 0)).insert(db.Box(0, 0, 72, 72)); \
	        layout.write(sys.argv[2])' $(HANDOFF_BUILD)/penkridge_cfr.gds penkridge_cfr.gds
	for case in $(READIN_CASES); do \
	    fault=$${case%%:*}; rest=$${case#*:}; part=$${rest%%:*}; message=$${rest#*:}; \
	    folder=$(READIN_FAULTS)/$$fault; \
	    if $(MAKE) --no-print-directory $$part READIN_VIEWS=$$folder READIN_BUILD=$$folder/out \
	            PIN_TABLE_LEF=$$folder/penkridge_cfr.lef > $$folder/selftest.log 2>&1; \
	    then echo "the read-in passed a broken input: $$fault"; exit 1; fi; \
	    grep -q "$$message" $$folder/selftest.log \
	        || { echo "the read-in failed on $$fault without '$$message', see $$folder/selftest.log"; exit 1; }; \
	    echo "the read-in failed on $$fault, as it should: $$(grep -m1 "$$message" $$folder/selftest.log)"; \
	done

# ----------------------------------------------------------------------------
# Layout checks of the routed block
# ----------------------------------------------------------------------------

layout-checks: layout-floorplan layout-rf-distance layout-slvt

layout-floorplan: $(FINAL_BLOCK_DEF)
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py $< --config $(FLOW_CONFIG)

layout-rf-distance: $(FINAL_BLOCK_DEF)
	python3 $(PROJECT_ROOT)/scripts/check_rf_distance.py $<

layout-slvt: $(FINAL_BLOCK_DEF)
	python3 $(PROJECT_ROOT)/scripts/check_vt_mix.py $<

# ----------------------------------------------------------------------------
# Spare cells of a release that carries them
# ----------------------------------------------------------------------------

# Every cell of the core within SPARE_REACH_UM (Manhattan) of a spare of
# every kind, the islands alike, and every spare tied within its island
# with its outputs free. The self-test breaks a copy of the DEF three ways.
SPARE_REACH_UM      = 30
SPARE_LEFS          = $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                      $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                      $(addprefix $(KIT_DIR)/lef/,fakeregfile_128x64.lef fakeram7_256x32.lef \
                          fakeregfile_64x64.lef fakeram7_64x28.lef)
SPARE_LIST          = $(HANDOFF_BUILD)/penkridge_cfr.spares.csv

# A release made by a metal-only fix names its map: its spares must be wired
# as the map says, every other spare tied, and the reach is measured over the
# unused ones.
SPARE_USED         ?=
SPARE_USED_ARGS     = $(if $(SPARE_USED),--used $(SPARE_USED))

.PHONY: spare-checks spare-list

spare-checks: $(FINAL_BLOCK_DEF)
	python3 $(PROJECT_ROOT)/scripts/check_spares.py --def $< --reach $(SPARE_REACH_UM) --lef $(SPARE_LEFS) $(SPARE_USED_ARGS)
	python3 $(PROJECT_ROOT)/scripts/check_spares.py --def $< --reach $(SPARE_REACH_UM) --lef $(SPARE_LEFS) \
	    $(SPARE_USED_ARGS) --selftest $(CHECKS_BUILD)/spares/selftest

# The list goes with the views, and must name the delivered netlist's spares.
spare-list: $(FINAL_BLOCK_DEF) $(HANDOFF_BUILD)/penkridge_cfr.v
	python3 $(PROJECT_ROOT)/scripts/spare_list.py --def $< --lef $(SPARE_LEFS) --out $(SPARE_LIST) \
	    --netlist $(HANDOFF_BUILD)/penkridge_cfr.v $(SPARE_USED_ARGS)

# ----------------------------------------------------------------------------
# Every own check after sign-off
# ----------------------------------------------------------------------------

checks-selftest: xcheck-selftest scan-check-selftest lef-check-selftest views-check-selftest \
                 readin-selftest

signoff-checks: xcheck xcheck-final scan-check layout-checks views checks-selftest
