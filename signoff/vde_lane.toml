#------------------------------------------------------------------------------
# vde_lane.toml  Sign-off configuration of the lane partition
#------------------------------------------------------------------------------
include = "signoff/vde_lane.limits.toml"
design  = "designs/vde_lane.json"

[files]
synth = "build/vde_lane/synth/vde_lane.v"
def   = "build/vde_lane/final/vde_lane.def"
gds   = "build/vde_lane/final/vde_lane.gds"

#---- Modes
[[mode]]
name = "func"
sdc  = ["constraints/vde_lane_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vde_lane_shift.sdc"]

#---- Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/sram/fakeram7_64x256.sv"]

#---- Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
