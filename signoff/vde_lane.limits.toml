#----------------------------------------------------------------------
# vde_lane.limits.toml  Lane partition targets of the specification
#----------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 136000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 3.0

#---- Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

#---- Clocks, scan shift mode
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

#---- Outline at 64% starting utilization (RTL freeze)
[[goal]]
figure = "die_area_um2"
max    = 26130
