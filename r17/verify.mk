# ============================================================================
# verify.mk - release 1.7's netlists on the locked cases
# ============================================================================

.PHONY: netlist-cases-r17 netlist-cases-r17-selftest

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

R17_CASES_BUILD  ?= $(R17_BUILD)/netlist-cases
R17_CELL_MODELS   = $(R17_CASES_BUILD)/cells/cells.f
R17_NETLISTS     ?= synth:$(R17_BUILD)/synth/penkridge_cfr.v final:$(R17_BUILD)/final/penkridge_cfr.v
R17_PERIOD        = $(shell python3 -c 'import json; print("%g" % [clock["period_ns"] for clock in \
                        json.load(open("$(R17_DESIGN)"))["clocks"] if clock["port"] == "clk"][0])')

# The design's cases, release 1.5's five and the phase resets
R17_BENCH_CASES   = $(patsubst +test=%,%,$(shell python3 -c 'import json; \
                        print(" ".join(json.load(open("$(R17_DESIGN)"))["bench"]["plusargs"]))'))
R17_NETLIST_CASES ?= $(R17_BENCH_CASES) $(addprefix r15/,$(R15_CASES)) r16/reset_phases

# A log is named by the case's last two path parts, r14/workload as
# r14_workload.
r17_case_name = $$(echo $(1) | awk -F/ '{ print (NF > 1 ? $$(NF - 1) "_" : "") $$NF }')

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

$(R17_CELL_MODELS): $(PROJECT_ROOT)/scripts/cell_models.py
	python3 $< $(dir $@) --flow-home $(FLOW_HOME)

# ----------------------------------------------------------------------------
# Cases on the synthesized and routed netlists
# ----------------------------------------------------------------------------

