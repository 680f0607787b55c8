#------------------------------------------------------------------------------
# vde_setup_func.sdc  Setup-and-fetch partition constraints, functional mode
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

# The queue and line-buffer SRAMs have a typical view only, so they get twice
# the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64}]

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
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

#---- Descriptor and L1 ports, straight from the top's west edge
# These pins meet the top's ports through one BUFx2 port buffer in the west
# strip, about 10 um of wire away. That buffer takes 36 ps at SS with the late
# derate into 3 fF, and the wire and its input slew add about 4 ps, so 40 ps
# is added to the top's budgets (286 ps descriptors, 357 ps L1).
set desc_budget [expr {286 + 40}]
set l1_budget   [expr {357 + 40}]

set desc_inputs  [get_ports {desc_valid desc_last desc_data*}]
set desc_outputs [get_ports desc_ready]
set l1_inputs    [get_ports {l1_req_ready l1_rsp_valid l1_rsp_tag* l1_rsp_data*}]
set l1_outputs   [get_ports {l1_req_valid l1_req_addr* l1_req_tag* l1_rsp_ready}]

set_input_delay  {*}$outside -max $desc_budget $desc_inputs
set_input_delay  {*}$outside -min 0            $desc_inputs
set_output_delay {*}$outside -max $desc_budget $desc_outputs
set_output_delay {*}$outside -min 0            $desc_outputs
set_input_delay  {*}$outside -max $l1_budget   $l1_inputs
set_input_delay  {*}$outside -min 0            $l1_inputs
set_output_delay {*}$outside -max $l1_budget   $l1_outputs
set_output_delay {*}$outside -min 0            $l1_outputs

#---- Feed, credit, scheduler, reset and scan ports to and from top registers
# A path between levels gives the launching block 25% of the period, the top
# 50% and the capturing block 25%, so each port keeps 75% outside.
set budget [expr {0.75 * $period}]
set east_inputs  [get_ports {rst_n scan_in credit*_valid sched_grant sched_lane*}]
set east_outputs [get_ports {scan_out feed* sched_valid sched_uverts* stale_drop}]

set_input_delay  {*}$outside -max $budget $east_inputs
set_input_delay  {*}$outside -min 0       $east_inputs
set_output_delay {*}$outside -max $budget $east_outputs
set_output_delay {*}$outside -min 0       $east_outputs
