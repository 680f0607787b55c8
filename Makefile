#------------------------------------------------------------------------------
# Makefile  Brent-VDE build, layout and hand-off per level
#------------------------------------------------------------------------------

LEVEL     ?= vde_lane
LEVELS    := vde_lane vde_setup brent_vde
BUILD     := build/$(LEVEL)
STAMPS    := $(BUILD)/stamps
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.DEFAULT_GOAL := all

# The top's layout and RTL that sign-off, the own checks and the hand-off
# read: the base top by default, the release 1.1 ECO with
# TOP_BUILD=build/brent_vde_eco TOP_RTL=build/eco/source/rtl. The top's
# sign-off configuration and report folder are named after TOP_BUILD, and the
# bench and tests of a patched RTL are taken from the tree that holds it.
TOP_BUILD   ?= build/brent_vde
TOP_RTL     ?= rtl
TOP_NAME    := $(notdir $(TOP_BUILD))
TOP_SOURCE  := $(patsubst %/,%,$(dir $(patsubst %/,%,$(TOP_RTL))))
TOP_ECO     := $(filter-out brent_vde,$(TOP_NAME))
# Build folder of a level: the top's is TOP_BUILD
level_build  = $(if $(filter brent_vde,$(1)),$(TOP_BUILD),build/$(1))

include tools/tools.mk
include flow/$(LEVEL).mk

.PHONY: all synth floorplan place cts route repair final flow-check views picture equiv early ci ci-flow clean-level \
        FORCE
all: place

#==============================================================================
# Libraries
#==============================================================================
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
VT_FLAVORS   := RVT LVT SLVT

# Cells of one corner (SS, TT or FF) in every flavor
std_libs = $(foreach vt,$(VT_FLAVORS),$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
  SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))
STD_LEFS     := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS   := $(LEVEL_MACRO_LEFS) $(foreach macro,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
MACRO_LIBS   := $(LEVEL_MACRO_LIBS) $(foreach macro,$(LEVEL_MACROS),$(LIB_DIR)/$(macro).lib)

# Macro views of one corner (SS, TT or FF). A level whose macros have views
# by corner gives LEVEL_MACRO_LIBS_SS and so on; the platform SRAMs have a
# typical view only, which serves every corner.
macro_libs = $(or $(LEVEL_MACRO_LIBS_$(1)),$(LEVEL_MACRO_LIBS)) \
             $(foreach macro,$(LEVEL_MACROS),$(LIB_DIR)/$(macro).lib)

# Every macro view that a stage reads, the partitions' timing views included.
# Each stage hashes them, so that a stage is redone when a view's content
# changes, even where its netlist and database stay the same.
MACRO_VIEWS = $(sort $(MACRO_LEFS) $(MACRO_LIBS) $(foreach corner,SS TT FF,$(call macro_libs,$(corner))))

# DFFHQx4 has no scan twin, and scan flops and clock gates come from the RTL
# or the scan swap only. A level may bar more cells (LEVEL_DONT_USE).
DONT_USE_CELLS := $(strip *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(LEVEL_DONT_USE))

# SLVT cells are priced up so that their share stays under the cap.
SLVT_PRICE ?= 0.2

#==============================================================================
# Synthesis
#==============================================================================
SYNTH_DIR     := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(LEVEL_TOP).v

# Settings that shape a stage's result go on its command line, which the
# stage's hash covers, so that changing one reruns the stage.
SYNTH_KEY  = SYNTH_CMD='$(SYNTH_CMD)' SLVT_PRICE=$(SLVT_PRICE) DONT_USE_CELLS='$(DONT_USE_CELLS)'
LAYOUT_KEY = PNR_FLOW_VARS="$(PNR_FLOW_VARS)" DONT_USE_CELLS='$(DONT_USE_CELLS)'

synth: $(STAMPS)/synth.stamp
$(STAMPS)/synth.stamp: FORCE
	flow/common/stage.sh $@ $(LEVEL_RTL) $(LEVEL_SDC_FUNC) $(SYNTHESIS_SCRIPT) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(SYNTH_KEY) run-synth

.PHONY: run-synth
run-synth:
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_CMD) top=$(LEVEL_TOP) 'rtl=$(LEVEL_RTL)' 'blackbox=$(LEVEL_BLACKBOX)' \
	  'libs=$(call std_libs,SS)' 'macro_libs=$(MACRO_LIBS)' sdc=$(LEVEL_SDC_FUNC) \
	  'dont_use=$(DONT_USE_CELLS)' leak_price=$(SLVT_PRICE) \
	  netlist=$(SYNTH_NETLIST) stages=$(SYNTH_DIR)/stages reports=$(SYNTH_DIR)/reports \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; false)
	@grep -h '^cells\|^registers\|^area' $(SYNTH_DIR)/reports/synth_results.txt
	@cat $(SYNTH_DIR)/reports/synth_vt.txt

#==============================================================================
# Layout stages
#==============================================================================
ORFS_HOME    := $(CURDIR)/$(BUILD)/orfs
RESULTS      := $(BUILD)/orfs/results/asap7/$(LEVEL_TOP)/base
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(LEVEL_CONFIG) WORK_HOME=$(ORFS_HOME) FLOW_VARIANT=base \
  PROJECT_ROOT=$(CURDIR) LEVEL_BUILD=$(CURDIR)/$(BUILD) \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  $(PNR_FLOW_VARS)

# Saves a stage's database, its DEF and its netlist at the level's top folder.
define keep_stage
	cp $(RESULTS)/$(2).odb $(BUILD)/$(1).odb
	ODB_FILE=$(BUILD)/$(1).odb DEF_FILE=$(BUILD)/$(1).def VERILOG_FILE=$(BUILD)/$(1).v \
	  $(PNR_CMD) flow/common/write_def.tcl > $(BUILD)/logs/$(1)_def.log
endef

SDC_func  := $(LEVEL_SDC_FUNC)
SDC_shift := $(LEVEL_SDC_SHIFT)

COMMON_FLOOR := flow/common/outline.py flow/common/pin_rows.tcl flow/common/scan_swap.tcl \
                flow/common/taps.tcl flow/common/partition_pdn.tcl \
                flow/common/blockages_lift.tcl flow/common/blockages_restore.tcl

floorplan: $(STAMPS)/floorplan.stamp
$(STAMPS)/floorplan.stamp: $(STAMPS)/synth.stamp FORCE
	flow/common/stage.sh $@ $(SYNTH_NETLIST) $(LEVEL_SDC_FUNC) $(COMMON_FLOOR) \
	  $(LEVEL_FLOORPLAN_INPUTS) $(MACRO_VIEWS) -- $(MAKE) --no-print-directory LEVEL=$(LEVEL) \
	  $(LAYOUT_KEY) LEVEL_OUTLINE='$(LEVEL_OUTLINE)' run-floorplan

.PHONY: run-floorplan
run-floorplan:
	@mkdir -p $(RESULTS) $(BUILD)/logs
	$(if $(filter none,$(LEVEL_OUTLINE)),,python3 flow/common/outline.py --netlist $(SYNTH_NETLIST) \
	  $(addprefix --lef ,$(STD_LEFS) $(MACRO_LEFS)) $(LEVEL_OUTLINE) --output $(BUILD)/outline.mk)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(LEVEL_SDC_FUNC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	$(call keep_stage,floorplan,2_floorplan)

place: $(STAMPS)/place.stamp
$(STAMPS)/place.stamp: $(STAMPS)/floorplan.stamp FORCE
	flow/common/stage.sh $@ $(BUILD)/floorplan.odb flow/common/scan_stitch.tcl \
	  flow/common/place_report.tcl $(LEVEL_SDC_SHIFT) $(LEVEL_PLACE_INPUTS) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LAYOUT_KEY) run-place

.PHONY: run-place
run-place:
	$(ORFS) do-place do-3_6_place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(call keep_stage,placed,3_6_place_repair_timing)
	$(foreach mode,func shift, \
	  MODE=$(mode) LEVEL_SDC=$(SDC_$(mode)) ODB_FILE=$(BUILD)/placed.odb \
	  REPORT_DIR=$(BUILD)/reports LIB_FILES='$(call std_libs,SS) $(MACRO_LIBS)' \
	  $(PNR_CMD) flow/common/place_report.tcl > $(BUILD)/logs/place_report_$(mode).log &&) true
	@cat $(BUILD)/reports/place_summary_func.txt
	@grep WNS $(BUILD)/reports/place_summary_shift.txt