# Each netlist is copied first, because the layout may write a new one
# during the runs, and then built once for all its cases. A run passes on
# exit status 0 with BENCH PASS as the last line that does not begin with
# "- ". A missing netlist or a run without a result counts as failed. The
# kit's cell models hold the clock gate cell too, so of the macro models only
# the four memories are read (MACRO_MODELS of flow/checks.mk).
netlist-cases-r17: $(R17_CELL_MODELS)
	@[ -n "$(R17_BENCH_CASES)" ] || { echo "netlist-cases-r17: no bench cases in $(R17_DESIGN)"; exit 1; }
	@[ -n "$(R17_PERIOD)" ] || { echo "netlist-cases-r17: no clock period in $(R17_DESIGN)"; exit 1; }
	@cd $(PROJECT_ROOT); passed=0; failed=0; \
	for netlist in $(R17_NETLISTS); do \
	    kind=$${netlist%%:*}; file=$${netlist#*:}; work=$(R17_CASES_BUILD)/$$kind; \
	    rm -rf $$work; mkdir -p $$work; \
	    if [ -s $$file ] && cp $$file $$work/penkridge_cfr.v; then \
	        echo "netlist $$kind: $$file, written $$(date -r $$file '+%F %T'), md5 $$(md5sum < $$work/penkridge_cfr.v | cut -c 1-12)"; \
	        for case in $(R17_NETLIST_CASES); do \
	            echo "$(call r17_case_name,$$case) +test=$$case +period_ns=$(R17_PERIOD)"; \
	        done > $$work/runs.txt; \
	        $(call four_state_cases,$$work,penkridge_cfr_tb,-f $(R17_CELL_MODELS) $(MACRO_MODELS) \
	            $$work/penkridge_cfr.v $(PROJECT_ROOT)/tb/penkridge_cfr_tb.sv,$$work/runs.txt); \
	    else \
	        echo "netlist $$kind: $$file is missing or empty"; \
	    fi; \
	    for case in $(R17_NETLIST_CASES); do \
	        log=$$work/$(call r17_case_name,$$case).log; status=$$(cat $${log%.log}.status 2> /dev/null); \
	        if [ "$$status" = 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
	            passed=$$((passed + 1)); echo "netlist $$kind case $$case: pass"; \
	        else \
	            failed=$$((failed + 1)); echo "netlist $$kind case $$case: FAIL, exit status $${status:-none}, see $$log"; \
	            [ -f $$log ] && grep -m 5 -E 'MISMATCH|BENCH|rror' $$log; \
	        fi; \
	    done; \
	done; \
	echo "netlist-cases-r17: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ] \
	    && [ $$passed -eq $$(( $(words $(R17_NETLISTS)) * $(words $(R17_NETLIST_CASES)) )) ]

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# R17_SELFTEST_CASE on the synthesized netlist, once from an exact copy of its
# files, which must pass, and once with one data bit flipped in the first
# fully compared output word of its expected file, which must fail on that
# word. The bench opens its cases below tests/cases, hence the relative name.
R17_SELFTEST        = $(R17_CASES_BUILD)/selftest
R17_SELFTEST_CASE  ?= r14/workload
R17_SELFTEST_CASES  = $(R17_SELFTEST)/cases/$(notdir $(R17_SELFTEST_CASE))
R17_SELFTEST_NAME   = ../../$(shell realpath -s -m --relative-to=$(PROJECT_ROOT) $(R17_SELFTEST_CASES))
R17_SELFTEST_RUNS   = $(R17_SELFTEST_NAME)/same $(R17_SELFTEST_NAME)/changed

netlist-cases-r17-selftest: $(R17_CELL_MODELS)
	rm -rf $(R17_SELFTEST)
	mkdir -p $(R17_SELFTEST_CASES)
	cp $(PROJECT_ROOT)/tests/cases/$(R17_SELFTEST_CASE).stim $(R17_SELFTEST_CASES)/same.stim
	cp $(PROJECT_ROOT)/tests/cases/$(R17_SELFTEST_CASE).exp $(R17_SELFTEST_CASES)/same.exp
	cp $(PROJECT_ROOT)/tests/cases/$(R17_SELFTEST_CASE).stim $(R17_SELFTEST_CASES)/changed.stim
	awk '!/^\/\// && header++ && !done && substr($$0, 9, 8) == "ffffffff" { \
	         digit = index("0123456789abcdef", substr($$0, 24, 1)) - 1; \
	         $$0 = substr($$0, 1, 23) substr("1032547698badcfe", digit + 1, 1); done = 1 } \
	     { print } END { exit !done }' \
	    $(PROJECT_ROOT)/tests/cases/$(R17_SELFTEST_CASE).exp > $(R17_SELFTEST_CASES)/changed.exp
	[ $$(diff $(R17_SELFTEST_CASES)/same.exp $(R17_SELFTEST_CASES)/changed.exp | grep -c '^>') -eq 1 ]
	if $(MAKE) --no-print-directory netlist-cases-r17 R17_CASES_BUILD=$(R17_SELFTEST) \
	        R17_CELL_MODELS=$(R17_CELL_MODELS) R17_NETLISTS=synth:$(R17_BUILD)/synth/penkridge_cfr.v \
	        R17_NETLIST_CASES="$(R17_SELFTEST_RUNS)" > $(R17_SELFTEST)/check.log 2>&1; \
	then cat $(R17_SELFTEST)/check.log; echo "netlist-cases-r17-selftest: the check passed a changed expected word"; exit 1; fi
	cat $(R17_SELFTEST)/check.log
	grep -qxF 'netlist synth case $(R17_SELFTEST_NAME)/same: pass' $(R17_SELFTEST)/check.log \
	    || { echo "netlist-cases-r17-selftest: the unchanged copy did not pass"; exit 1; }
	grep -qF 'netlist synth case $(R17_SELFTEST_NAME)/changed: FAIL' $(R17_SELFTEST)/check.log \
	    || { echo "netlist-cases-r17-selftest: the changed copy did not fail"; exit 1; }
	grep -q '^MISMATCH' $(R17_SELFTEST)/synth/$(notdir $(R17_SELFTEST_CASE))_changed.log \
	    || { echo "netlist-cases-r17-selftest: the changed copy failed without a mismatch"; exit 1; }
	@echo "netlist-cases-r17-selftest: the changed expected word failed, as it must"

# ----------------------------------------------------------------------------
# Merge of the split gate's copies
# ----------------------------------------------------------------------------

.PHONY: r17-merge-gates-selftest

R17_MERGE          ?= python3 $(PROJECT_ROOT)/scripts/merge_gate_copies.py
R17_MERGE_NETLIST  ?= $(R17_BUILD)/flow/results/asap7/penkridge_cfr/base/6_final.v
R17_MERGE_SELFTEST  = $(R17_BUILD)/equivalence/merge-selftest
R17_MERGE_NOCOPY    = u_ingress.u_window_gate.u_icg
R17_MERGE_ABSENT    = u_loader.u_window_gate.u_absent
R17_MERGE_FAULTS    = enable:"ENA reaches .*, the gate's ENA reaches" \
                      polarity:"ENA reaches .* with the opposite polarity" \
                      test:"SE reaches .*, the gate's SE reaches" \
                      clock:"CLK reaches .* (driven by ICG" \
                      inverted:"CLK reaches .* (driven by INV" \
                      cell:"is AND2x2_ASAP7_75t_L, not a clock gate" \
                      load:"drives pin D of" \
                      nocopy:"has no copies" \
                      absent:"no instance"

# The merge must refuse, with one line and exit status 1, seven broken
# copies of the routed netlist and two wrong gate names. In each copy the
# gate's last copy is broken in one way: its ENA on another gate's enable,
# its ENA through one more inverter, its SE on the enable, its CLK on another
# gate's output, its CLK through an inverter, an AND gate in its place, and
# its output on a register's D pin. The names are a gate without copies and
# one that does not exist. On the routed netlist itself the merge must pass.
r17-merge-gates-selftest:
	test -s $(R17_MERGE_NETLIST) || { echo "r17-merge-gates-selftest: no $(R17_MERGE_NETLIST)"; exit 1; }
	rm -rf $(R17_MERGE_SELFTEST)
	mkdir -p $(R17_MERGE_SELFTEST)
	$(R17_MERGE) --break $(R17_MERGE_NETLIST) $(R17_MERGE_SELFTEST) $(R17_MERGE_GATES)
	for pair in $(R17_MERGE_FAULTS); do \
	    fault=$${pair%%:*}; message=$${pair#*:}; \
	    netlist=$(R17_MERGE_SELFTEST)/$$fault.v; gates="$(R17_MERGE_GATES)"; \
	    case $$fault in \
	        nocopy) netlist=$(R17_MERGE_NETLIST); gates=$(R17_MERGE_NOCOPY) ;; \
	        absent) netlist=$(R17_MERGE_NETLIST); gates=$(R17_MERGE_ABSENT) ;; \
	    esac; \
	    log=$(R17_MERGE_SELFTEST)/$$fault.log; output=$(R17_MERGE_SELFTEST)/$$fault.merged.v; \
	    status=0; $(R17_MERGE) $$netlist $$output $$gates > $$log 2>&1 || status=$$?; \
	    if [ $$status -eq 0 ] || [ -e $$output ]; then cat $$log; echo "merge passed the $$fault case"; exit 1; fi; \
	    if [ $$status -ne 1 ] || [ $$(wc -l < $$log) -ne 1 ] \
	        || ! grep -q "^merge gate copies: REFUSED, .*$$message" $$log; then \
	        cat $$log; echo "merge failed on the $$fault case without naming it (exit status $$status)"; exit 1; fi; \
	    echo "$$fault: $$(cat $$log)"; \
	done
	$(R17_MERGE) $(R17_MERGE_NETLIST) $(R17_MERGE_SELFTEST)/merged.v $(R17_MERGE_GATES)
	@echo "r17-merge-gates-selftest: 9 cases refused, the routed netlist merged"
