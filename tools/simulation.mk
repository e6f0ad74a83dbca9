# ============================================================================
# simulation.mk - four-state simulator as the own checks call it
# ============================================================================

SIM_THREADS ?= 2

# $(call four_state_run,WORK,TOP,ARGUMENTS): one shell command that compiles
# and runs TOP from the unknown state in WORK, with its log in WORK/sim.log.
# Timing paths and checks of the cell models are off, so that the netlist
# runs with zero delay. The exit code is 1 on $fatal or a failed assertion.
four_state_run = mkdir -p $(1) && cd $(1) && TMPDIR=/tmp poppy sim -nospecify $(3) \
                 --top $(2) --seed 1 --threads $(SIM_THREADS) > $(1)/sim.log 2>&1
