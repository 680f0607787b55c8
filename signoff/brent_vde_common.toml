#------------------------------------------------------------------------------
# brent_vde_common.toml  Sign-off settings shared by the top's layouts
#------------------------------------------------------------------------------
# Read by the base top (brent_vde.toml) and by its metal-only ECO
# (brent_vde_eco.toml), which differ only in their files and design.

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

#---- Unread inputs
# The AXI4-Lite port keeps the bus's full width. Addresses are word aligned,
# and the registers are 16 bits wide, so the low address bits, the upper
# data half and its byte strobes are not read.
[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]",
          "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[16]", "axi_wdata[17]",
          "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
          "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]",
          "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]",
          "axi_wdata[30]", "axi_wdata[31]"]
reason = "AXI4-Lite bits that the 16-bit, word-aligned register map does not use (Brent-VDE Interface, section 3.5)"

#---- Hardened partitions
[[macro]]
name = "vde_setup"
lef  = "$setup_views/vde_setup.lef"
gds  = "$setup_gds"
lib  = { slow = "$setup_views/vde_setup_ss.lib", typical = "$setup_views/vde_setup_tt.lib", fast = "$setup_views/vde_setup_ff.lib" }

[[macro]]
name = "vde_lane"
lef  = "$lane_views/vde_lane.lef"
gds  = "$lane_gds"
lib  = { slow = "$lane_views/vde_lane_ss.lib", typical = "$lane_views/vde_lane_tt.lib", fast = "$lane_views/vde_lane_ff.lib" }

#---- Port budgets that the locked limits leave open
# Scan ports get the output streams' budget in func. The functional ports
# keep their budgets in shift, where the tester drives them on the same clocks.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.321]
output_ns = [0.0, 0.321]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "desc_*"
modes     = ["shift"]
input_ns  = [0.0, 0.286]
output_ns = [0.0, 0.286]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "l1_*"
modes     = ["shift"]
input_ns  = [0.0, 0.357]
output_ns = [0.0, 0.357]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "out*"
modes     = ["shift"]
input_ns  = [0.0, 0.321]
output_ns = [0.0, 0.321]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.786]
output_ns = [0.0, 0.786]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

[[timing.port]]
name      = "clk_axi_phase"
modes     = ["shift"]
input_ns  = [0.0, 0.321]
output_ns = [0.0, 0.321]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

#---- Power
# The bump feed points come from the floorplan's grid step. The committed
# copy must equal the one that the layout was built with.
[[rebuilt]]
committed = "signoff/brent_vde_power.toml"
built     = "build/brent_vde/power_sources.toml"

#---- Clock-domain crossings
# Resets assert asynchronously and are released through each domain's own
# reset synchronizer. In shift the synchronizers are bypassed by test_mode,
# so the reset ports reach the registers as the tester drives them.
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "axi_rst_n", "ref_rst_n"]
reason = "each domain's reset is released through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "axi_rst_n", "ref_rst_n"]
reason = "test_mode bypasses the reset synchronizers in shift, and the tester holds the resets static while it shifts"

# Handshake between the AXI4-Lite side (clk_axi, folded into clk) and the
# sensor's reference clock, and each side's view of the other's reset
[[crossing]]
scheme = "synchroniser"
from   = ["u_sensor_bridge.request_q", "u_sensor_bridge.recover_q", "u_sensor_if.acknowledge_q",
          "u_sensor_if.echo_q", "u_sensor_if.active_q"]
reason = "request and acknowledge of the sensor-register handshake, the recovery echo and the reference side's reset state, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_bridge.write_q", "u_sensor_bridge.addr_q", "u_sensor_bridge.wdata_q"]
reason = "access held stable from before the request is raised until its acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_sensor_if.answer_q"]
reason = "answer held stable from before the acknowledge is raised until the next request"

# Droop alarm
[[crossing]]
scheme = "other"
from   = ["u_sensor.alarm"]
reason = "the asynchronous alarm sets a catch flop through its set pin so that a pulse shorter than a cycle is kept; two synchronizer stages on clk follow it"

#---- Coverage exclusions
[[coverage.exclude]]
module = "fp_scale_int"
text   = ["exp_rounded >= EXP_INF"]
reason = "the count is a row or column of at most 2^L and the operand a delta pow2(D, -L) of a finite edge difference D, so the product rounds to at most |D| and never overflows"

[[coverage.exclude]]
module = "setup_delta"
text   = ["ready_to_start == 2'b11"]
reason = "an entry is captured only while empty and starts at the next edge unless the other entry is in issue steps 0 to 4, so the two entries are never loaded together"
