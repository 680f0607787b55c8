#------------------------------------------------------------------------------
# brent_vde.toml  Sign-off configuration of the top level
#------------------------------------------------------------------------------
include = ["signoff/brent_vde.limits.toml", "signoff/brent_vde_power.toml",
           "signoff/brent_vde_common.toml"]
design  = "design.json"

# The partitions' views and GDS as the top was built with them; a run on
# copies of them gives their folders with -D.
[vars]
setup_views = "build/vde_setup/views"
lane_views  = "build/vde_lane/views"
setup_gds   = "build/vde_setup/final/vde_setup.gds"
lane_gds    = "build/vde_lane/final/vde_lane.gds"

[files]
synth = "build/brent_vde/synth/brent_vde.v"
def   = "build/brent_vde/final/brent_vde.def"
gds   = "build/brent_vde/final/brent_vde.gds"

