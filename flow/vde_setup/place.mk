#------------------------------------------------------------------------------
# place.mk  Placement settings of the setup-and-fetch partition
#------------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/common/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON        = 0.20
export GPL_TIMING_DRIVEN             = 1
# The smallest buffer the port buffering finds is a delay cell; port paths
# have a quarter of the period, so they get a real buffer.
export BUFFER_PORTS_ARGS             = -buffer_cell BUFx4f_ASAP7_75t_R
export GPL_ROUTABILITY_DRIVEN        = 1
export TNS_END_PERCENT               = 100
export SETUP_SLACK_MARGIN            = 0
export PRE_GLOBAL_PLACE_TCL          = $(PROJECT_ROOT)/flow/vde_setup/port_regions.tcl
