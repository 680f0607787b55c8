#----------------------------------------------------------------------
# brent_vde.limits.toml  Top-level targets of the specification
#----------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 60000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.thermal_droop_sensor = 1.0

#---- Clocks, functional mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.714
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.428
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_ref"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

#---- Clocks, scan shift mode
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_axi"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name           = "clk_ref"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.020]

#---- Port budgets, functional mode
[[timing.port]]
name      = "desc_*"
modes     = ["func"]
input_ns  = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "l1_*"
modes     = ["func"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "out*"
modes     = ["func"]
input_ns  = [0.0, 0.321]
output_ns = [0.0, 0.321]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.786]
output_ns = [0.0, 0.786]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "clk_axi_phase"
modes     = ["func"]
output_ns = [0.0, 0.321]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name    = "*"
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

#---- Port budgets, scan shift mode
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name    = "*"
modes   = ["shift"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5

#---- Sustained throughput of the workload run
[[goal]]
figure = "bench_uverts_per_kcycle"
min    = 2000

#---- Outline from the partitions at their starting utilization and 12 um channels (RTL freeze)
[[goal]]
figure = "die_area_um2"
max    = 152700
