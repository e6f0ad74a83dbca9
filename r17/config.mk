# ============================================================================
# config.mk - flow configuration of release 1.7, the 983.04 MHz grade
# ============================================================================

# Release 1.7 is release 1.6's RTL laid out afresh at 1,017.3 ps in release
# 1.6's floorplan (release 1.5's outline, pins, bands, macro places, grid
# and spares). It takes release 1.6's configuration and changes below only
# what the grade's own runs and its tree plan give a reason for.
R17_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include $(R17_HOME)/../r16/config.mk

export NUM_CORES = 8

# ----------------------------------------------------------------------------
# Timing repair and SLVT recovery
# ----------------------------------------------------------------------------

# Release 1.6's repairs kept 45 ps of setup slack in hand, and the SLVT
# recovery the same floor. At the grade that margin bought sizing that
# the power budget cannot pay for, and the sign-off read 3.6 ps more
# slack than the flow (run 1201), so the repairs keep 25 ps.
export SETUP_SLACK_MARGIN = 25
export VT_FLOOR           = 25
export POWER_RECOVERY_PCT ?=

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# A root buffer a pipeline (TREE_ROOTS, NAME=PATTERN,...; see
# flow/gates/tree_plan.tcl) was the plan, and is left out: with the roots
# the workload's steady part after the tree read 35.07 to 35.15 mW in four
# layouts, over the stop at 35.0, and 34.87 mW without them (run 1201). The
# gates then hang on the clock pin's own tree, as in release 1.6.
export PRE_CTS_TCL    = $(DESIGN_HOME)/flow/gates/tree_plan.tcl
export TREE_ROOT_NET  = clk
export TREE_ROOT_CELL = BUFx12f_ASAP7_75t_L
export TREE_ROOTS    ?=

# With roots, these alone stay on the clock pin's tree, since they feed
# every unit.
export TREE_ROOT_KEEP ?= reset_first_n* reset_second_n* slot_start*

# The loader's window copy takes the ingress's candidate list. Its gate is
# split into ICGx4 copies of at most 16 registers, hung as leaves, which
# the unit leaf step then moves beside the ingress's leaves. A gate whose
# enable is late (a gating check under 30 ps after the tree) would be split
# the same way; at the grade none is.
export TREE_SPLIT_GATES  ?= u_loader.u_window_gate.u_icg
export TREE_SPLIT_SIZE   ?= 16
export TREE_SPLIT_MASTER ?= ICGx4_ASAP7_75t_L
export TREE_LEAF_GATES   ?= u_loader.u_window_gate.u_icg

# Clock pin latency of each gate at placement, gate by gate, from the
# adopted tree's step (r17/gate_latency.tsv, run 1201); the classes below
# are that tree's means, for a gate that the table lacks.
export GATE_LATENCY       = memory:-130 24:-81 256:-86 rest:-135
export GATE_LATENCY_TABLE = $(R17_HOME)/gate_latency.tsv

# The tree step also fails on any gating check under 60 ps after the tree
# that lost more than the margin, and on a worst gating check or pick loop
# path under 0 ps, since the repairs now keep only 25 ps in hand.
export GATE_JUDGE_BELOW = 60
export GATE_FLOOR       = 0

# The unit leaf step hangs the ingress-fed registers of the loader's first
# stage on leaves beside the ingress's, 41.1 um from where the tree builder
# left their gate (run 1201). The reach that release 1.6
# judged its gates by (25 um) is raised by that much for the grade.
export GATE_REACH       = 45

# The tree builder's settings of release 1.6, with the leaf cluster size
# overridable for trials
TREE_CLUSTER_SIZE ?= 24
export CTS_ARGS = -buf_list "$(CTS_BUFFERS)" -root_buf BUFx16f_ASAP7_75t_L \
                  -no_inverters -max_skew 25 -max_sink_slew 80 \
                  -sink_clustering_size $(TREE_CLUSTER_SIZE) -apply_ndr half
