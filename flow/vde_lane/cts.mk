#------------------------------------------------------------------------------
# cts.mk  Clock tree settings of the lane partition
#------------------------------------------------------------------------------

export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/common/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
export PRE_CTS_TCL            = $(PROJECT_ROOT)/flow/common/pre_cts.tcl

# SLVT buffers keep the insertion delay inside the 270 ps that the plan gives
# a partition (RVT about 370 ps, LVT about 300 ps).
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL
