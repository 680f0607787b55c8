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


#---- Port budgets (the partition's own: 25% of the period inside, 75% outside)
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.5355]
output_ns = [0.0, 0.5355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.75]
output_ns = [0.0, 3.75]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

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

# Macros of the rest of the design, for the top-level bench
[[macro]]
name  = "fakeram_256x64"
model = ["macros/sram/fakeram_256x64.sv"]

[[macro]]
name  = "thermal_droop_sensor"
lef   = "macros/sensor/thermal_droop_sensor.lef"
lib   = { slow = "macros/sensor/thermal_droop_sensor_ss.lib", typical = "macros/sensor/thermal_droop_sensor_tt.lib", fast = "macros/sensor/thermal_droop_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "macros/sensor/thermal_droop_sensor.sv"]

#---- Coverage exclusions
[[coverage.exclude]]
module = "fp_scale_int"
text   = ["exp_rounded >= EXP_INF"]
reason = "the count is a row or column of at most 2^L and the operand a delta pow2(D, -L) of a finite edge difference D, so the product rounds to at most |D| and never overflows"
