#------------------------------------------------------------------------------
# floorplan.mk  Floorplan settings of the lane partition
#------------------------------------------------------------------------------

# Outline from the synthesized cell area, written by the outline step.
include $(LEVEL_BUILD)/outline.mk

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/vde_lane/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/vde_lane/macros.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/common/taps.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/common/partition_pdn.tcl
export PRE_PDN_TCL         = $(PROJECT_ROOT)/flow/common/blockages_lift.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/common/blockages_restore.tcl
# Macros are placed by script; the placer gets no soft halo around them.
export MACRO_PLACE_HALO    = 0 0
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
