#------------------------------------------------------------------------------
# vde_lane.mk  Lane partition sources and flow inputs
#------------------------------------------------------------------------------

LEVEL_TOP       := vde_lane
LEVEL_RTL       := rtl/fp_pkg.sv \
                   $(filter-out rtl/fp_pkg.sv,$(wildcard rtl/fp*.sv)) \
                   $(filter %_pkg.sv,$(wildcard rtl/lane_*.sv)) \
                   $(filter-out %_pkg.sv,$(wildcard rtl/lane_*.sv)) rtl/vde_lane.sv \
                   rtl/clock_gate.sv rtl/sram_64x256.sv
LEVEL_SDC_FUNC  := constraints/vde_lane_func.sdc
LEVEL_SDC_SHIFT := constraints/vde_lane_shift.sdc
LEVEL_CONFIG    := flow/vde_lane/config.mk
LEVEL_MACROS    := fakeram7_64x256
LEVEL_BLACKBOX  :=

# The outline that the cell area gave at 64% with the height 1.6 times the
# width (at least 150 um, so that the 145 um SRAM stack fits with rows above
# and below it), held fixed: the top's floorplan, supply vias and channels
# follow the lane's size, and a lane 0.2 um narrower and 0.5 um lower left
# the top's router 304 V6 spacing violations between the supply vias.
LEVEL_OUTLINE   := --utilization 0.64 --height 204.660 --min-width 127.656

LEVEL_FLOORPLAN_INPUTS := $(LEVEL_CONFIG) flow/vde_lane/floorplan.mk flow/vde_lane/pins.tcl \
                          flow/vde_lane/macros.tcl
LEVEL_PLACE_INPUTS     := flow/vde_lane/place.mk
LEVEL_CTS_INPUTS       := flow/vde_lane/cts.mk

# The vertex port's window between setup at SS and hold at FF is about 18 ps
# wide, and routing moved its paths by up to 4 ps from the estimates that
# the hold edits are judged on, so those edits keep 5 ps of setup too.
REPAIR_SETUP_MARGIN := 5
