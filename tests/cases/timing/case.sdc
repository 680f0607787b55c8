#------------------------------------------------------------------------------
# case.sdc  Constraints of the flat check cases
#------------------------------------------------------------------------------
# Times in ps. The period comes from the environment, so that one case can
# ask for a clock that the partitions cannot meet.

set period [expr {[info exists ::env(CASE_PERIOD)] ? $::env(CASE_PERIOD) : 500}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports d]
set_load 5 [get_ports q]
set_input_delay  -clock clk 150 [get_ports d]
set_output_delay -clock clk 50 [get_ports q]
