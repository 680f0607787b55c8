#------------------------------------------------------------------------------
# config.mk  Layout flow settings of the top level
#------------------------------------------------------------------------------

#==============================================================================
# Design
#==============================================================================
export DESIGN_NAME      = brent_vde
export DESIGN_NICKNAME  = brent_vde
export PLATFORM         = asap7
export SDC_FILE         = $(PROJECT_ROOT)/constraints/brent_vde_func.sdc
export LEVEL_SDC        = $(SDC_FILE)

#==============================================================================
# Libraries
#==============================================================================
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export ADDITIONAL_LEFS  = $(TOP_PARTITION_LEFS)
export ADDITIONAL_LIBS  = $(TOP_PARTITION_LIBS_SS)
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(TOP_PARTITION_LIBS_SS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(TOP_PARTITION_LIBS_FF)

#==============================================================================
# Floorplan
#==============================================================================
# A first die large enough for every block; the floorplan script
# replaces it with the one derived from the partitions.
export DIE_AREA  = 0 0 500 500
export CORE_AREA = 0 0 500 500

export FOOTPRINT_TCL       = $(PROJECT_ROOT)/flow/brent_vde/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/common/scan_swap.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/brent_vde/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/brent_vde/pdn.tcl
export POST_PDN_TCL        = $(PROJECT_ROOT)/flow/brent_vde/pdn_corridor.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54

# The platform's 10 um placement halo would close the 12 um channels, so
# the blocks keep only the row halo.
export MACRO_PLACE_HALO    = 1.08 0.54

# Flops kept out of the scan chains: the divider and the first stage of
# every synchronizer. Reset synchronizers and the alarm catch flop have
# asynchronous pins, so the swap passes them by.
export SCAN_EXCLUDE        = u_clock_divider.* *_sync.stage1_q*

#==============================================================================
# Routing layers
#==============================================================================
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export FASTROUTE_TCL         = $(PROJECT_ROOT)/flow/brent_vde/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(PROJECT_ROOT)/flow/brent_vde/sensor_route.tcl

#==============================================================================
# Placement
#==============================================================================
export PRE_GLOBAL_PLACE_TCL          = $(PROJECT_ROOT)/flow/brent_vde/regions.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/brent_vde/global_place_post.tcl
export PLACE_DENSITY                 = 0.40

# The channels are 12 um wide. Fine density bins let the placer see them
# as room, where coarse ones mostly cover blocks and spread the logic of
# channel C along the other channels.
export GLOBAL_PLACEMENT_ARGS         = -bin_grid_count 1024
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export TNS_END_PERCENT               = 100
export SETUP_SLACK_MARGIN            = 0

#==============================================================================
# Clock tree
#==============================================================================
# The trunk and its branches are placed by script, and the tree builder
# grows trees only on the nets that the script lists. The branches are then
# delayed until the partitions' registers and the top's own flops arrive
# together. The port budgets count from the mean register arrival, so the
# SDC is read again after that and the timing repair runs on it.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/brent_vde/clock_trunk.tcl
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/brent_vde/clock_post.tcl
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL
export CTS_MAX_SKEW           = 25
export HOLD_SLACK_MARGIN      = 10

#==============================================================================
# Final report and GDS
#==============================================================================
# M8 and M9 carry the bump grid but have no resistance in the platform,
# which stops the final report's drop analysis (PSM-0021).
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/brent_vde/final_report_pre.tcl

# The partitions come in as their own final GDS. The sensor is a black box
# whose layout the power-management team delivers, so its cell stays empty
# like the platform's SRAMs inside the partitions.
export ADDITIONAL_GDS       = $(TOP_PARTITION_GDS)
export GDS_ALLOW_EMPTY      = (fakeram.*|thermal_droop_sensor)