cts: $(STAMPS)/cts.stamp
$(STAMPS)/cts.stamp: $(STAMPS)/place.stamp FORCE
	flow/common/stage.sh $@ $(BUILD)/placed.odb $(LEVEL_SDC_FUNC) flow/common/pre_cts.tcl \
	  flow/common/post_cts.tcl flow/common/port_buffers.tcl $(LEVEL_CTS_INPUTS) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LAYOUT_KEY) run-cts

.PHONY: run-cts
run-cts:
	$(ORFS) do-cts
	$(call keep_stage,cts,4_cts)

route: $(STAMPS)/route.stamp
$(STAMPS)/route.stamp: $(STAMPS)/cts.stamp FORCE
	flow/common/stage.sh $@ $(BUILD)/cts.odb flow/common/route_report.tcl $(LEVEL_ROUTE_INPUTS) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LAYOUT_KEY) run-route

.PHONY: run-route
run-route:
	$(ORFS) do-route
	$(call keep_stage,routed,5_route)
	LEVEL_SDC=$(LEVEL_SDC_FUNC) ODB_FILE=$(BUILD)/routed.odb REPORT_DIR=$(BUILD)/reports \
	  REPORT_RUN=route_func_SS LIB_FILES='$(call std_libs,SS) $(call macro_libs,SS)' \
	  $(PNR_CMD) flow/common/route_report.tcl > $(BUILD)/logs/route_report.log
	@cat $(BUILD)/reports/route_func_SS_summary.txt

#==============================================================================
# Repair on the routed database
#==============================================================================
# Setup and hold are repaired on extracted wires with SS and FF loaded
# together, then timed one mode and corner a session, as sign-off does. The
# hold margin covers the few ps that flat timing loses against a block.
REPAIR_SETUP_MARGIN ?= 2
REPAIR_HOLD_MARGIN  ?= 5
REPAIR_SLEW_MARGIN  ?= 0
REPAIR_PATH_TRIM    ?= 0
REPAIR_CLOCK_LAG    ?= 0
REPAIR_RUNS         := func_SS func_FF shift_SS shift_FF
FILL_MASTERS        := FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10
FILL_CELLS          := $(foreach vt,R L SL,$(addsuffix _ASAP7_75t_$(vt),$(FILL_MASTERS)))

repair: $(STAMPS)/repair.stamp
$(STAMPS)/repair.stamp: $(STAMPS)/route.stamp FORCE
	flow/common/stage.sh $@ $(BUILD)/routed.odb $(LEVEL_SDC_FUNC) $(LEVEL_SDC_SHIFT) \
	  flow/common/route_repair.tcl flow/common/port_buffers.tcl flow/common/route_report.tcl $(PNR_ROUTE_REPAIR) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LAYOUT_KEY) \
	  REPAIR_SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) \
	  REPAIR_SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) REPAIR_PATH_TRIM=$(REPAIR_PATH_TRIM) \
	  REPAIR_CLOCK_LAG=$(REPAIR_CLOCK_LAG) FILL_CELLS='$(FILL_CELLS)' run-repair

.PHONY: run-repair
run-repair:
	@mkdir -p $(BUILD)/reports $(BUILD)/logs
	rm -f $(BUILD)/reports/repair_*
	LEVEL_SDC=$(LEVEL_SDC_FUNC) ODB_FILE=$(BUILD)/routed.odb OUTPUT_ODB=$(BUILD)/repaired.odb \
	  SLOW_LIB_FILES='$(call std_libs,SS) $(call macro_libs,SS)' \
	  FAST_LIB_FILES='$(call std_libs,FF) $(call macro_libs,FF)' \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' FILL_CELLS='$(FILL_CELLS)' \
	  SETUP_MARGIN=$(REPAIR_SETUP_MARGIN) HOLD_MARGIN=$(REPAIR_HOLD_MARGIN) SLEW_MARGIN=$(REPAIR_SLEW_MARGIN) \
	  PATH_TRIM=$(REPAIR_PATH_TRIM) CLOCK_LAG=$(REPAIR_CLOCK_LAG) REPAIR_HOOK=$(PNR_ROUTE_REPAIR) DRC_REPORT=$(BUILD)/reports/repair_drc.rpt \
	  $(PNR_CMD) flow/common/route_repair.tcl > $(BUILD)/logs/repair.log
	ODB_FILE=$(BUILD)/repaired.odb DEF_FILE=$(BUILD)/repaired.def VERILOG_FILE=$(BUILD)/repaired.v \
	  $(PNR_CMD) flow/common/write_def.tcl > $(BUILD)/logs/repaired_def.log
	$(foreach run,$(REPAIR_RUNS), \
	  LEVEL_SDC=$(SDC_$(word 1,$(subst _, ,$(run)))) ODB_FILE=$(BUILD)/repaired.odb \
	  REPORT_DIR=$(BUILD)/reports REPORT_RUN=repair_$(run) \
	  LIB_FILES='$(call std_libs,$(word 2,$(subst _, ,$(run)))) $(call macro_libs,$(word 2,$(subst _, ,$(run))))' \
	  $(PNR_CMD) flow/common/route_report.tcl > $(BUILD)/logs/repair_report_$(run).log &&) true
	@grep -H wns $(BUILD)/reports/repair_*_summary.txt

#==============================================================================
# Final database, GDS and hand-off files
#==============================================================================
# The repaired database stands in the flow's folder as its routed one, so
# that the flow's fill, final report and GDS merge take it. Filler cells are
# placed by the route and repair stages. The final report writes the DEF
# and netlist before it extracts, and the GDS is streamed from the DEF in the
# flow's own results folder, whose layer file names the LEFs from there. The
# kit has one set of extraction rules, so every corner gets the same SPEF.
FINAL        := $(BUILD)/final
SPEF_CORNERS := ss tt ff

final: $(STAMPS)/final.stamp
$(STAMPS)/final.stamp: $(STAMPS)/repair.stamp FORCE
	flow/common/stage.sh $@ $(BUILD)/repaired.odb $(LEVEL_FINAL_INPUTS) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LAYOUT_KEY) run-final

.PHONY: run-final
run-final:
	@mkdir -p $(FINAL) $(BUILD)/logs
	rm -f $(RESULTS)/6_*
	cp $(BUILD)/repaired.odb $(RESULTS)/5_route.odb
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(RESULTS)/6_final.def $(FINAL)/$(LEVEL_TOP).def
	cp $(RESULTS)/6_final.gds $(FINAL)/$(LEVEL_TOP).gds
	cp $(RESULTS)/6_final.v $(FINAL)/$(LEVEL_TOP).v
	$(foreach corner,$(SPEF_CORNERS),cp $(RESULTS)/6_final.spef $(FINAL)/$(LEVEL_TOP)_$(corner).spef &&) true
	@ls -l $(FINAL)

# Router violations, slack, unrouted nets, supplies and constraints after
# routing, each failing unless signoff/pending lists it (flow.LEVEL.CHECK).
flow-check: repair
	python3 flow/common/flow_check.py --level $(LEVEL) --reports $(BUILD)/reports \
	  --runs $(addprefix repair_,$(REPAIR_RUNS)) --drc $(BUILD)/reports/repair_drc.rpt \
	  --config signoff/$(LEVEL).toml

#==============================================================================
# Views for the top
#==============================================================================
# One session per corner on the routed database, from the SDC without
# driving cells, so that each view carries its own corner's clock-to-output.
# The hand-off writes the top's views elsewhere through VIEW_DIR, VIEW_LOGS
# and VIEW_SDC.
VIEW_CORNERS := SS TT FF
VIEW_SOURCE  := $(BUILD)/final.odb
VIEW_DIR     ?= $(BUILD)/views
VIEW_LOGS    ?= $(BUILD)/logs
VIEW_SDC     ?= $(LEVEL_SDC_FUNC)

views: $(STAMPS)/views.stamp
$(STAMPS)/views.stamp: $(STAMPS)/final.stamp FORCE
	flow/common/stage.sh $@ $(VIEW_SOURCE) $(LEVEL_SDC_FUNC) flow/common/views.tcl $(PNR_ABSTRACT) -- \
	  $(MAKE) --no-print-directory LEVEL=$(LEVEL) $(LAYOUT_KEY) run-views

.PHONY: run-views
run-views:
	@mkdir -p $(VIEW_DIR) $(VIEW_LOGS)
	$(foreach corner,$(VIEW_CORNERS), \
	  SDC_FOR_VIEWS=1 LEVEL_SDC=$(VIEW_SDC) ODB_FILE=$(VIEW_SOURCE) \
	  VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$(corner) LEVEL_TOP=$(LEVEL_TOP) ABSTRACT_HOOK=$(PNR_ABSTRACT) \
	  LIB_FILES='$(call std_libs,$(corner)) $(call macro_libs,$(corner))' \
	  $(PNR_CMD) flow/common/views.tcl > $(VIEW_LOGS)/views_$(corner).log &&) true

