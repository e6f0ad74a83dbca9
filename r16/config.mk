# ============================================================================
# config.mk - flow configuration of release 1.6
# ============================================================================

# Release 1.6 is release 1.5's function with its register banks behind clock
# gates, laid out by release 1.5's flow in release 1.5's floorplan. The
# override keeps this floorplan file, which r15/config.mk would replace with
# its own.
R16_HOME               := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
override FLOORPLAN_MK  := $(R16_HOME)/floorplan.mk

include $(R16_HOME)/../r15/config.mk

export NUM_CORES        = 8

# ----------------------------------------------------------------------------
# Clock gates at placement
# ----------------------------------------------------------------------------

# Clock pin latency of each gate at placement, in ps against the ideal clock
# of the registers, by the registers behind the gate (LIMIT:PS, first match).
# Taken from release 1.5's routed tree at the slow corner (final database
# and parasitics of run 1004's layout), where the registers arrive at
# 247.9 ps on average and the gates' clock pins at:
#   13 memory gates                 146.4 ps, so -101.5 (-127 to -94)
#   8 gates of 18 registers         192.9 ps, so -55.0
#   63 gates of 28 to 80 registers  169.5 ps, so -78.4 (-100 to -71)
#   3 gates of 960 to 1008          114.0 ps, so -133.9
# A gate's output keeps latency 0, so that only the gating checks move.
# Note that place and route otherwise times the enables at ideal clocks by
# an estimate of its own, which any pin latency ends, so the placement
# differs from release 1.5's even on release 1.5's netlist.
export GATE_LATENCY     = memory:-100 24:-55 256:-78 rest:-134

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Placement record ahead of the macro clock step, and the gating margin
# after the tree's repair (flow/gates/)
export PRE_CTS_TCL      = $(DESIGN_HOME)/flow/gates/pre_cts.tcl
export POST_CTS_TCL     = $(DESIGN_HOME)/flow/gates/post_cts.tcl

# Memory clock pins hang above any register gate of their nearest
# register, and the loader's registers keep their own gate when they move
# beside the ingress's branch.
export CTS_MACRO_LEAF_GATING = 1
export CTS_UNIT_LEAF_GATES   = 1

# The tree step fails when the worst gating check or the worst pick loop
# path lost more than this against placement (ps). That is the tree's skew
# bound of 25 ps, by which a gate's clock pin may land earlier than its
# class figure (release 1.5's 28 to 80 register gates ran from 21.7 ps
# earlier to 7.5 ps later), and 5 ps for the wire that the tree builder
# adds when it moves a gate to its bank.
export GATE_SLACK_MARGIN = 30

# The tree builder puts each register gate at the root of its bank's
# subtree. It moved release 1.5's gates from up to 35 um off the centre of
# their banks at placement to 0.1 to 8.5 um, and three gates added in a
# trial (a loader bank of 217 registers, two lane banks of 76) to 17.7 to
# 19.2 um, also when they were first moved to the centre. The tree step
# fails on a gate farther than this after the tree (um, Manhattan), as one
# left by its enable logic would be.
export GATE_REACH        = 25

# Units of the pick loop, whose register to register paths are compared
export GATE_PICK_LOOP    = u_pick_tree u_candidate_rf u_pursuit_ctrl lane[*].u_lane
