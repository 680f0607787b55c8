#----------------------------------------------------------------------
# global_place_post.tcl  Port buffers, spares and scan chains after placement
#----------------------------------------------------------------------
# The chains are stitched after the main placement, so that their wires
# pull no flop away from its logic. The spare flops are placed first, so
# that the stitch takes them in by location.
source $::env(PROJECT_ROOT)/flow/brent_vde/port_buffers.tcl
source $::env(PROJECT_ROOT)/flow/brent_vde/spares.tcl
source $::env(PROJECT_ROOT)/flow/brent_vde/scan_stitch.tcl
