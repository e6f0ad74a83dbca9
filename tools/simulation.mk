# ============================================================================
# simulation.mk - simulator commands of the own checks and the reset runs
# ============================================================================

SIM_THREADS ?= 2

# $(call four_state_run,WORK,TOP,ARGUMENTS): one shell command that compiles
# and runs TOP from the unknown state in WORK, with its log in WORK/sim.log.
# Timing paths and checks of the cell models are off, so that the netlist
# runs with zero delay. The exit code is 1 on $fatal or a failed assertion.
four_state_run = mkdir -p $(1) && cd $(1) && TMPDIR=/tmp poppy sim -nospecify $(3) \
                 --top $(2) --seed 1 --threads $(SIM_THREADS) > $(1)/sim.log 2>&1

# $(call two_state_run,LOG,SEED,MODULE,TOP,ARGUMENTS): one shell command that
# compiles and runs TOP in two states from the current folder, with every
# register and memory inside MODULE at random values drawn from SEED, and its
# log in LOG. The exit code is 1 on $fatal. The RTL's assertions are left out,
# because each is gated by its unit's reset register, which holds a random
# value until the reset reaches it three cycles in.
two_state_run = TMPDIR=/tmp poppy sim --two-state=random:$(2) --two-state-module $(3) \
                --no-assert $(5) --top $(4) --seed $(2) --threads $(SIM_THREADS) > $(1) 2>&1
