# ============================================================================
# config.mk - flow configuration of the flat block
# ============================================================================

DESIGN_HOME     := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export DESIGN_HOME

export DESIGN_NAME     = penkridge_cfr
export DESIGN_NICKNAME = penkridge_cfr
export PLATFORM        = asap7

# Place-and-route program and other tool settings
include $(DESIGN_HOME)/tools/tools.mk

# ----------------------------------------------------------------------------
# Build folders, threads and seed
# ----------------------------------------------------------------------------

export WORK_HOME       ?= $(DESIGN_HOME)/build/flow
export NUM_CORES        = 4
export OR_SEED          = 7

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT is the base flavour. SLVT is loaded for timing repair only.
export ASAP7_USE_VT     = LVT SLVT
export CORNER           = WC

MACROS                  = fakeregfile_128x64 fakeram7_256x32 fakeregfile_64x64 fakeram7_64x28
MACRO_LEFS              = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)
MACRO_LIBS              = $(foreach macro,$(MACROS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

export ADDITIONAL_LEFS  = $(MACRO_LEFS)
export ADDITIONAL_LIBS  = $(MACRO_LIBS)

# Slow and fast corners, each with the memories' typical view. The typical
# corner serves the routed timing reports alone.
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns this list after reading the design, so the setting
# must override it. Flops without a scan twin stay out, so that every flop
# can become an SDFH. SDFH itself may be sized.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 SDFL* DFFHQx4_* DFFLQ* DFFLQN* DFFASRHQN* DHL* DLL*

# fakeregfile has no layout of its own
export GDS_ALLOW_EMPTY  = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The netlist comes from tools/synth.tcl, and the flow only copies it.
SYNTH_RESULTS          ?= $(DESIGN_HOME)/build/synth
export SYNTH_NETLIST_FILES = $(SYNTH_RESULTS)/penkridge_cfr.v

# Mission-mode constraints with scan_en left free, see constraints/. A speed
# grade gives its own folder of constraints.
export CONSTRAINTS_DIR ?= $(DESIGN_HOME)/constraints
export SDC_FILE         = $(CONSTRAINTS_DIR)/penkridge_cfr.flow.sdc
export FLOW_SDC_FILE    = $(SDC_FILE)

# ----------------------------------------------------------------------------
# Floorplan, pins, macros, power grid and placement density
# ----------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL = $(DESIGN_HOME)/flow/pre_floorplan.tcl

FLOORPLAN_MK           ?= $(DESIGN_HOME)/flow/floorplan.mk
include $(FLOORPLAN_MK)

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals stay on M7 and below. M8 and M9 carry only the power grid.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Clock wires from M5 up, at 12 to 19 ohm/um against 20 to 46 on M2 to M4.
# The pre-tree hook sets the clock wire estimate to M5 and takes the macro
# clock pins off the net, and post_cts.tcl hangs them on leaves of the
# register tree.
export MIN_CLK_ROUTING_LAYER = M5
export PRE_CTS_TCL       = $(DESIGN_HOME)/flow/cts_macro_clocks.tcl

# Buffers only, so that a leaf's parent net carries the clock unturned for
# the macro leaves. The skew bound keeps every register within the port
# skew limit of the mean arrival (5% of the period), and the sink slew aim
# keeps the typical corner under 60 ps at the clock pins.
CTS_BUFFERS              = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ARGS          = -buf_list "$(CTS_BUFFERS)" -root_buf BUFx16f_ASAP7_75t_L \
                           -no_inverters -max_skew 25 -max_sink_slew 80 \
                           -sink_clustering_size 24 -apply_ndr half

# ----------------------------------------------------------------------------
# Timing repair after the tree
# ----------------------------------------------------------------------------

# The port budgets follow the tree, so the constraints are read again after
# it and timing is repaired there (post_cts.tcl).
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL      = $(DESIGN_HOME)/flow/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/route_pin_access.tcl

# Cells under edges left over the adjusted capacity are spread and their nets
# routed again, in up to twelve rounds of two sites more padding each. Cells
# within the guard with less setup slack (ps) stay where they are.
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_HOME)/flow/route_congestion_repair.tcl
export CONGESTION_REPAIR_ROUNDS = 12
export CONGESTION_REPAIR_REACH  = 1.2
export CONGESTION_REPAIR_GUARD  = 5.0
export CONGESTION_REPAIR_SLACK  = 60

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops drop analysis.
export PRE_FINAL_REPORT_TCL = $(DESIGN_HOME)/flow/layer_rc.tcl