#==============================================================================
# Picture
#==============================================================================
# PICTURE_STAGE=final draws the final DEF, wires included.
PICTURE_STAGE ?= placed
picture_def    = $(if $(filter final,$(PICTURE_STAGE)),$(FINAL)/$(LEVEL_TOP).def,$(BUILD)/placed.def)

picture: $(if $(filter final,$(PICTURE_STAGE)),final,place)
	@mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(picture_def) IMAGE_FILE=$(BUILD)/$(PICTURE_STAGE)_full.png \
	  LEF_FILES='$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(STD_LEFS) $(MACRO_LEFS)' \
	  openroad -no_init -no_splash -exit flow/common/picture.tcl > $(BUILD)/logs/picture.log 2>&1
	convert $(BUILD)/$(PICTURE_STAGE)_full.png -resize 960x960 -colors 32 doc/images/$(LEVEL)_$(PICTURE_STAGE).png
	@ls -l doc/images/$(LEVEL)_$(PICTURE_STAGE).png

#==============================================================================
# Equivalence
#==============================================================================
# EQUIV_NETLIST=placed (or cts, routed, repaired) checks that stage's scan-stitched
# netlist instead of the synthesized one.
EQUIV_NETLIST ?= synth
EQUIV_FILE    := $(if $(filter synth,$(EQUIV_NETLIST)),$(SYNTH_NETLIST),$(BUILD)/$(EQUIV_NETLIST).v)

equiv: synth
	$(EQUIV_RUN) level=$(LEVEL) top=$(LEVEL_TOP) 'rtl=$(LEVEL_RTL)' netlist=$(EQUIV_FILE) \
	  stages=$(SYNTH_DIR)/stages folder=$(BUILD)/equivalence \
	  'libs=$(call std_libs,SS) $(abspath $(MACRO_LIBS))' 'blackbox=$(LEVEL_BLACKBOX)' \
	  'clocks=$(or $(LEVEL_CLOCKS),clk)'

#==============================================================================
# Floorplan check
#==============================================================================
# Holds the placed design and the flow settings to the plan's floorplan and
# scan targets; the case shows that the check fails on a broken floorplan.
.PHONY: check-floorplan check-floorplan-case
check-floorplan: place
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(BUILD)/placed.def \
	  --config $(LEVEL_CONFIG) $(addprefix --lef ,$(STD_LEFS) $(MACRO_LEFS))

check-floorplan-case:
	tests/cases/floorplan/run.sh

#==============================================================================
# Early sign-off on the placed design
#==============================================================================
early: place
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/placed.def

#==============================================================================
# Continuous integration
#==============================================================================
# Model and unit checks, every level's flow through routing with its floorplan
# check, equivalence and early sign-off, and sign-off's function checks.
ci:
	scripts/ci.sh

# Every level from its sources to GDS, the sign-off command on each, one at
# a time, and the project's own checks. Its failures are the next work.
.PHONY: signoff
signoff:
	scripts/signoff.sh

# Every level as far as its flow goes, then its floorplan check and the
# equivalence of its scan-stitched netlist.
CI_STAGE ?= route

ci-flow:
	@status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level $(if $(filter route,$(CI_STAGE)),flow-check,$(CI_STAGE)) \
	    || status=1; \
	  $(MAKE) --no-print-directory LEVEL=$$level check-floorplan || status=1; \
	  $(MAKE) --no-print-directory LEVEL=$$level equiv \
	    EQUIV_NETLIST=$(if $(filter route,$(CI_STAGE)),repaired,placed) || status=1; \
	done; \
	$(MAKE) --no-print-directory check-floorplan-case || status=1; \
	tests/cases/flow_check/run.sh || status=1; \
	exit $$status

clean-level:
	rm -rf $(BUILD)

FORCE:

#==============================================================================
# Layout checks
#==============================================================================
# Targets of the final layouts that sign-off does not measure. Each level is
# read from its final DEF, or from its latest stage until the final one is
# built; the check names the file it read. Nothing here rebuilds a layout.
.PHONY: check-layout check-design check-layout-case
LAYOUT_CHECKS  := build/checks/layout
LAYOUT_REPORTS ?= build/signoff
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
layout_def      = $(firstword $(wildcard $(call level_build,$(1))/final/$(1).def \
                    $(call level_build,$(1))/repaired.def $(call level_build,$(1))/routed.def \
                    $(call level_build,$(1))/placed.def) $(call level_build,$(1))/final/$(1).def)

