# ============================================================================
# config.mk - flow configuration of the 983.04 MHz grade
# ============================================================================

# The grade is the block of release 1.1 (the memory clock gates in its RTL)
# laid out afresh at 1,017.3 ps. It takes the block's configuration, and
# changes below only what its own runs give a reason for.

export CONSTRAINTS_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../constraints/penkridge_cfr_983)

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk)
