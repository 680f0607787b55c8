#------------------------------------------------------------------------------
# vde_setup.toml  Sign-off configuration of the setup-and-fetch partition
#------------------------------------------------------------------------------
include = "signoff/vde_setup.limits.toml"
design  = "designs/vde_setup.json"

[files]
synth = "build/vde_setup/synth/vde_setup.v"
def   = "build/vde_setup/final/vde_setup.def"
gds   = "build/vde_setup/final/vde_setup.gds"

#---- Modes
[[mode]]
name = "func"
sdc  = ["constraints/vde_setup_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vde_setup_shift.sdc"]


#---- Port budgets (the top's budget plus its west-strip port buffer)
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.326]
output_ns = [0.0, 0.326]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "l1_*"
modes     = ["func"]
input_ns  = [0.0, 0.397]
output_ns = [0.0, 0.397]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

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

[[macro]]
name  = "fakeram_256x64"
model = ["macros/sram/fakeram_256x64.sv"]

# Macro of the rest of the design, for the top-level bench
[[macro]]
name  = "thermal_droop_sensor"
lef   = "macros/sensor/thermal_droop_sensor.lef"
lib   = { slow = "macros/sensor/thermal_droop_sensor_ss.lib", typical = "macros/sensor/thermal_droop_sensor_tt.lib", fast = "macros/sensor/thermal_droop_sensor_ff.lib" }
model = ["tb/sensor_stimulus_pkg.sv", "macros/sensor/thermal_droop_sensor.sv"]

#---- Coverage exclusions
[[coverage.exclude]]
module = "setup_delta"
text   = ["ready_to_start == 2'b11"]
reason = "an entry is captured only while empty and starts at the next edge unless the other entry is in issue steps 0 to 4, so the two entries are never loaded together"

#---- Structure
[[allow]]
what   = "unread_input"
names  = ["desc_last"]
reason = "the queue counts three beats to a descriptor; desc_last only marks the third, and an assertion checks that it does"
