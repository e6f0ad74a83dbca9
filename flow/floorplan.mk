# ============================================================================
# floorplan.mk - floorplan, pins, power grid, scan and placement settings
# ============================================================================

FLOORPLAN_HOME := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# 46 periods of the M7 reservation wide, 1.5 times as wide as tall, and a
# core of whole sites and rows about 2.16 um inside the die. The floorplan
# document derives the size from the cell and macro area.
export DIE_AREA                = 0 0 211.968 141.210
export CORE_AREA               = 2.160 2.160 209.790 139.050

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Placed with the floorplan, so the flow's own pin placement is skipped
export FOOTPRINT_TCL           = $(FLOORPLAN_HOME)/io_placement.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export MACRO_PLACEMENT_TCL     = $(FLOORPLAN_HOME)/macro_placement.tcl
export MACRO_ROWS_HALO_X       = 1.62
export MACRO_ROWS_HALO_Y       = 1.08
export HOLD_BUFFERS_PER_INPUT  = 5
export HOLD_BUFFER_MASTER      = $(HOLD_BUF_CELL)
export PIN_STRIP_DENSITY       = 30
export PRE_RESIZE_TCL          = $(FLOORPLAN_HOME)/hold_buffer_room.tcl

# ----------------------------------------------------------------------------
# Power grid and M7 reservation
# ----------------------------------------------------------------------------

export PDN_TCL                 = $(FLOORPLAN_HOME)/pdn.tcl
export M7_BAND_TRACKS          = 24
export M7_BAND_PERIOD_TRACKS   = 72
export M9_STRAP_WIDTH          = 0.64
export M9_STRAP_SPACING        = 0.56
export M8_STRAP_WIDTH          = 0.12
export M8_STRAP_SPACING        = 0.42
export M8_STRAP_PITCH          = 10.8
export M8_STRAP_OFFSET         = 4.995

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

export POST_FLOORPLAN_TCL      = $(FLOORPLAN_HOME)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL   = $(FLOORPLAN_HOME)/scan_stitch.tcl
export SCAN_BUFFER_MASTER      = $(HOLD_BUF_CELL)

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY           = 0.60
export PRE_GLOBAL_PLACE_TCL    = $(FLOORPLAN_HOME)/pre_global_place.tcl
export RF_NET_WEIGHT           = 4

# Padding of pin-dense logic for global placement, see placement_padding.tcl
export SOLVER_PAD_REGISTERS    = ^u_solver\.operand_
export SOLVER_PAD_SITES        = 4
export ADDER_PAD_MASTERS       = FAx1_ASAP7_75t_*
export ADDER_PAD_SITES         = 1

export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
