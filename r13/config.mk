# ============================================================================
# config.mk - flow configuration of release 1.3
# ============================================================================

# Release 1.3 is the block of release 1.1 (the memory clock gates in its RTL)
# laid out afresh at 860.16 MHz by the flow of the 983.04 MHz grade, in the
# block's outline, pins and power grid, with islands of spare cells placed
# ahead of global placement (flow/spare_cells.tcl). It takes the block's
# configuration and constraints, and changes below only what its own runs
# give a reason for.

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../flow/config.mk)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# One island: the kinds that the control logic uses most (run 801), at drives that
# carry a few tens of um of wire, two flip-flops of the registers' kind and
# a tie-high cell; the step adds two tie-low cells to each island. All LVT.
# R13_SPARES = 0 builds the same flow without them (run 801).
ifneq ($(R13_SPARES),0)
export SPARE_CELLS = INVx2 2 BUFx4 1 NAND2x2 2 NAND3x1 1 NOR2x2 2 NOR3x1 1 \
                     AOI21x1 1 OAI21x1 1 AOI22x1 1 OAI22x1 1 AO21x2 1 AO32x2 1 \
                     AND2x2 1 OR2x2 1 XOR2x2 1 XNOR2x2 1 SDFHx1 2 TIEHIx1 1
endif
export SPARE_VT    = _ASAP7_75t_L
# Lattice reach (um); each cell of an island lies within 2.7 um of its
# centre, so a register is within 30 um of a spare of every kind
export SPARE_REACH = 25
export SPARE_ROWS  = 4
# The macros' halo, which the placement stage's variables do not carry
export SPARE_HALO_X = $(MACRO_ROWS_HALO_X)
export SPARE_HALO_Y = $(MACRO_ROWS_HALO_Y)

# ----------------------------------------------------------------------------
# SLVT recovery
# ----------------------------------------------------------------------------

# Release 1.1 signed off with +44.8 ps of setup at SS, and release 1.3 keeps
# that margin: SLVT cells go back to LVT only down to 45 ps of routed slack.
export VT_FLOOR = 45

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Repair after the tree and at global routing aims at that margin too: with
# the block's 0 ps, the first routed layout ended at +33.2 ps (run 801).
export SETUP_SLACK_MARGIN = 45

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# With the larger margin, no cell near an edge is under the repair's lock
# slack, and from the eighth round on the padding (2 sites a round) spread
# the hot spots: 9 edges grew to 271 and setup fell to -1,247.7 ps at round
# 12. Seven rounds leave edges over the adjusted capacity, each with free
# tracks, and route clean (run 801).
export CONGESTION_REPAIR_ROUNDS = 7
