#------------------------------------------------------------------------------
# vde_lane_shift.sdc  Lane partition constraints, scan shift mode
#------------------------------------------------------------------------------

#==============================================================================
# Clock
#==============================================================================
set period 5000
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

#==============================================================================
# Mode
#==============================================================================
# Every flop takes its scan input while the tester shifts.
set_case_analysis 1 [get_ports scan_en]

#==============================================================================
# Derates
#==============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The record SRAMs have a typical view only, so they get twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

#==============================================================================
# Electrical
#==============================================================================
set scan_ports  [get_ports {scan_in scan_out}]
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en scan_in}]]
set data_outputs [delete_from_list [all_outputs] [get_ports scan_out]]

if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 180 [current_design]
set_max_fanout      32 [current_design]

#==============================================================================
# Port budgets
#==============================================================================
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

#---- Scan chain, 1.0 ns each side on the chain clock
set_input_delay  {*}$outside -max 1000 [get_ports scan_in]
set_input_delay  {*}$outside -min 0    [get_ports scan_in]
set_output_delay {*}$outside -max 1000 [get_ports scan_out]
set_output_delay {*}$outside -min 0    [get_ports scan_out]

#---- Other ports keep the functional share of the slower period
set budget [expr {0.75 * $period}]
set_input_delay  {*}$outside -max $budget $data_inputs
set_input_delay  {*}$outside -min 0       $data_inputs
set_output_delay {*}$outside -max $budget $data_outputs
set_output_delay {*}$outside -min 0       $data_outputs
