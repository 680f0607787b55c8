#----------------------------------------------------------------------
# global_place_post.tcl  Port buffers and scan chains after placement
#----------------------------------------------------------------------
# The chains are stitched after the main placement, so that their wires
# pull no flop away from its logic.
source $::env(PROJECT_ROOT)/flow/brent_vde/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/brent_vde/scan_stitch.tcl
