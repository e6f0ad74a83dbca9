# ============================================================================
# simulation.mk - simulator commands of the own checks and the reset runs
# ============================================================================

SIM_THREADS ?= 2

# $(call four_state_run,WORK,TOPS,ARGUMENTS): one shell command that compiles
# and runs TOPS (one top, or several with monitors beside the testbench) from
# the unknown state in WORK, with its log in WORK/sim.log.
# Timing paths and checks of the cell models are off, so that the netlist
# runs with zero delay. The exit code is 1 on $fatal or a failed assertion.
four_state_run = mkdir -p $(1) && cd $(1) && TMPDIR=/tmp poppy sim -nospecify $(3) \
                 $(addprefix --top ,$(2)) --seed 1 --threads $(SIM_THREADS) > $(1)/sim.log 2>&1

# $(call four_state_cases,WORK,TOPS,ARGUMENTS,RUNS): one shell command that
# compiles TOPS once with four_state_run's options and runs them from the
# current folder once for each line of the file RUNS, which holds a run's name
# and then its plusargs. SIM_JOBS runs go at once, each for at most
# SIM_CASE_SECONDS. Run NAME leaves its output in WORK/NAME.log, the build's
# messages first, and its exit code in WORK/NAME.status (124 after a
# time-out, "unknown" for an end the simulator names otherwise). A run that
# the simulator kept no record of gets no status file. The command fails if
# any run failed.
SIM_JOBS         ?= 2
SIM_CASE_SECONDS ?= 300

four_state_cases = ( mkdir -p $(1) && rm -rf $(1)/batch && cut -d ' ' -f 2- $(4) > $(1)/batch.runs \
                     && TMPDIR=/tmp poppy batch --plain --lanes $(1)/batch.runs --out $(1)/batch \
                            -j $(SIM_JOBS) --timeout $(SIM_CASE_SECONDS) -nospecify $(3) \
                            $(addprefix --top ,$(2)) --seed 1 --threads $(SIM_THREADS) > $(1)/batch.log 2>&1; \
                     batch_status=$$?; row=0; \
                     while read -r run_name run_plusargs; do \
                         cat $(1)/batch/rows/$$row/stderr $(1)/batch/rows/$$row/stdout > $(1)/$$run_name.log 2>&1; \
                         awk -v row=$$row '$$1 == row && $$2 == "V" { \
                                 if ($$3 == "EXIT" && $$4 ~ /^status=[0-9]+$$/) print substr($$4, 8); \
                                 else if ($$3 == "NONE" && $$4 == "timeout") print 124; \
                                 else print "unknown"; exit }' \
                             $(1)/batch/records.txt > $(1)/$$run_name.status 2> /dev/null; \
                         [ -s $(1)/$$run_name.status ] || rm -f $(1)/$$run_name.status; \
                         row=$$((row + 1)); \
                     done < $(4); \
                     [ $$batch_status -eq 0 ] )

# $(call four_state_assertions,LOG): one shell command that prints the label
# of the immediate assertion behind each failure in the log of a four-state
# run, one line a failure, so that a caller reads no message of the simulator.
four_state_assertions = awk '/\[ProcAssertFail\]/ { failed = 1; next } \
                             failed && /Scope:/ { label = $$NF; sub(/.*\./, "", label); print label } \
                             { failed = 0 }' $(1)

# $(call two_state_run,LOG,SEED,MODULE,TOP,ARGUMENTS): one shell command that
# compiles and runs TOP in two states from the current folder, with every
# register and memory inside MODULE at random values drawn from SEED, and its
# log in LOG. The exit code is 1 on $fatal. The RTL's assertions are left out,
# because each is gated by its unit's reset register, which holds a random
# value until the reset reaches it three cycles in.
two_state_run = TMPDIR=/tmp poppy sim --two-state=random:$(2) --two-state-module $(3) \
                --no-assert $(5) --top $(4) --seed $(2) --threads $(SIM_THREADS) > $(1) 2>&1

# $(call memory_duty_run,LOG,ARGUMENTS): one shell command that compiles and
# runs the testbench with the memory duty monitor (tb/memory_duty_monitor.sv)
# as a second top, from the current folder, with the files, defines and
# plusargs listed in the file ARGUMENTS, and its log in LOG. The exit code is
# 1 on $fatal or on a path of the monitor that the block does not have.
memory_duty_run = TMPDIR=/tmp poppy sim -f $(2) --top penkridge_cfr_tb --top memory_duty_monitor \
                  --seed 1 --threads $(SIM_THREADS) > $(1) 2>&1

# One such run, for scripts/memory_duty.py (run 601), which calls this file
# alone. flow/checks.mk includes it a second time, hence the guard.
ifndef memory_duty_case_defined
memory_duty_case_defined := 1
.PHONY: memory-duty-case
memory-duty-case:
	$(call memory_duty_run,$(DUTY_LOG),$(DUTY_ARGUMENTS))
endif

# $(call register_duty_run,LOG,ARGUMENTS): one shell command that compiles and
# runs the testbench with the register duty monitor, which
# scripts/register_duty.py writes into its build folder, as a second top, from
# the current folder, with the files, defines and plusargs listed in the file
# ARGUMENTS, and its log in LOG. The command fails on $fatal and on a register
# path that the block does not have.
register_duty_run = TMPDIR=/tmp poppy sim -f $(2) --top penkridge_cfr_tb --top register_duty_monitor \
                    --seed 1 --threads $(SIM_THREADS) > $(1) 2>&1

ifndef register_duty_case_defined
register_duty_case_defined := 1
.PHONY: register-duty-case
register-duty-case:
	$(call register_duty_run,$(DUTY_LOG),$(DUTY_ARGUMENTS))
endif
