# ============================================================================
# lanes.mk - releases 1.5 and 1.6 built with three lanes
# ============================================================================

.PHONY: cases-lanes3 cases-lanes3-selftest

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

LANES3_BUILD  ?= $(FLOW_BUILD)/lanes3
LANES3_COUNT  ?= 3
LANES3_TB      = $(PROJECT_ROOT)/tb/penkridge_cfr_tb.sv $(PROJECT_ROOT)/tb/queue_monitor.sv
LANES3_TOPS    = penkridge_cfr_tb queue_monitor
LANES3_MODELS  = $(wildcard $(PROJECT_ROOT)/macros/*.v)

# Release 1.4's cases, release 1.5's, the phase resets and the trains of
# tests/cases/lanes. The short and random trains must fill the write queue.
LANES3_TRAINS  = lanes/full_files lanes/short_files lanes/random_files
LANES3_FULL    = lanes/short_files lanes/random_files
LANES3_BENCH   = $(patsubst +test=%,%,$(shell $(PYTHON) -c 'import json; \
                     print(" ".join(json.load(open("$(R16_DESIGN)"))["bench"]["plusargs"]))'))
LANES3_CASES   = $(LANES3_BENCH) $(addprefix r15/,$(R15_CASES)) r16/reset_phases $(LANES3_TRAINS)

# The top's default and the queue assertion as the RTL has them
LANES3_PARAMETER = parameter int LANES = 2
LANES3_ROOM      = queue_room: assert ({1'b0, queue_count} + {1'b0, push_count} - 4'(queue_pop) <= 4'(QUEUE_DEPTH));
LANES3_ROOM_OLD  = queue_room: assert ({1'b0, queue_count} + {1'b0, push_count} <= 4'(QUEUE_DEPTH));
LANES3_POP       = assign queue_pop = queue_count != 3'd0 && !write_valid;
LANES3_POP_LATE  = assign queue_pop = queue_count != 3'd0 && !write_valid && push_count == 3'd0;

# ----------------------------------------------------------------------------
# Copies and runs
# ----------------------------------------------------------------------------

# $(call lanes3_copy,RELEASE,NAME): the release's RTL in LANES3_BUILD/NAME/rtl,
# with the top's default lane count set to LANES3_COUNT
lanes3_copy = rm -rf $(LANES3_BUILD)/$(2) && mkdir -p $(LANES3_BUILD)/$(2) \
              && cp -r $($(1)_BUILD)/rtl $(LANES3_BUILD)/$(2)/rtl && rm -f $(LANES3_BUILD)/$(2)/rtl/.patched \
              && $(PYTHON) $(PROJECT_ROOT)/scripts/replace_once.py $(LANES3_BUILD)/$(2)/rtl/penkridge_cfr.sv \
                     "$(LANES3_PARAMETER)" "parameter int LANES = $(LANES3_COUNT)"

# $(call lanes3_files,RELEASE,NAME): the release's file list, in the copy
lanes3_files = $(patsubst $($(1)_BUILD)/rtl/%,$(LANES3_BUILD)/$(2)/rtl/%, \
                   $(abspath $(call r16_design_files,$($(1)_DESIGN))))

# $(call lanes3_runs,RELEASE,NAME,CASES): every case on the copy, built once.
# A run leaves NAME/CASE.log, with / in the case's name as _.
lanes3_runs = work=$(LANES3_BUILD)/$(2)/runs; rm -rf $$work; mkdir -p $$work; \
              for case in $(3); do echo "$$(echo $$case | tr / _) +test=$$case +period_ns=1.1626"; \
              done > $$work/runs.txt; \
              $(call four_state_cases,$$work,$(LANES3_TOPS), \
                  $(LANES3_MODELS) $(call lanes3_files,$(1),$(2)) $(LANES3_TB),$$work/runs.txt)

# $(call lanes3_field,LOG,FIELD): one figure of the monitor's summary
lanes3_field = $$(sed -n 's/^QUEUE summary.* $(2)=\([-0-9]*\).*/\1/p' $(1) 2> /dev/null)

# $(call lanes3_judge,NAME,CASES,FULL): a run passes on exit status 0 with
# BENCH PASS as its last bench line and the monitor's summary for
# LANES3_COUNT lanes, and each of FULL also with an occupancy of six. The
# monitor's lines and the simulator's own, which begin with "- ", are not
# bench lines.
lanes3_judge = work=$(LANES3_BUILD)/$(1)/runs; \
               for case in $(2); do \
                   log=$$work/$$(echo $$case | tr / _).log; status=$$(cat $${log%.log}.status 2> /dev/null); \
                   last=$$(grep -v -e '^QUEUE ' -e '^- ' $$log 2> /dev/null | tail -n 1); \
                   lanes=$(call lanes3_field,$$log,lanes); occupancy=$(call lanes3_field,$$log,occupancy_max); \
                   wanted=$$occupancy; for full in $(3); do [ $$full = $$case ] && wanted=6; done; \
                   if [ "$$status" = 0 ] && [ "$$last" = "BENCH PASS" ] && [ "$$lanes" = $(LANES3_COUNT) ] \
                      && [ -n "$$occupancy" ] && [ "$$occupancy" = "$$wanted" ]; then \
                       passed=$$((passed + 1)); \
                       printf '%-4s %-24s pass  occupancy %s, %4s cycles at six, %s pushes a cycle, %s waiting at a burst start\n' \
                           $(1) $$case $$occupancy $(call lanes3_field,$$log,full_cycles) \
                           $(call lanes3_field,$$log,pushes_max) $(call lanes3_field,$$log,burst_waiting_max); \
                   else \
                       failed=$$((failed + 1)); \
                       echo "$(1) $$case: FAIL, exit status $${status:-none}, last bench line '$$last'," \
                            "lanes $${lanes:-none}, occupancy $${occupancy:-none} (wanted $$wanted), see $$log"; \
                       [ -f $$log ] && grep -m 5 -E 'MISMATCH|BENCH|QUEUE FAIL|rror' $$log; \
                   fi; \
               done

# ----------------------------------------------------------------------------
# Every case with three lanes
# ----------------------------------------------------------------------------

# Releases 1.5 and 1.6 with LANES = 3, on every case of releases 1.4 to 1.6
# and the trains, with tb/queue_monitor.sv beside the locked testbench
cases-lanes3: r15-rtl r16-rtl
	@[ -n "$(LANES3_BENCH)" ] || { echo "cases-lanes3: no bench cases in $(R16_DESIGN)"; exit 1; }
	$(call lanes3_copy,R15,r15)
	$(call lanes3_copy,R16,r16)
	@$(call lanes3_runs,R15,r15,$(LANES3_CASES)); $(call lanes3_runs,R16,r16,$(LANES3_CASES)); \
	passed=0; failed=0; \
	$(call lanes3_judge,r15,$(LANES3_CASES),$(LANES3_FULL)); \
	$(call lanes3_judge,r16,$(LANES3_CASES),$(LANES3_FULL)); \
	echo "cases-lanes3: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$((2 * $(words $(LANES3_CASES)))) ]

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# The copies with queue_room in its form before the cycle's pop was counted
# must fail both full trains on the assertion alone, with the bench passing
# and the monitor seeing six and no more. A copy that pops no entry in a
# cycle with a push overfills the queue, and the monitor must stop the short
# trains on its own. A second edit of the lane count must be refused.
cases-lanes3-selftest: r15-rtl r16-rtl
	$(call lanes3_copy,R15,r15-room)
	$(call lanes3_copy,R16,r16-room)
	$(call lanes3_copy,R16,r16-pop)
	$(PYTHON) $(PROJECT_ROOT)/scripts/replace_once.py $(LANES3_BUILD)/r15-room/rtl/cfr_solver.sv \
	    "$(LANES3_ROOM)" "$(LANES3_ROOM_OLD)"
	$(PYTHON) $(PROJECT_ROOT)/scripts/replace_once.py $(LANES3_BUILD)/r16-room/rtl/cfr_solver.sv \
	    "$(LANES3_ROOM)" "$(LANES3_ROOM_OLD)"
	$(PYTHON) $(PROJECT_ROOT)/scripts/replace_once.py $(LANES3_BUILD)/r16-pop/rtl/cfr_solver.sv \
	    "$(LANES3_POP)" "$(LANES3_POP_LATE)"
	! $(PYTHON) $(PROJECT_ROOT)/scripts/replace_once.py $(LANES3_BUILD)/r16-pop/rtl/penkridge_cfr.sv \
	    "$(LANES3_PARAMETER)" "parameter int LANES = $(LANES3_COUNT)"
	@$(call lanes3_runs,R15,r15-room,$(LANES3_FULL)); $(call lanes3_runs,R16,r16-room,$(LANES3_FULL)); \
	$(call lanes3_runs,R16,r16-pop,lanes/short_files); \
	passed=0; failed=0; \
	for copy in r15-room r16-room; do \
	    for case in $(LANES3_FULL); do \
	        log=$(LANES3_BUILD)/$$copy/runs/$$(echo $$case | tr / _).log; \
	        status=$$(cat $${log%.log}.status 2> /dev/null); \
	        last=$$(grep -v -e '^QUEUE ' -e '^- ' $$log 2> /dev/null | tail -n 1); \
	        fired=$$($(call four_state_assertions,$$log) 2> /dev/null | grep -c -x 'queue_room'); \
	        others=$$($(call four_state_assertions,$$log) 2> /dev/null | grep -c -v -x 'queue_room'); \
	        if [ -n "$$status" ] && [ "$$status" != 0 ] && [ "$$last" = "BENCH PASS" ] \
	           && [ "$$fired" -gt 0 ] && [ "$$others" -eq 0 ] && ! grep -q '^QUEUE FAIL' $$log \
	           && [ "$(call lanes3_field,$$log,occupancy_max)" = 6 ]; then \
	            passed=$$((passed + 1)); \
	            echo "$$copy $$case: queue_room failed in $$fired cycles, no other check, as it must"; \
	        else \
	            failed=$$((failed + 1)); \
	            echo "$$copy $$case: did not fail on queue_room alone, exit status $${status:-none}," \
	                 "$$fired queue_room and $$others other assertion failures, see $$log"; \
	        fi; \
	    done; \
	done; \
	log=$(LANES3_BUILD)/r16-pop/runs/lanes_short_files.log; status=$$(cat $${log%.log}.status 2> /dev/null); \
	if [ -n "$$status" ] && [ "$$status" != 0 ] && grep -q '^QUEUE FAIL .*: occupancy 7 ' $$log; then \
	    passed=$$((passed + 1)); echo "r16-pop lanes/short_files: $$(grep -m 1 '^QUEUE FAIL' $$log), as it must"; \
	else \
	    failed=$$((failed + 1)); echo "r16-pop lanes/short_files: the monitor did not stop the run, see $$log"; \
	fi; \
	echo "cases-lanes3-selftest: $$passed as expected, $$failed not"; \
	[ $$failed -eq 0 ] && [ $$passed -eq $$((2 * $(words $(LANES3_FULL)) + 1)) ]
