# ============================================================================
# config.mk - flow configuration of release 1.5
# ============================================================================

# Release 1.5 is release 1.4's function with the smaller solver, laid out
# by release 1.3's flow in an outline of its own (r15/floorplan.mk).

R15_HOME        := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOORPLAN_MK     = $(R15_HOME)/floorplan.mk

include $(R15_HOME)/../flow/config.mk

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Release 1.3's island of 24 LVT cells on a lattice of 25 um reach, so that
# every cell is within 30 um of a spare of every kind
export SPARE_CELLS  = INVx2 2 BUFx4 1 NAND2x2 2 NAND3x1 1 NOR2x2 2 NOR3x1 1 \
                      AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO21x2 1 AO32x2 1 \
                      AND2x2 1 OR2x2 1 XOR2x2 1 XNOR2x2 1 SDFHx1 2 TIEHIx1 1
export SPARE_VT     = _ASAP7_75t_L
export SPARE_REACH  = 25
export SPARE_ROWS   = 4
export SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# Timing repair and SLVT recovery
# ----------------------------------------------------------------------------

# Release 1.3's margin of 45 ps, kept through the repairs and as the floor
# of the SLVT recovery
export SETUP_SLACK_MARGIN = 45
export VT_FLOOR           = 45

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The loader's registers that the ingress feeds hang on leaves of their own
# beside the ingress's branch, no later than their launch registers
# (flow/cts_unit_leaves.tcl)
export CTS_UNIT_LEAVES     = u_ingress:u_loader
export CTS_UNIT_LEAF_GROUP = 16

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Seven rounds at most, and the rounds stop at the first one that leaves no
# fewer edges than the one before, whose placement is then put back
export CONGESTION_REPAIR_ROUNDS = 7
export CONGESTION_REPAIR_STOP   = progress
