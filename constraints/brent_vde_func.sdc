#----------------------------------------------------------------------
# brent_vde_func.sdc  Top-level constraints, functional mode
#----------------------------------------------------------------------
# Times in ps, capacitance in fF.

set clk_period     714
set clk_axi_period 1428
set clk_ref_period 10000

#----------------------------------------------------------------------
# Clocks
#----------------------------------------------------------------------
create_clock -name clk -period $clk_period [get_ports clk]

# clk_axi is clk with every second pulse gated off, so it is high for the
# high phase of clk (edges 1, 2 and 5). It is declared on the buffer after
# the gate, so that the tree builder gets a net of its own below the gate,
# and it is timed together with clk. The buffer's name is matched with
# either separator, since synthesis joins flattened levels with a dot.
create_generated_clock -name clk_axi -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clock_divider?u_clock_buffer/Y]

create_clock -name clk_ref -period $clk_ref_period [get_ports clk_ref]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#----------------------------------------------------------------------
# Mode
#----------------------------------------------------------------------
# Scan enable and test mode are held low in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

#----------------------------------------------------------------------
# Derates
#----------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The sensor views are written from its data sheet without corner
# characterization, so they get the margin of a typical-only view.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */thermal_droop_sensor]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */thermal_droop_sensor]

# SRAMs are present only when the partitions are timed flat with the top.
set sram_cells [get_lib_cells -quiet {*/fakeram7_64x256 */fakeram_256x64}]
if {[llength $sram_cells]} {
    set_timing_derate -cell_delay -early 0.90 $sram_cells
    set_timing_derate -cell_delay -late  1.10 $sram_cells
}

#----------------------------------------------------------------------
# Drivers and loads
#----------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

#----------------------------------------------------------------------
# Descriptor port (clk)
#----------------------------------------------------------------------
set core_edge [at_mean_arrival clk]

set desc_inputs  [get_ports {desc_valid desc_last desc_data*}]
set desc_outputs [get_ports desc_ready]
set_input_delay  {*}$core_edge -max 286 $desc_inputs
set_input_delay  {*}$core_edge -min 0   $desc_inputs
set_output_delay {*}$core_edge -max 286 $desc_outputs
set_output_delay {*}$core_edge -min 0   $desc_outputs

#----------------------------------------------------------------------
# L1 request and return ports (clk)
#----------------------------------------------------------------------
set l1_inputs  [get_ports {l1_req_ready l1_rsp_valid l1_rsp_tag* l1_rsp_data*}]
set l1_outputs [get_ports {l1_req_valid l1_req_addr* l1_req_tag* l1_rsp_ready}]
set_input_delay  {*}$core_edge -max 357 $l1_inputs
set_input_delay  {*}$core_edge -min 0   $l1_inputs
set_output_delay {*}$core_edge -max 357 $l1_outputs
set_output_delay {*}$core_edge -min 0   $l1_outputs

#----------------------------------------------------------------------
# Output streams (clk)
#----------------------------------------------------------------------
set stream_inputs  [get_ports {out0_ready out1_ready}]
set stream_outputs [get_ports {out0_valid out0_keep* out0_data* out1_valid out1_keep* out1_data*}]
set_input_delay  {*}$core_edge -max 321 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 321 $stream_outputs
set_output_delay {*}$core_edge -min 0   $stream_outputs

#----------------------------------------------------------------------
# Divided clock phase (clk)
#----------------------------------------------------------------------
set_output_delay {*}$core_edge -max 321 [get_ports clk_axi_phase]
set_output_delay {*}$core_edge -min 0   [get_ports clk_axi_phase]

#----------------------------------------------------------------------
# AXI4-Lite port (clk_axi)
#----------------------------------------------------------------------
set axi_edge [at_mean_arrival clk_axi]

set axi_inputs  [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb*
                            axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready
                            axi_rvalid axi_rresp* axi_rdata* axi_irq}]
set_input_delay  {*}$axi_edge -max 786 $axi_inputs
set_input_delay  {*}$axi_edge -min 0   $axi_inputs
set_output_delay {*}$axi_edge -max 786 $axi_outputs
set_output_delay {*}$axi_edge -min 0   $axi_outputs

#----------------------------------------------------------------------
# Scan ports (each chain on its own clock)
#----------------------------------------------------------------------
# Chains 0, 3 to 7 shift on clk, chain 1 on clk_axi, chain 2 on clk_ref.
# In this mode the scan ports are timed with the output streams' budget.
set ref_edge [at_mean_arrival clk_ref]

set core_scan_in  [get_ports {scan_in[0] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max 321 $core_scan_in
set_input_delay  {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 321 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

set_input_delay  {*}$axi_edge -max 321 [get_ports {scan_in[1]}]
set_input_delay  {*}$axi_edge -min 0 [get_ports {scan_in[1]}]
set_output_delay {*}$axi_edge -max 321 [get_ports {scan_out[1]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[1]}]

set_input_delay  {*}$ref_edge -max 321 [get_ports {scan_in[2]}]
set_input_delay  {*}$ref_edge -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$ref_edge -max 321 [get_ports {scan_out[2]}]
set_output_delay {*}$ref_edge -min 0 [get_ports {scan_out[2]}]

#----------------------------------------------------------------------
# Resets
#----------------------------------------------------------------------
# The three resets assert asynchronously and are released through reset
# synchronizers. Each port is put on its own domain's clock only so that
# it counts as constrained. The bound of one core period replaces the
# recovery check and keeps the assertion wires short.
set reset_ports [get_ports {rst_n axi_rst_n ref_rst_n}]
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock clk_axi [get_ports axi_rst_n]
set_input_delay 0 -clock clk_ref [get_ports ref_rst_n]
set_max_delay $clk_period -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

#----------------------------------------------------------------------
# Sensor interface (clk_ref)
#----------------------------------------------------------------------
# The sensor's register port is timed by its Liberty view (setup 120 ps,
# hold 40 ps, clock to output 350 ps against its clk pin).

# The droop alarm has no clock. It sets the catch flop asynchronously, so
# the path is bounded to one core cycle to keep the 4-cycle stop of lane
# issue, and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_pins u_sensor/alarm]
set_false_path -hold -through [get_pins u_sensor/alarm]

#----------------------------------------------------------------------
# Clock domain crossings
#----------------------------------------------------------------------
# The request and acknowledge between clk_axi and clk_ref, and the reset
# states seen across, pass two-flop synchronizers. Data held beside the
# handshake must settle within one period of the faster clock, which
# bounds every crossing path; hold is not checked across.
set_max_delay $clk_axi_period -ignore_clock_latency -from [get_clocks clk_axi] -to [get_clocks clk_ref]
set_max_delay $clk_axi_period -ignore_clock_latency -from [get_clocks clk_ref] -to [get_clocks clk_axi]
set_false_path -hold -from [get_clocks clk_axi] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_axi]