DESIGN_LEFS := $(TECH_LEF) $(STD_LEFS) \
               $(foreach macro,fakeram7_64x256 fakeram_256x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
               macros/sensor/thermal_droop_sensor.lef \
               $(wildcard build/vde_lane/views/vde_lane.lef build/vde_setup/views/vde_setup.lef)

# SLVT share and utilization of one level, then its pin sides, macro
# orientations and scan chains on the same DEF. A level with spares also
# holds them to the masters and places of its placed DEF. The ECO top
# (TOP_BUILD) is held to the base's placed DEF, with its map naming the
# spares that it used and the flops that it renamed.
LAYOUT_ECO_MAP = $(if $(TOP_ECO),$(if $(filter brent_vde,$(LEVEL)),--eco-map $(TOP_BUILD)/eco_map.tcl))
LAYOUT_NAME    = $(if $(filter brent_vde,$(LEVEL)),$(TOP_NAME),$(LEVEL))

check-layout:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/check_layout.py level --level $(LEVEL) --def $(call layout_def,$(LEVEL)) \
	  --config $(LEVEL_CONFIG) --build $(BUILD) $(addprefix --lef ,$(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)) \
	  $(if $(LEVEL_SPARES),--spare-reference $(BUILD)/placed.def) $(LAYOUT_ECO_MAP) \
	  > $(LAYOUT_CHECKS)/$(LAYOUT_NAME).txt; status=$$?; cat $(LAYOUT_CHECKS)/$(LAYOUT_NAME).txt; exit $$status
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(call layout_def,$(LEVEL)) --routed \
	  --config $(LEVEL_CONFIG) $(addprefix --lef ,$(STD_LEFS) $(MACRO_LEFS)) $(LAYOUT_ECO_MAP)

# SLVT share over the whole design, the sensor's keep-out and track use at
# every level, and the static IR drop summed over the levels from each
# level's sign-off report, which must come from a full run.
check-design:
	@mkdir -p $(LAYOUT_CHECKS)
	@python3 scripts/check_layout.py design --top $(call layout_def,brent_vde) \
	  $(foreach level,vde_lane vde_setup,--partition $(level)=$(call layout_def,$(level))) \
	  --report brent_vde=$(LAYOUT_REPORTS)/$(TOP_NAME)/report.json \
	  $(foreach level,vde_lane vde_setup,--report $(level)=$(LAYOUT_REPORTS)/$(level)/report.json) \
	  $(addprefix --lef ,$(DESIGN_LEFS)) > $(LAYOUT_CHECKS)/design_$(TOP_NAME).txt; \
	  status=$$?; cat $(LAYOUT_CHECKS)/design_$(TOP_NAME).txt; exit $$status

check-layout-case:
	LAYOUT_CASE_OUT=$(LAYOUT_CHECKS)/case FLOW_HOME=$(FLOW_HOME) tests/cases/layout/run.sh

#==============================================================================
# Scan shift
#==============================================================================
# A pattern is flushed through every chain of a level's netlist in the
# simulator. The top alone runs with its partitions passing scan_in straight
# to scan_out, and scan-shift-design links their routed netlists in. Nothing
# here rebuilds a netlist.
.PHONY: scan-shift scan-shift-design scan-shift-case
SCAN_STAGE     ?= repaired
SCAN_TOP_STAGE ?= $(SCAN_STAGE)
SCAN_DIR       := build/scan
SCAN_LIBS       = $(call std_libs,SS)
SCAN_PARTITIONS := build/vde_setup/repaired.v build/vde_lane/repaired.v
# The top's netlist at a stage; the ECO top has its final netlist only.
scan_top        = $(if $(TOP_ECO),$(TOP_BUILD)/final/brent_vde.v,build/brent_vde/$(1).v)

scan-shift:
	SCAN_LIBS='$(SCAN_LIBS)' SCAN_BLOCKS='$(if $(filter brent_vde,$(LEVEL)),$(SCAN_PARTITIONS))' \
	  tests/scan/run.sh $(LEVEL_TOP) $(SCAN_DIR)/$(LAYOUT_NAME) \
	  $(if $(filter brent_vde,$(LEVEL)),$(call scan_top,$(SCAN_STAGE)),$(BUILD)/$(SCAN_STAGE).v)

scan-shift-design:
	SCAN_LIBS='$(SCAN_LIBS)' tests/scan/run.sh brent_vde $(SCAN_DIR)/design$(if $(TOP_ECO),_$(TOP_NAME)) \
	  $(call scan_top,$(SCAN_TOP_STAGE)) $(SCAN_PARTITIONS)

# Copies of the setup partition's netlist, each with one scan fault, must
# fail: an open chain link, a flop on another clock, a synchronizer's first
# stage at the chain's end, and a flop's scan enable or a clock gate's test
# enable tied low.
scan-shift-case:
	SCAN_LIBS='$(SCAN_LIBS)' tests/cases/scan/run.sh build/vde_setup/$(SCAN_STAGE).v $(SCAN_DIR)/case

#==============================================================================
# Clock-domain edges and alarm stop at issue
#==============================================================================
# One bench runs on the RTL and on the final netlists of all levels linked
# together, prints the clk edge of every AXI4-Lite access after a reset, of
# STATUS reads, axi_irq and each lane's last issue after an alarm, and the two
# runs are compared. The netlist run is repeated only when its inputs change.
# edges-case runs scratch RTL copies that must fail.
.PHONY: edges edges-case
# With a patched RTL (TOP_RTL), the bench, its probes and the RTL come from
# the patched tree, and the top's netlist from TOP_BUILD.
EDGES_DIR         ?= build/edges$(if $(TOP_ECO),_$(TOP_NAME))
EDGES_THREADS     ?= 4
EDGES_NETLISTS    := $(TOP_BUILD)/final/brent_vde.v build/vde_setup/final/vde_setup.v \
                     build/vde_lane/final/vde_lane.v
EDGES_BENCH       := $(addprefix $(TOP_SOURCE)/,tests/edges/edges_tb.sv tests/edges/run.sh tests/edges/probes.py \
                       tests/edges/cell_models.py) \
                     $(wildcard $(TOP_SOURCE)/tb/tb_*.sv $(TOP_SOURCE)/tb/models/*.sv $(TOP_SOURCE)/macros/*/*.sv)
EDGES_NETLIST_LOG  = $(EDGES_DIR)/netlist/sim.log

edges: $(EDGES_NETLIST_LOG)
	cd $(TOP_SOURCE) && EDGES_THREADS=$(EDGES_THREADS) tests/edges/run.sh rtl $(abspath $(EDGES_DIR))/rtl rtl
	python3 $(TOP_SOURCE)/tests/edges/compare.py $(EDGES_DIR)/rtl/sim.log $(EDGES_NETLIST_LOG)

$(EDGES_NETLIST_LOG): $(EDGES_NETLISTS) $(EDGES_BENCH)
	cd $(TOP_SOURCE) && EDGES_THREADS=$(EDGES_THREADS) EDGES_LIBS='$(SCAN_LIBS)' \
	  tests/edges/run.sh netlist $(abspath $(EDGES_DIR))/netlist $(abspath $(EDGES_NETLISTS))

edges-case: $(EDGES_NETLIST_LOG)
	EDGES_THREADS=$(EDGES_THREADS) tests/cases/edges/run.sh $(EDGES_DIR)/case $(EDGES_NETLIST_LOG)

#==============================================================================
# Flat checks across levels
#==============================================================================
# The top's sign-off times each partition by its Liberty view, so paths
# inside a partition and its real clock arrival are checked here, on the
# top's netlist linked with each partition's own netlist and parasitics.
# FLAT_INPUTS holds LEVEL/layout/final.v and LEVEL/parasitics/CORNER.spef
# of every level, as a sign-off run leaves them. flat-inputs writes the
# same from the flow's databases into FLAT_FLOW_INPUTS, for a level that
# has no final stage yet.
.PHONY: flat-inputs flat-timing clock-insertion flat-timing-case

FLAT_INPUTS      ?= build/signoff
FLAT_FLOW_INPUTS ?= build/checks/timing/inputs
FLAT_REPORTS     ?= build/checks/timing$(if $(TOP_ECO),_$(TOP_NAME))
FLAT_TOP         := brent_vde
FLAT_BLOCKS      := vde_lane:4 vde_setup:1
FLAT_TIMEOUT     ?= 1800
FLAT_CORNERS     := SS TT FF

# Cells without a timing view that a final netlist may hold
FLAT_PHYSICAL    := TAPCELL* FILLER* DECAP*

# Mode and corner of each timing run, and the checks judged at each corner
FLAT_TIMING_RUNS := func_SS func_FF shift_SS shift_FF
flat_checks_SS   := setup hold
flat_checks_FF   := hold

# Insertion delay limits in ps by clock, and the skew limit over one clock
LATENCY_LIMITS   := clk 640 clk_axi 760
SKEW_LIMIT       := 120

lower_SS := ss
lower_TT := tt
lower_FF := ff
flat_libs = $(call std_libs,$(1)) $(LIB_DIR)/fakeram7_64x256.lib $(LIB_DIR)/fakeram_256x64.lib \
            $(abspath macros/sensor/thermal_droop_sensor_$(lower_$(1)).lib)

# Netlist of level $(1) and its parasitics at corner $(2). FLAT_SOURCE=final
# takes the flow's own final stage in place of a sign-off run.
FLAT_SOURCE ?= signoff
# The top's come from TOP_BUILD, or from the sign-off run named after it.
flat_name = $(if $(filter brent_vde,$(1)),$(TOP_NAME),$(1))
ifeq ($(FLAT_SOURCE),final)
flat_netlist = $(call level_build,$(1))/final/$(1).v
flat_spef    = $(call level_build,$(1))/final/$(1)_$(lower_$(2)).spef
else
flat_netlist = $(FLAT_INPUTS)/$(call flat_name,$(1))/layout/final.v
flat_spef    = $(FLAT_INPUTS)/$(call flat_name,$(1))/parasitics/$(2).spef
endif
flat_blocks = $(foreach block,$(FLAT_BLOCKS),$(subst :, ,$(block)) \
              $(call flat_netlist,$(firstword $(subst :, ,$(block)))) \
              $(call flat_spef,$(firstword $(subst :, ,$(block))),$(1)))

# Environment of one session at corner $(1)
flat_env = TOP=$(FLAT_TOP) TOP_NETLIST=$(call flat_netlist,$(FLAT_TOP)) \
  TOP_SPEF=$(call flat_spef,$(FLAT_TOP),$(1)) PHYSICAL_CELLS='$(FLAT_PHYSICAL)' \
  BLOCKS='$(strip $(call flat_blocks,$(1)))' LIB_FILES='$(call flat_libs,$(1))' CORNER=$(1)

# Runs the sessions $(2) of check $(1), goes on past a failed one, then
# prints each verdict line and one for the check. A session that leaves no
# verdict fails the check.
define flat_check
	@mkdir -p $(FLAT_REPORTS)
	@rm -f $(FLAT_REPORTS)/$(1)*
	@$(MAKE) --no-print-directory -k $(addprefix $(subst _,-,$(1))-,$(2)) \
	  > $(FLAT_REPORTS)/$(1).make.log 2>&1; \
	status=$$?; \
	for run in $(2); do \
	  line=$$(tail -n 1 $(FLAT_REPORTS)/$(1)_$$run.txt 2>/dev/null); \
	  case "$$line" in \
	    PASS*) ;; \
	    FAIL*) status=1 ;; \
	    *) reason=$$(grep -h -m 1 -o 'Error: .*' $(FLAT_REPORTS)/$(1)_$$run.log 2>/dev/null); \
	       line="FAIL $(1) $$run: no verdict ($${reason:-no error message}), see $(FLAT_REPORTS)/$(1)_$$run.log"; \
	       status=1 ;; \
	  esac; \
	  echo "$$line"; \
	done > $(FLAT_REPORTS)/$(1).txt; \
	if [ $$status -eq 0 ]; then echo "$(1): PASS" >> $(FLAT_REPORTS)/$(1).txt; \
	else echo "$(1): FAIL" >> $(FLAT_REPORTS)/$(1).txt; fi; \
	cat $(FLAT_REPORTS)/$(1).txt; \
	exit $$status
endef

#---- Inputs from the routed databases
FLAT_DATABASES ?= $(foreach level,$(LEVELS),build/$(level)/routed.odb)
flat_level = $(notdir $(patsubst %/,%,$(dir $(1))))

