#------------------------------------------------------------------------------
# config.mk  Layout flow settings of the lane partition
#------------------------------------------------------------------------------

#==============================================================================
# Design
#==============================================================================
export DESIGN_NAME      = vde_lane
export DESIGN_NICKNAME  = vde_lane
export PLATFORM         = asap7
export SDC_FILE         = $(PROJECT_ROOT)/constraints/vde_lane_func.sdc
export LEVEL_SDC        = $(SDC_FILE)

#==============================================================================
# Libraries
#==============================================================================
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export SRAM_LEF         = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export SRAM_LIB         = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
export ADDITIONAL_LEFS  = $(SRAM_LEF)
export ADDITIONAL_LIBS  = $(SRAM_LIB)
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

#==============================================================================
# Routing layers
#==============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

#==============================================================================
# Stage settings
#==============================================================================
# Each stage's settings stand in a file of their own, so that a change reruns
# that stage and the ones after it only.
include $(PROJECT_ROOT)/flow/vde_lane/floorplan.mk
include $(PROJECT_ROOT)/flow/vde_lane/place.mk
include $(PROJECT_ROOT)/flow/vde_lane/cts.mk
