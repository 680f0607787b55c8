#------------------------------------------------------------------------------
# brent_vde.toml  Sign-off configuration of the top level
#------------------------------------------------------------------------------
include = "signoff/brent_vde.limits.toml"
design  = "design.json"

[files]
synth = "build/brent_vde/synth/brent_vde.v"
def   = "build/brent_vde/final/brent_vde.def"
gds   = "build/brent_vde/final/brent_vde.gds"

#---- Modes
[[mode]]
name = "func"
sdc  = ["constraints/brent_vde_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/brent_vde_shift.sdc"]

#---- Macros
[[macro]]
name  = "fakeram7_64x256"
model = ["macros/sram/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["macros/sram/fakeram_256x64.sv"]

[[macro]]
name  = "thermal_droop_sensor"
lef   = "macros/sensor/thermal_droop_sensor.lef"
lib   = { slow = "macros/sensor/thermal_droop_sensor_ss.lib", typical = "macros/sensor/thermal_droop_sensor_tt.lib", fast = "macros/sensor/thermal_droop_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "macros/sensor/thermal_droop_sensor.sv"]

#---- Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location in the layout"
