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
