#----------------------------------------------------------------------
# clock_post.tcl  Branch balance, then the common timing repair
#----------------------------------------------------------------------
source $::env(PROJECT_ROOT)/flow/brent_vde/clock_balance.tcl
source $::env(PROJECT_ROOT)/flow/common/post_cts.tcl
