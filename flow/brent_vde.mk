#------------------------------------------------------------------------------
# brent_vde.mk  Top-level sources and flow inputs
#------------------------------------------------------------------------------

LEVEL_TOP       := brent_vde
LEVEL_RTL       := rtl/brent_vde.sv $(wildcard rtl/top_*.sv) \
                   rtl/synchronizer.sv rtl/reset_synchronizer.sv rtl/clock_divider.sv \
                   rtl/clock_gate.sv
LEVEL_SDC_FUNC  := constraints/brent_vde_func.sdc
LEVEL_SDC_SHIFT := constraints/brent_vde_shift.sdc
LEVEL_CONFIG    := flow/brent_vde/config.mk
LEVEL_CLOCKS    := clk clk_ref
LEVEL_SPARES    := yes
LEVEL_MACROS    :=
# The partitions and the sensor enter synthesis as the cells of their
# timing views, so their RTL is not read here.
LEVEL_BLACKBOX  :=

#==============================================================================
# Partition views
#==============================================================================
# The partitions come in as the abstracts and timing views of their own
# runs. Another set of views can be named on the command line.
LANE_VIEWS   ?= build/vde_lane/views
SETUP_VIEWS  ?= build/vde_setup/views
SENSOR_VIEWS := macros/sensor

PARTITION_LEFS := $(LANE_VIEWS)/vde_lane.lef $(SETUP_VIEWS)/vde_setup.lef \
                  $(SENSOR_VIEWS)/thermal_droop_sensor.lef
partition_libs = $(LANE_VIEWS)/vde_lane_$(1).lib $(SETUP_VIEWS)/vde_setup_$(1).lib \
                 $(SENSOR_VIEWS)/thermal_droop_sensor_$(1).lib

LEVEL_MACRO_LEFS := $(PARTITION_LEFS)
LEVEL_MACRO_LIBS    := $(call partition_libs,ss)
LEVEL_MACRO_LIBS_SS := $(call partition_libs,ss)
LEVEL_MACRO_LIBS_TT := $(call partition_libs,tt)
LEVEL_MACRO_LIBS_FF := $(call partition_libs,ff)

# With the project's own views, the partitions are brought up to date
# first; their stages are skipped when nothing changed.
ifeq ($(LANE_VIEWS)$(SETUP_VIEWS),build/vde_lane/viewsbuild/vde_setup/views)
.PHONY: partition-views
partition-views:
	$(MAKE) --no-print-directory LEVEL=vde_setup views
	$(MAKE) --no-print-directory LEVEL=vde_lane views

$(STAMPS)/synth.stamp: | partition-views
endif

# The partitions' layouts are merged into the top's GDS.
LANE_GDS  ?= build/vde_lane/final/vde_lane.gds
SETUP_GDS ?= build/vde_setup/final/vde_setup.gds

ifeq ($(LANE_GDS)$(SETUP_GDS),build/vde_lane/final/vde_lane.gdsbuild/vde_setup/final/vde_setup.gds)
.PHONY: partition-finals
partition-finals:
	$(MAKE) --no-print-directory LEVEL=vde_setup final
	$(MAKE) --no-print-directory LEVEL=vde_lane final

$(STAMPS)/final.stamp: | partition-finals
endif

export TOP_PARTITION_GDS      := $(abspath $(LANE_GDS) $(SETUP_GDS))
export TOP_PARTITION_LEFS     := $(abspath $(PARTITION_LEFS))
export TOP_PARTITION_LIBS_SS  := $(abspath $(call partition_libs,ss))
export TOP_PARTITION_LIBS_FF  := $(abspath $(call partition_libs,ff))

#==============================================================================
# Floorplan
#==============================================================================
# The die follows from the partitions' outlines in the floorplan script,
# so this level has no outline step.
LEVEL_OUTLINE := none

LEVEL_FLOORPLAN_INPUTS := $(LEVEL_CONFIG) flow/brent_vde/floorplan.tcl \
                          flow/brent_vde/tapcell.tcl flow/brent_vde/pdn.tcl \
                          flow/brent_vde/pdn_corridor.tcl flow/brent_vde/fastroute.tcl \
                          $(PARTITION_LEFS)
LEVEL_PLACE_INPUTS     := $(LEVEL_CONFIG) flow/brent_vde/regions.tcl \
                          flow/brent_vde/global_place_post.tcl flow/brent_vde/scan_stitch.tcl \
                          flow/brent_vde/port_buffers.tcl flow/brent_vde/spares.tcl \
                          $(call partition_libs,ss) $(call partition_libs,ff)

LEVEL_CTS_INPUTS       := $(LEVEL_CONFIG) flow/brent_vde/clock_trunk.tcl \
                          flow/brent_vde/clock_balance.tcl flow/brent_vde/clock_post.tcl \
                          $(call partition_libs,ss)
LEVEL_ROUTE_INPUTS     := $(LEVEL_CONFIG) flow/brent_vde/fastroute.tcl flow/brent_vde/sensor_route.tcl
LEVEL_FINAL_INPUTS     := $(LEVEL_CONFIG) flow/brent_vde/final_report_pre.tcl $(LANE_GDS) $(SETUP_GDS)

# Bump positions for the sign-off's static IR drop, written by the grid step.
# Sign-off reads the committed copy and checks it against the built one, so
# power-sources renews the copy after a change of floorplan or grid.
export POWER_SOURCES_FILE := $(abspath $(BUILD))/power_sources.toml

.PHONY: power-sources
power-sources: floorplan
	cp $(POWER_SOURCES_FILE) signoff/brent_vde_power.toml

#==============================================================================
# Clock report after routing
#==============================================================================
# Arrivals at the partitions' clock pins, with their views' own trees, and
# at the top's flops by tap, on the routed and extracted top.
.PHONY: clock-report
clock-report:
	LEVEL_SDC=$(LEVEL_SDC_FUNC) ODB_FILE=$(BUILD)/routed.odb REPORT_DIR=$(BUILD)/reports \
	  LIB_FILES='$(call std_libs,SS) $(MACRO_LIBS)' PROJECT_ROOT=$(CURDIR) \
	  $(PNR_CMD) flow/brent_vde/clock_report.tcl > $(BUILD)/logs/clock_report.log
	@cat $(BUILD)/reports/clock_routed.txt