flat-inputs:
	@mkdir -p $(FLAT_FLOW_INPUTS)
	$(foreach odb,$(FLAT_DATABASES), \
	  ODB_FILE=$(odb) OUT_DIR=$(FLAT_FLOW_INPUTS)/$(call flat_level,$(odb)) \
	  CORNERS='$(FLAT_CORNERS)' FLOW_HOME=$(FLOW_HOME) \
	  LIB_FILES='$(call flat_libs,SS) $(wildcard build/*/views/*_ss.lib)' \
	  $(PNR_CMD) scripts/flat_inputs.tcl > $(FLAT_FLOW_INPUTS)/$(call flat_level,$(odb)).log &&) true
	@cat $(FLAT_FLOW_INPUTS)/*/parasitics/source.txt

#---- Setup and hold
flat-timing:
	$(call flat_check,flat_timing,$(FLAT_TIMING_RUNS))

flat-timing-%:
	$(call flat_env,$(lastword $(subst _, ,$*))) MODE=$(firstword $(subst _, ,$*)) \
	  SDC_FILE=constraints/$(FLAT_TOP)_$(firstword $(subst _, ,$*)).sdc \
	  CHECKS='$(flat_checks_$(lastword $(subst _, ,$*)))' REPORT=$(FLAT_REPORTS)/flat_timing_$*.txt \
	  timeout $(FLAT_TIMEOUT) $(PNR_CMD) scripts/flat_timing.tcl > $(FLAT_REPORTS)/flat_timing_$*.log 2>&1

#---- Insertion delay and skew
clock-insertion:
	$(call flat_check,clock_insertion,$(FLAT_CORNERS))

clock-insertion-%:
	$(call flat_env,$*) SDC_FILE=constraints/$(FLAT_TOP)_func.sdc \
	  LATENCY_LIMITS='$(LATENCY_LIMITS)' SKEW_LIMIT=$(SKEW_LIMIT) \
	  REPORT=$(FLAT_REPORTS)/clock_insertion_$*.txt \
	  timeout $(FLAT_TIMEOUT) $(PNR_CMD) scripts/clock_insertion.tcl > $(FLAT_REPORTS)/clock_insertion_$*.log 2>&1

#---- Cases that must fail
flat-timing-case:
	@PNR_CMD='$(PNR_CMD)' LIB_FILES='$(call flat_libs,SS)' PHYSICAL_CELLS='$(FLAT_PHYSICAL)' \
	  CASE_DIR=$(FLAT_REPORTS)/cases \
	  tests/cases/timing/run.sh

#==============================================================================
# Integration tables
#==============================================================================
# Tables of the integration notes, written from the final layouts: the top's
# pin order, the sensor's pins and bump pair, the port and partition budgets
# beside their flat slack, and the IR-drop shares beside each level's drop
# from the sign-off reports that check-design reads. The tables are written
# to INTEGRATION_DIR and compared with the copies in the notes, and
# INTEGRATION_UPDATE=yes writes changed ones into the notes.
.PHONY: integration-tables integration-tables-case
INTEGRATION_DIR    ?= build/checks/integration$(if $(TOP_ECO),_$(TOP_NAME))
INTEGRATION_SLACK  := $(INTEGRATION_DIR)/timing
INTEGRATION_DOC    := doc/integration.rst
INTEGRATION_UPDATE ?= no

final_def = $(call level_build,$(1))/final/$(1).def

#---- Slack by port and partition boundary
# One session per mode and corner on the final netlists and parasitics, as
# flat-timing runs them. A session is repeated only when its inputs change.
INTEGRATION_SLACK_REPORTS := $(foreach run,$(FLAT_TIMING_RUNS),$(INTEGRATION_SLACK)/budget_slack_$(run).txt)
INTEGRATION_SLACK_INPUTS  := $(foreach level,$(LEVELS),$(call level_build,$(level))/final/$(level).v \
                               $(foreach corner,ss ff,$(call level_build,$(level))/final/$(level)_$(corner).spef)) \
                             $(foreach mode,func shift,constraints/$(FLAT_TOP)_$(mode).sdc) \
                             $(foreach corner,ss ff,macros/sensor/thermal_droop_sensor_$(corner).lib) \
                             scripts/budget_slack.tcl scripts/flat_load.tcl

$(INTEGRATION_SLACK)/budget_slack_%.txt: $(INTEGRATION_SLACK_INPUTS)
	@mkdir -p $(INTEGRATION_SLACK)
	$(MAKE) --no-print-directory FLAT_SOURCE=final integration-slack-$*

# FLAT_SOURCE=final, given by the rule above, points flat_env at the flow's
# final stage of every level.
integration-slack-%:
	@rm -f $(INTEGRATION_SLACK)/budget_slack_$*.txt
	$(call flat_env,$(lastword $(subst _, ,$*))) MODE=$(firstword $(subst _, ,$*)) \
	  SDC_FILE=constraints/$(FLAT_TOP)_$(firstword $(subst _, ,$*)).sdc \
	  CHECKS='$(flat_checks_$(lastword $(subst _, ,$*)))' REPORT=$(INTEGRATION_SLACK)/budget_slack_$*.txt \
	  timeout $(FLAT_TIMEOUT) $(PNR_CMD) scripts/budget_slack.tcl > $(INTEGRATION_SLACK)/budget_slack_$*.log 2>&1

#---- Droop alarm's paths
# The alarm into the catch flop and each lane's hold input, for the notes'
# alarm result, on the final layouts of every level.
alarm-paths:
	@mkdir -p $(INTEGRATION_SLACK)
	$(foreach run,func_SS func_FF, \
	  $(MAKE) --no-print-directory FLAT_SOURCE=final alarm-paths-$(run) &&) true
	@cat $(INTEGRATION_SLACK)/alarm_paths_func_SS.txt $(INTEGRATION_SLACK)/alarm_paths_func_FF.txt

alarm-paths-%:
	@rm -f $(INTEGRATION_SLACK)/alarm_paths_$*.txt
	$(call flat_env,$(lastword $(subst _, ,$*))) MODE=$(firstword $(subst _, ,$*)) \
	  SDC_FILE=constraints/$(FLAT_TOP)_$(firstword $(subst _, ,$*)).sdc \
	  CHECKS='$(flat_checks_$(lastword $(subst _, ,$*)))' REPORT=$(INTEGRATION_SLACK)/alarm_paths_$*.txt \
	  timeout $(FLAT_TIMEOUT) $(PNR_CMD) scripts/alarm_paths.tcl > $(INTEGRATION_SLACK)/alarm_paths_$*.log 2>&1
	@grep -q '^END alarm paths' $(INTEGRATION_SLACK)/alarm_paths_$*.txt

#---- Tables
integration-tables: $(INTEGRATION_SLACK_REPORTS)
	python3 scripts/integration_tables.py --def $(call final_def,$(FLAT_TOP)) --rtl $(TOP_RTL)/$(FLAT_TOP).sv \
	  --sensor-lef macros/sensor/thermal_droop_sensor.lef \
	  --power-sources build/$(FLAT_TOP)/power_sources.toml --committed-power signoff/$(FLAT_TOP)_power.toml \
	  --config signoff/$(TOP_NAME).toml \
	  $(foreach level,vde_lane vde_setup,--partition-config $(level)=signoff/$(level).toml \
	    --partition-def $(level)=$(call final_def,$(level))) \
	  $(addprefix --slack ,$(INTEGRATION_SLACK_REPORTS)) \
	  $(foreach level,$(LEVELS),--report $(level)=$(LAYOUT_REPORTS)/$(call flat_name,$(level))/report.json) \
	  --out $(INTEGRATION_DIR)/tables.rst --document $(INTEGRATION_DOC) \
	  $(if $(filter yes,$(INTEGRATION_UPDATE)),--update)

# Copies of a small top's pins with a descriptor pin on the east edge, a
# stream in the wrong half, a missing bit, a missing supply, a pin that is
# no port, a pin off the edge and the pins cut short must each fail, and so
# must the IR table on a sign-off report from a partial run.
integration-tables-case:
	CASE_DIR=$(INTEGRATION_DIR)/case tests/cases/integration/run.sh

#==============================================================================
# Release 1.1 change
#==============================================================================
# The frozen RTL, testbench and documents stay as they are. The release 1.1
# change is a set of patches in eco/, applied in order to a copy of the
# sources in build/eco/source, and build/eco/design.json describes the
# patched design with its paths in that copy.
.PHONY: eco-source eco-bench
ECO_DIR     := build/eco
ECO_SOURCE  := $(ECO_DIR)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREES   := rtl tb tests doc macros model tools design.json
ECO_TESTS   ?=

eco-source:
	@rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	@cp -r $(ECO_TREES) $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_SOURCE) < $$patch || \
	    { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py --source $(ECO_SOURCE) --out $(ECO_DIR)/design.json
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to $(ECO_SOURCE)"

# The four-state check of the top's RTL (TOP_RTL), from the tree that holds it
.PHONY: four-state
four-state:
	cd $(TOP_SOURCE) && CHECK_X_BUILD=$(abspath build/check_x$(if $(TOP_ECO),_$(TOP_NAME))) tb/check_x.sh

# The top's bench on the patched RTL; ECO_TESTS names a few of its runs.
eco-bench: eco-source
	@for test in $(ECO_TESTS); do \
	  grep -q -- "+test=$$test[ \"]" $(ECO_SOURCE)/design.json || \
	    { echo "eco-bench: the patched design has no run named $$test"; exit 1; }; \
	done
	cd $(ECO_SOURCE) && BENCH_BUILD=$(abspath $(ECO_DIR)/bench) tb/run.sh $(ECO_TESTS)

#==============================================================================
# Release 1.1 metal-only ECO of the top
#==============================================================================
# The patch is mapped onto the base top's spare cells (eco_map.py), connected
# on the routed database (eco_edit.tcl), and only the changed nets are routed
# in a scratch session that holds every other wire (eco_route.tcl). Their
# wiring is spliced into the edited DEF, which the flow's final stages then
# take as the ECO top's routed database: fill, final report, DEF, netlist,
# parasitics and GDS, in the ECO's own folder. ECO_BASE_STAGE=repaired takes
# the routed database before the final stage (continuous integration).
.PHONY: eco eco-route eco-equiv run-eco-final
ECO_BUILD      := build/brent_vde_eco
ECO_STAMPS     := $(ECO_BUILD)/stamps
ECO_BASE_STAGE ?= final
ECO_BASE_ODB    = build/brent_vde/$(ECO_BASE_STAGE).odb
ECO_BASE_V      = $(if $(filter final,$(ECO_BASE_STAGE)),build/brent_vde/final/brent_vde.v,build/brent_vde/$(ECO_BASE_STAGE).v)
ECO_BASE_DEF    = $(if $(filter final,$(ECO_BASE_STAGE)),build/brent_vde/final/brent_vde.def,build/brent_vde/$(ECO_BASE_STAGE).def)
ECO_RESULTS    := $(ECO_BUILD)/orfs/results/asap7/brent_vde/eco
ECO_LEFS        = $(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)
ECO_SCRIPTS    := scripts/eco_map.py scripts/netlist_logic.py flow/brent_vde/eco_edit.tcl \
                  flow/brent_vde/eco_route.tcl flow/brent_vde/fastroute.tcl scripts/def_splice.py \
                  flow/brent_vde/eco_read.tcl

eco-route: $(ECO_STAMPS)/route.stamp
$(ECO_STAMPS)/route.stamp: FORCE
	@test "$(LEVEL)" = brent_vde || { echo "eco: give LEVEL=brent_vde"; exit 1; }
	flow/common/stage.sh $@ $(ECO_BASE_ODB) $(ECO_BASE_V) $(ECO_BASE_DEF) $(ECO_SCRIPTS) $(ECO_LEFS) -- \
	  $(MAKE) --no-print-directory LEVEL=brent_vde ECO_BASE_STAGE=$(ECO_BASE_STAGE) run-eco-route

.PHONY: run-eco-route
run-eco-route:
	@mkdir -p $(ECO_BUILD)/logs
	python3 scripts/eco_map.py --netlist $(ECO_BASE_V) --def $(ECO_BASE_DEF) \
	  $(addprefix --lib ,$(call std_libs,SS)) --tcl $(ECO_BUILD)/eco_map.tcl \
	  --report $(ECO_BUILD)/eco_map.txt > $(ECO_BUILD)/logs/eco_map.log
	BASE_ODB=$(ECO_BASE_ODB) ECO_MAP=$(ECO_BUILD)/eco_map.tcl ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  ECO_ODB=$(ECO_BUILD)/edited.odb ECO_DEF=$(ECO_BUILD)/edited.def \
	  $(PNR_CMD) flow/brent_vde/eco_edit.tcl > $(ECO_BUILD)/logs/eco_edit.log
	ECO_LEFS='$(ECO_LEFS)' ECO_DEF=$(ECO_BUILD)/edited.def ECO_NETS=$(ECO_BUILD)/eco_nets.txt \
	  FASTROUTE_TCL=flow/brent_vde/fastroute.tcl ECO_DRC=$(ECO_BUILD)/eco_route_drc.rpt \
	  ECO_ROUTED_DEF=$(ECO_BUILD)/scratch_routed.def \
	  $(PNR_CMD) flow/brent_vde/eco_route.tcl > $(ECO_BUILD)/logs/eco_route.log
	python3 scripts/def_splice.py --edited $(ECO_BUILD)/edited.def --routed $(ECO_BUILD)/scratch_routed.def \
	  --nets $(ECO_BUILD)/eco_nets.txt --output $(ECO_BUILD)/routed.def
	ECO_LEFS='$(ECO_LEFS)' ECO_DEF=$(ECO_BUILD)/routed.def ECO_ODB=$(ECO_BUILD)/routed.odb \
	  VERILOG_FILE=$(ECO_BUILD)/routed.v \
	  $(PNR_CMD) flow/brent_vde/eco_read.tcl > $(ECO_BUILD)/logs/eco_read.log
	@grep -h '^eco:' $(ECO_BUILD)/logs/eco_edit.log $(ECO_BUILD)/logs/eco_route.log
	@tail -1 $(ECO_BUILD)/eco_map.txt

# The ECO top's final stage, as the base's: the spliced database stands in
# the flow's folder as the routed one.
eco: $(ECO_STAMPS)/final.stamp
$(ECO_STAMPS)/final.stamp: $(ECO_STAMPS)/route.stamp FORCE
	flow/common/stage.sh $@ $(ECO_BUILD)/routed.odb $(LEVEL_FINAL_INPUTS) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=brent_vde $(LAYOUT_KEY) run-eco-final

run-eco-final:
	@mkdir -p $(ECO_BUILD)/final $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_BUILD)/routed.odb $(ECO_RESULTS)/5_route.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs FLOW_VARIANT=eco \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/final.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/brent_vde.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/brent_vde.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_BUILD)/final/brent_vde.v
	$(foreach corner,$(SPEF_CORNERS),cp $(ECO_RESULTS)/6_final.spef $(ECO_BUILD)/final/brent_vde_$(corner).spef &&) true
	@ls -l $(ECO_BUILD)/final

# Only the ECO's nets differ between the base's and the ECO's final DEF,
# clock nets and every other wire included.
.PHONY: eco-wires
eco-wires:
	python3 scripts/eco_wires.py --base build/brent_vde/final/brent_vde.def \
	  --eco $(ECO_BUILD)/final/brent_vde.def --nets $(ECO_BUILD)/eco_nets.txt --map $(ECO_BUILD)/eco_map.tcl

# Worst setup (SS) and hold (FF) in func into and out of each register that
# the ECO added or whose D it moved, on the ECO top's final netlist.
.PHONY: eco-paths
ECO_PATH_REGISTERS := u_axi_regs.hold_sample_q$$_DFF_P_ u_axi_regs.irq_status_q[2]$$_DFF_P_ \
                      u_axi_regs.irq_enable_q[2]$$_DFFE_PP_ u_axi_regs.irq_q$$_DFF_P_ u_axi_regs.rdata_q[2]$$_DFF_P_
ECO_PATH_RUNS      := SS_setup FF_hold

eco-paths:
	@test "$(LEVEL)" = brent_vde || { echo "eco: give LEVEL=brent_vde"; exit 1; }
	@mkdir -p $(ECO_BUILD)/paths
	@$(foreach run,$(ECO_PATH_RUNS), \
	  LIB_FILES='$(call std_libs,$(word 1,$(subst _, ,$(run)))) $(call macro_libs,$(word 1,$(subst _, ,$(run))))' \
	  NETLIST=$(ECO_BUILD)/final/brent_vde.v SPEF_FILE=$(ECO_BUILD)/final/brent_vde_$(lower_$(word 1,$(subst _, ,$(run)))).spef \
	  SDC_FILE=$(LEVEL_SDC_FUNC) MODE=func CORNER=$(word 1,$(subst _, ,$(run))) CHECK=$(word 2,$(subst _, ,$(run))) \
	  REGISTERS='$(ECO_PATH_REGISTERS)' REPORT=$(ECO_BUILD)/paths/$(run).txt \
	  sta -no_init -no_splash -threads 1 -exit scripts/eco_paths.tcl > $(ECO_BUILD)/paths/$(run).log 2>&1; \
	  grep -q '^END eco paths' $(ECO_BUILD)/paths/$(run).txt || \
	    { echo "FAIL eco-paths $(run): no report, see $(ECO_BUILD)/paths/$(run).log"; exit 1; }; \
	  cat $(ECO_BUILD)/paths/$(run).txt;)

# Picture of the channel around the register file with the ECO's nets
# highlighted (x 185 to 235 um, y 5 to 75 um), drawn in the GUI's offscreen mode.
.PHONY: eco-picture
ECO_PICTURE_AREA ?= 185 5 235 75
eco-picture:
	@mkdir -p doc/images $(ECO_BUILD)/logs
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ECO_BUILD)/final/brent_vde.def IMAGE_FILE=$(ECO_BUILD)/eco_region.png \
	  ECO_NETS=$(ECO_BUILD)/eco_nets.txt IMAGE_AREA='$(ECO_PICTURE_AREA)' \
	  LEF_FILES='$(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)' \
	  openroad -gui -no_init -no_splash -exit flow/brent_vde/eco_picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1
	convert $(ECO_BUILD)/eco_region.png -resize 900x900 -colors 64 doc/images/brent_vde_eco_region.png
	@ls -l doc/images/brent_vde_eco_region.png

# The ECO's scripts on broken inputs: the map, the splice and the proof must fail.
.PHONY: eco-case
ECO_CASE_LAYOUT    = --level brent_vde --def $(ECO_BUILD)/routed.def --config $(LEVEL_CONFIG) --build $(BUILD) \
                     $(addprefix --lef ,$(TECH_LEF) $(STD_LEFS) $(MACRO_LEFS)) --spare-reference $(BUILD)/placed.def
ECO_CASE_FLOORPLAN = --level brent_vde --def $(ECO_BUILD)/routed.def --routed --config $(LEVEL_CONFIG) \
                     $(addprefix --lef ,$(STD_LEFS) $(MACRO_LEFS))

eco-case:
	ECO_BASE_V=$(ECO_BASE_V) ECO_BASE_DEF=$(ECO_BASE_DEF) ECO_LIBS='$(call std_libs,SS)' \
	  ECO_LAYOUT_ARGS='$(ECO_CASE_LAYOUT)' ECO_FLOORPLAN_ARGS='$(ECO_CASE_FLOORPLAN)' \
	  tests/cases/eco/run.sh

# The patched RTL synthesized as the base was: the reference of sign-off's
# equivalence check, and the stages that guide the equivalence checker.
.PHONY: eco-synth
eco-synth: $(ECO_STAMPS)/synth.stamp
$(ECO_STAMPS)/synth.stamp: FORCE
	@test "$(LEVEL)" = brent_vde || { echo "eco: give LEVEL=brent_vde"; exit 1; }
	$(MAKE) --no-print-directory eco-source
	flow/common/stage.sh $@ $(ECO_RTL) $(LEVEL_SDC_FUNC) $(SYNTHESIS_SCRIPT) $(MACRO_VIEWS) -- \
	  $(MAKE) --no-print-directory LEVEL=brent_vde $(SYNTH_KEY) run-eco-synth

.PHONY: run-eco-synth
run-eco-synth:
	@mkdir -p $(ECO_BUILD)/synth
	$(SYNTH_CMD) top=$(LEVEL_TOP) 'rtl=$(ECO_RTL)' 'blackbox=$(LEVEL_BLACKBOX)' \
	  'libs=$(call std_libs,SS)' 'macro_libs=$(MACRO_LIBS)' sdc=$(LEVEL_SDC_FUNC) \
	  'dont_use=$(DONT_USE_CELLS)' leak_price=$(SLVT_PRICE) \
	  netlist=$(ECO_BUILD)/synth/$(LEVEL_TOP).v stages=$(ECO_BUILD)/synth/stages \
	  reports=$(ECO_BUILD)/synth/reports \
	  > $(ECO_BUILD)/synth/synth.log 2>&1 || (tail -20 $(ECO_BUILD)/synth/synth.log; false)
	@grep -h '^cells\|^registers\|^area' $(ECO_BUILD)/synth/reports/synth_results.txt

# The ECO netlist against the patched RTL. ECO_EQUIV_NETLIST=routed takes
# the spliced database's netlist, before the final stage.
ECO_EQUIV_NETLIST ?= final
ECO_EQUIV_FILE     = $(if $(filter final,$(ECO_EQUIV_NETLIST)),$(ECO_BUILD)/final/brent_vde.v,$(if \
                       $(filter case,$(ECO_EQUIV_NETLIST)),$(ECO_EQUIV_CASE),$(ECO_BUILD)/routed.v))
ECO_RTL            = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(LEVEL_RTL))

eco-equiv: eco-synth
	$(EQUIV_RUN) level=brent_vde top=brent_vde 'rtl=$(ECO_RTL)' netlist=$(ECO_EQUIV_FILE) \
	  stages=$(ECO_BUILD)/synth/stages folder=$(ECO_BUILD)/equivalence$(if $(filter case,$(ECO_EQUIV_NETLIST)),_case) \
	  'libs=$(call std_libs,SS) $(abspath $(MACRO_LIBS))' 'blackbox=$(LEVEL_BLACKBOX)' \
	  'clocks=$(or $(LEVEL_CLOCKS),clk)'

#==============================================================================
# Hand-off
#==============================================================================
# Each level's GDS, netlists, views, parasitics and constraints, and the
# sensor's views, gathered in build/handoff with a manifest. Every level's
# stages are brought up to date first. The partitions' views stages run
# before the top's final stage, which also brings their GDS up to date.
.PHONY: handoff handoff-files handoff-check handoff-case

HANDOFF            := build/handoff$(if $(TOP_ECO),_$(TOP_NAME))
HANDOFF_WORK       := $(HANDOFF)/work
HANDOFF_LEVELS     := vde_setup vde_lane brent_vde
HANDOFF_PARTITIONS := vde_setup vde_lane

# The hand-off's own sessions run at HANDOFF_THREADS. THREADS is part of the
# synthesis stage's key, so setting it here would rebuild every level.
HANDOFF_THREADS ?= $(THREADS)

handoff:
	$(MAKE) --no-print-directory LEVEL=vde_setup views
	$(MAKE) --no-print-directory LEVEL=vde_lane views
	$(MAKE) --no-print-directory LEVEL=brent_vde $(if $(TOP_ECO),eco,final)
	$(MAKE) --no-print-directory THREADS=$(HANDOFF_THREADS) handoff-files
	$(MAKE) --no-print-directory THREADS=$(HANDOFF_THREADS) handoff-check

#---- Files
# The top's views are written here, one corner a session as for the
# partitions, from its functional SDC without the driving cell, which the
# timing model would otherwise count into every input arc.
HANDOFF_TOP_SDC := $(HANDOFF_WORK)/brent_vde_func_views.sdc
SENSOR_FILES    := $(addprefix macros/sensor/thermal_droop_sensor,.lef _ss.lib _tt.lib _ff.lib .sv) \
                   macros/sensor/pin_order.rst tb/sensor_stimulus_pkg.sv

handoff-files:
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF_WORK) $(addprefix $(HANDOFF)/,$(HANDOFF_LEVELS) thermal_droop_sensor)
	$(foreach level,$(HANDOFF_LEVELS), \
	  cp $(call level_build,$(level))/final/$(level).gds $(call level_build,$(level))/final/$(level).v \
	    $(foreach corner,ss tt ff,$(call level_build,$(level))/final/$(level)_$(corner).spef) $(HANDOFF)/$(level)/ && \
	  ODB_FILE=$(call level_build,$(level))/final.odb VERILOG_FILE=$(HANDOFF)/$(level)/$(level)_power.v \
	    $(PNR_CMD) flow/common/power_netlist.tcl > $(HANDOFF_WORK)/power_netlist_$(level).log &&) true
	$(foreach level,$(HANDOFF_PARTITIONS), \
	  cp $(addprefix build/$(level)/views/$(level),.lef _ss.lib _tt.lib _ff.lib) $(HANDOFF)/$(level)/ &&) true
	sed '/set_driving_cell/d' constraints/brent_vde_func.sdc > $(HANDOFF_TOP_SDC)
	$(MAKE) --no-print-directory LEVEL=brent_vde VIEW_DIR=$(HANDOFF)/brent_vde \
	  VIEW_LOGS=$(HANDOFF_WORK) VIEW_SDC=$(HANDOFF_TOP_SDC) VIEW_SOURCE=$(TOP_BUILD)/final.odb run-views
	cp build/brent_vde/power_sources.toml $(HANDOFF)/brent_vde/
	cp $(SENSOR_FILES) $(HANDOFF)/thermal_droop_sensor/
	$(MAKE) --no-print-directory handoff-sdc

#---- Constraints
# Each level's constraints are written for every mode and corner from its
# final netlist and wires, with each port delay resolved against the
# register of the routed tree that the project's constraints pick at that
# corner, so that the files read in a timer that lacks the sign-off
# installation. The sessions run in OpenSTA, the sign-off's timer.
HANDOFF_MODES         := func shift
HANDOFF_SDC_CORNERS   := ss tt ff
HANDOFF_CHECK_CORNERS := ss ff
HANDOFF_SDC_WORK      := $(HANDOFF_WORK)/sdc
upper = $(shell echo $(1) | tr a-z A-Z)

HANDOFF_SDC_JOBS      ?= 6
LEVEL_FINAL            = $(call level_build,$(LEVEL))/final
HANDOFF_SDC_FILES     := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
                           $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/$(level)/$(level)_$(mode)_$(corner).sdc)))
upper = $(shell echo $(1) | tr a-z A-Z)

.PHONY: handoff-sdc handoff-sdc-write-jobs handoff-sdc-jobs handoff-sdc-check
handoff-sdc:
	@rm -rf $(HANDOFF_SDC_WORK)/write
	@$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) handoff-sdc-write-jobs &&) true
	@ls $(HANDOFF_SDC_WORK)/write/*.sh | xargs -P $(HANDOFF_SDC_JOBS) -n 1 sh && \
	  ls $(HANDOFF_SDC_FILES) > /dev/null || \
	  { echo "FAIL sdc: not every hand-off SDC was written, see $(HANDOFF_SDC_WORK)"; exit 1; }

handoff-sdc-write-jobs:
	@mkdir -p $(HANDOFF_SDC_WORK)/write
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	  printf '%s\n' "cd $(CURDIR) && LIB_FILES='$(strip $(call std_libs,$(call upper,$(corner))) $(call macro_libs,$(call upper,$(corner))))' \
	    NETLIST=$(LEVEL_FINAL)/$(LEVEL).v LEVEL_TOP=$(LEVEL) SPEF_FILE=$(LEVEL_FINAL)/$(LEVEL)_$(corner).spef \
	    LEVEL_SDC=constraints/$(LEVEL)_$(mode).sdc RAW_SDC=$(HANDOFF_SDC_WORK)/$(LEVEL)_$(mode)_$(corner)_written.sdc \
	    ARRIVAL_FILE=$(HANDOFF_SDC_WORK)/$(LEVEL)_$(mode)_$(corner)_arrival.txt \
	    sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_write.tcl \
	    > $(HANDOFF_SDC_WORK)/$(LEVEL)_$(mode)_$(corner)_write.log 2>&1 && \
	    python3 scripts/handoff_sdc.py write --raw $(HANDOFF_SDC_WORK)/$(LEVEL)_$(mode)_$(corner)_written.sdc \
	    --project constraints/$(LEVEL)_$(mode).sdc --arrivals $(HANDOFF_SDC_WORK)/$(LEVEL)_$(mode)_$(corner)_arrival.txt \
	    --level $(LEVEL) --mode $(mode) --corner $(corner) --database $(call level_build,$(LEVEL))/final.odb \
	    --netlist $(LEVEL_FINAL)/$(LEVEL).v --spef $(LEVEL_FINAL)/$(LEVEL)_$(corner).spef \
	    --out $(HANDOFF)/$(LEVEL)/$(LEVEL)_$(mode)_$(corner).sdc" \
	    > $(HANDOFF_SDC_WORK)/write/$(LEVEL)_$(mode)_$(corner).sh;))

# One timer session for each level, mode, check corner and constraint file,
# all read from the hand-off folder: the hand-off SDC in a session that may
# source nothing, and the project's own SDC as sign-off reads it. The top
# takes the partitions' and the sensor's handed-off views.
handoff_check_libs = $(call std_libs,$(call upper,$(1))) \
  $(if $(filter brent_vde,$(LEVEL)), \
    $(foreach level,$(HANDOFF_PARTITIONS) thermal_droop_sensor,$(HANDOFF)/$(level)/$(level)_$(1).lib), \
    $(foreach macro,$(LEVEL_MACROS),$(LIB_DIR)/$(macro).lib))

handoff-sdc-jobs:
	@mkdir -p $(HANDOFF_SDC_WORK)/jobs
	@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(foreach kind,project handoff, \
	  printf '%s\n' "cd $(CURDIR) && LIB_FILES='$(strip $(call handoff_check_libs,$(corner)))' \
	    NETLIST=$(HANDOFF)/$(LEVEL)/$(LEVEL).v LEVEL_TOP=$(LEVEL) SPEF_FILE=$(HANDOFF)/$(LEVEL)/$(LEVEL)_$(corner).spef \
	    SDC_FILE=$(if $(filter project,$(kind)),constraints/$(LEVEL)_$(mode).sdc,$(HANDOFF)/$(LEVEL)/$(LEVEL)_$(mode)_$(corner).sdc) \
	    SDC_KIND=$(kind) REPORT=$(HANDOFF_SDC_WORK)/$(LEVEL)_$(mode)_$(corner)_$(kind).txt \
	    sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl \
	    > $(HANDOFF_SDC_WORK)/$(LEVEL)_$(mode)_$(corner)_$(kind).log 2>&1" \
	    > $(HANDOFF_SDC_WORK)/jobs/$(LEVEL)_$(mode)_$(corner)_$(kind).sh;)))

handoff-sdc-check:
	@rm -rf $(HANDOFF_SDC_WORK)/jobs $(HANDOFF_SDC_WORK)/*_project.txt $(HANDOFF_SDC_WORK)/*_handoff.txt
	@$(foreach level,$(HANDOFF_LEVELS),$(MAKE) --no-print-directory LEVEL=$(level) handoff-sdc-jobs &&) true
	@ls $(HANDOFF_SDC_WORK)/jobs/*.sh | xargs -P $(HANDOFF_SDC_JOBS) -n 1 sh; true
	@python3 scripts/handoff_sdc.py compare --work $(HANDOFF_SDC_WORK) --levels '$(HANDOFF_LEVELS)' \
	  --modes '$(HANDOFF_MODES)' --corners '$(HANDOFF_CHECK_CORNERS)'

#---- Checks and manifest
# Every listed file must be present and not empty, each LEF and Liberty file
# must read back in OpenROAD, each GDS must define every cell that it
# references, and each hand-off SDC must give the port slacks of the
# project's own constraints within 0.5 ps. The manifest is written only when
# all of them pass. The platform's SRAMs have no layout, and the sensor's
# comes from its owners, so these cells alone may stay empty. HANDOFF_LOCAL_CHANGES=allow lets the
# check pass on a working tree that differs from its commit.
HANDOFF_BLACK_BOXES   := fakeram7_64x256 fakeram_256x64 thermal_droop_sensor
HANDOFF_LOCAL_CHANGES ?= refuse
HANDOFF_ARGS           = --folder $(HANDOFF) --local-changes $(HANDOFF_LOCAL_CHANGES) \
                         $(addprefix --black-box ,$(HANDOFF_BLACK_BOXES))

handoff-check:
	@rm -f $(HANDOFF)/MANIFEST.rst
	@mkdir -p $(HANDOFF_WORK)
	@status=0; \
	python3 scripts/handoff.py check $(HANDOFF_ARGS) || status=1; \
	HANDOFF_DIR=$(HANDOFF) TECH_LEF=$(TECH_LEF) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_read.tcl \
	  > $(HANDOFF_WORK)/read.log 2>&1; \
	read_status=$$?; \
	verdict=$$(grep -E '^(PASS|FAIL) read' $(HANDOFF_WORK)/read.log); \
	if [ $$read_status -ne 0 ] || [ -z "$$verdict" ]; then status=1; fi; \
	echo "$${verdict:-FAIL read: no verdict (exit $$read_status), see $(HANDOFF_WORK)/read.log}"; \
	$(MAKE) --no-print-directory handoff-sdc-check || status=1; \
	if [ $$status -ne 0 ]; then echo "handoff: FAIL"; exit 1; fi
	@python3 scripts/handoff.py manifest $(HANDOFF_ARGS)
	@echo "handoff: PASS, files and manifest in $(HANDOFF)"

# Copies of the hand-off with a SPEF missing, a Liberty view cut short, an
# empty abstract, a top GDS with an empty partition and a constraint file
# that sources the sign-off installation must each fail.
HANDOFF_CASE ?= build/checks/handoff

handoff-case:
	tests/cases/handoff/run.sh $(HANDOFF) $(HANDOFF_CASE)
