#------------------------------------------------------------------------------
# vde_lane_func.sdc  Lane partition constraints, functional mode
#------------------------------------------------------------------------------

#==============================================================================
# Clock
#==============================================================================
set period 714
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]

#==============================================================================
# Mode
#==============================================================================
# Scan shift is off in this mode; the shift mode holds the enable high.
set_case_analysis 0 [get_ports scan_en]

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
# The Liberty views of this block are written without the driving cell.
if {![info exists ::env(SDC_FOR_VIEWS)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]
set_max_transition 180 [current_design]
set_max_fanout      32 [current_design]

#==============================================================================
# Port budgets
#==============================================================================
# A path between levels gives the launching block 25% of the period, the top
# 50% and the capturing block 25%, so each port keeps 75% outside.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.75 * $period}]

#---- Feed, hold, reset and scan inputs from top registers
set data_inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_input_delay {*}$outside -max $budget $data_inputs
set_input_delay {*}$outside -min 0       $data_inputs

#---- Credits, record done, vertex stream and scan output to top registers
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0       [all_outputs]
