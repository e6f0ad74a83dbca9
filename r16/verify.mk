# ============================================================================
# verify.mk - release 1.6's gate checks, enable mutants and proof table
# ============================================================================

include $(PROJECT_ROOT)/tools/r16_checks.mk

.PHONY: r16-shadow checks-r16 checks-r16-selftest enable-mutants-r16 gate-proof-r16 \
        reset-random-r16-checked long-status-r16-checked long-random-r16-checked

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

R16_VERIFY_BUILD ?= $(R16_BUILD)/verify
R16_SHADOW        = $(R16_VERIFY_BUILD)/shadow
R16_BANKS        ?= $(PROJECT_ROOT)/r16/checks/banks.tsv
R16_SURVIVORS    ?= $(PROJECT_ROOT)/r16/checks/survivors.tsv
R16_PROOFS       ?= $(R16_PROOF_BUILD)/gate_proof.tsv

# Each run of the simulator keeps about two cores busy, so two at a time
# stay within four.
GATE_CHECKS_JOBS ?= 2

gate_checks = $(PYTHON) scripts/gate_checks.py --shadow $(R16_SHADOW) --design r16/$(R16_NAME).json \
              --jobs $(GATE_CHECKS_JOBS)

# The design's cases, release 1.5's five and those of r16/cases.mk
R16_CHECK_CASES = $(patsubst +test=%,%,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(R16_DESIGN)"))["bench"]["plusargs"]))')) \
                  $(addprefix r15/,$(R15_CASES)) $(R16_CASES)
R16_CHECK_RUNS  = $(foreach case,$(R16_CHECK_CASES),--run +test=$(case))

# ----------------------------------------------------------------------------
# Lockstep copy and bank checks
# ----------------------------------------------------------------------------

# Release 1.5 renamed to penkridge_cfr15 and one check a row of banks.tsv.
# A row whose register, gate or clock does not match the RTL stops here.
r16-shadow: r15-rtl r16-rtl
	$(PYTHON) scripts/shadow_rtl.py --banks $(R16_BANKS) --out $(R16_SHADOW)

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# The locked testbench on R16_CHECK_CASES with the checker beside it. A bank
# whose reader condition holds in none of them fails.
checks-r16: r16-shadow
	$(gate_checks) --require-reads $(R16_CHECK_RUNS) --out $(R16_VERIFY_BUILD)/checks

# Reset runs from random start states, both releases drawn from the seed.
# The runs are the plain target's (R16_RANDOM_RUNS of r16/cases.mk), or
# release 1.5's where that file does not set them.
reset-random-r16-checked: r16-shadow
	$(gate_checks) --seeds $(RANDOM_SEEDS) --out $(R16_VERIFY_BUILD)/reset-random \
	    $(foreach run,$(or $(R16_RANDOM_RUNS),$(R15_RANDOM_RUNS)),--run +test=$(run))

# ----------------------------------------------------------------------------
# Long runs, outside CI
# ----------------------------------------------------------------------------

long-status-r16-checked: r16-shadow $(LONG_STATUS_BUILD)/case-$(LONG_STATUS_RELEASE)/long_status.exp
	$(gate_checks) --bench long_status_tb --bench-file tb/long_status_tb.sv --jobs 1 \
	    --timeout $(LONG_STATUS_SECONDS) --out $(R16_VERIFY_BUILD)/long-status \
	    --run "+stim=$(LONG_STATUS_BUILD)/case-$(LONG_STATUS_RELEASE)/long_status.stim \
	           +exp=$(LONG_STATUS_BUILD)/case-$(LONG_STATUS_RELEASE)/long_status.exp"

long-random-r16-checked: r16-shadow $(LONG_RANDOM_CASE)/long_random.exp
	$(gate_checks) --bench long_random_tb --bench-file tb/long_random_tb.sv --jobs 1 \
	    --timeout $(LONG_RANDOM_SECONDS) --out $(R16_VERIFY_BUILD)/long-random \
	    --run "+stim=$(LONG_RANDOM_CASE)/long_random.stim +exp=$(LONG_RANDOM_CASE)/long_random.exp"

# ----------------------------------------------------------------------------
# Enable mutants
# ----------------------------------------------------------------------------

# Each new gate's enable delayed by a cycle and with the first cycle of each
# run dropped, on R16_CHECK_CASES. A survivor needs its reason in
# survivors.tsv.
enable-mutants-r16: r16-shadow
	$(PYTHON) scripts/enable_mutants.py --shadow $(R16_SHADOW) --design r16/$(R16_NAME).json \
	    --reasons $(R16_SURVIVORS) $(R16_CHECK_RUNS) --out $(R16_VERIFY_BUILD)/mutants

# ----------------------------------------------------------------------------
# Checker self-test
# ----------------------------------------------------------------------------

# Three bad inputs, each of which must fail: a row naming a register that
# does not exist, a reader condition naming a signal that does not exist,
# and a delayed enable of R16_SELFTEST_GATE on R16_SELFTEST_CASE, which the
# checker must report as a bank that differs.
R16_SELFTEST        = $(R16_VERIFY_BUILD)/selftest
R16_SELFTEST_GATE  ?= cfr_loader\.g_stage\.u_clock_gate
R16_SELFTEST_CASE  ?= r14/workload
R16_SELFTEST_BANK   = $(shell awk -F'\t' 'NR > 1 && $$4 == "checker" { print $$1 "\t" $$2 "\t%s\t" $$4 "\t" $$5; exit }' $(R16_BANKS))

checks-r16-selftest: r16-shadow
	rm -rf $(R16_SELFTEST)
	mkdir -p $(R16_SELFTEST)
	cp $(R16_BANKS) $(R16_SELFTEST)/missing_register.tsv
	printf 'u_solver\tno_such_register\t1\tchecker\tu_context_gate\n' >> $(R16_SELFTEST)/missing_register.tsv
	! $(PYTHON) scripts/shadow_rtl.py --banks $(R16_SELFTEST)/missing_register.tsv \
	    --out $(R16_SELFTEST)/missing_register > $(R16_SELFTEST)/missing_register.log 2>&1
	grep 'u_solver.no_such_register is no register of release 1.6' $(R16_SELFTEST)/missing_register.log
	cp $(R16_BANKS) $(R16_SELFTEST)/missing_signal.tsv
	printf '$(R16_SELFTEST_BANK)\n' 'no_such_signal' >> $(R16_SELFTEST)/missing_signal.tsv
	$(PYTHON) scripts/shadow_rtl.py --banks $(R16_SELFTEST)/missing_signal.tsv --out $(R16_SELFTEST)/missing_signal
	! $(PYTHON) scripts/gate_checks.py --shadow $(R16_SELFTEST)/missing_signal --design r16/$(R16_NAME).json \
	    --run +test=$(R16_SELFTEST_CASE) --out $(R16_SELFTEST)/missing_signal/runs
	grep -m 3 -i 'no_such_signal' $(R16_SELFTEST)/missing_signal/runs/*.log
	$(PYTHON) scripts/enable_mutants.py --shadow $(R16_SHADOW) --out $(R16_SELFTEST)/wrong_enable \
	    --write '$(R16_SELFTEST_GATE)' delay
	! $(gate_checks) --rtl $(R16_SELFTEST)/wrong_enable/rtl --run +test=$(R16_SELFTEST_CASE) \
	    --out $(R16_SELFTEST)/wrong_enable/runs
	grep -m 3 '^GATE CHECK FAIL bank' $(R16_SELFTEST)/wrong_enable/runs/*.log
	@echo "checks-r16-selftest: the three bad inputs failed as they must"

# ----------------------------------------------------------------------------
# Proof table
# ----------------------------------------------------------------------------

# Every gated register of release 1.6, proved (R16_PROOFS, the proof's
# result file) or covered by a checker row that the runs of checks-r16 saw
# read and pass
gate-proof-r16: r15-rtl r16-rtl
	$(PYTHON) scripts/gate_proof_report.py --banks $(R16_BANKS) --checks $(R16_VERIFY_BUILD)/checks/banks.tsv \
	    $(if $(R16_PROOFS),--proofs $(R16_PROOFS)) --out $(R16_VERIFY_BUILD)/proof
