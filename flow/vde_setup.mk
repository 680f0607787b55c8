#------------------------------------------------------------------------------
# vde_setup.mk  Setup-and-fetch partition sources and flow inputs
#------------------------------------------------------------------------------

LEVEL_TOP       := vde_setup
LEVEL_RTL       := rtl/fp_pkg.sv \
                   $(filter-out rtl/fp_pkg.sv,$(wildcard rtl/fp*.sv)) \
                   $(filter %_pkg.sv,$(wildcard rtl/setup_*.sv)) \
                   $(filter-out %_pkg.sv,$(wildcard rtl/setup_*.sv)) rtl/vde_setup.sv \
                   rtl/clock_gate.sv rtl/sram_64x256.sv rtl/sram_256x64.sv
LEVEL_SDC_FUNC  := constraints/vde_setup_func.sdc
LEVEL_SDC_SHIFT := constraints/vde_setup_shift.sdc
LEVEL_CONFIG    := flow/vde_setup/config.mk
LEVEL_MACROS    := fakeram7_64x256 fakeram_256x64
LEVEL_BLACKBOX  :=

# The block spans the top's west column: two lanes and channel C (12 um). Its
# width comes from the cell area at 62%, but at least 56 um. At 62% (48.2 um)
# only 107 um of the height is free across the whole width, the rest lies in
# the 14 um strips beside the queue and between the bank columns, and the
# logic that must go there overflowed in global routing beside the queue in
# every arrangement tried (runs r04 and r12). 55 um routed and missed setup
# by 1.4 ps. The lane outline is read when the floorplan stage runs, and made
# first if it is missing.
LANE_OUTLINE  := build/vde_lane/outline.mk
LANE_HEIGHT    = $(shell awk '/^export DIE_AREA/ {print $$7}' $(LANE_OUTLINE))
LEVEL_OUTLINE  = --utilization 0.62 --height $(shell echo "2 * $(LANE_HEIGHT) + 12" | bc) \
                 --min-width 56.0

$(STAMPS)/floorplan.stamp: $(LANE_OUTLINE)
$(LANE_OUTLINE):
	$(MAKE) --no-print-directory LEVEL=vde_lane floorplan

LEVEL_FLOORPLAN_INPUTS := $(LEVEL_CONFIG) flow/vde_setup/floorplan.mk flow/vde_setup/pins.tcl \
                          flow/vde_setup/geometry.tcl \
                          flow/vde_setup/macros.tcl
LEVEL_PLACE_INPUTS     := flow/vde_setup/place.mk flow/vde_setup/port_regions.tcl \
                          flow/common/port_registers.tcl
LEVEL_CTS_INPUTS       := flow/vde_setup/cts.mk

# The scan enable's tree came 3 ps over the 180 ps slew limit at one clock
# gate at sign-off after routing, so its repair keeps 10% in hand.
REPAIR_SLEW_MARGIN := 10

# At 56 um the feed outputs ended 1.1 ps short of their budget with the
# usual 2 ps of setup margin in the repair, and +0.1 ps with 6 ps.
REPAIR_SETUP_MARGIN := 6

# The pin reset reaches the output-valid registers at both ends of the
# partition through one shared gate tree, whose buffers have several loads.
REPAIR_PATH_TRIM := 1

# Ungated port registers sit on a branch that is early at SS against the mean
# arrival, which is mostly that of gated registers.
REPAIR_CLOCK_LAG := 1
