#------------------------------------------------------------------------------
# handoff_sdc_write.tcl  Constraints of a routed level, resolved for hand-off
#------------------------------------------------------------------------------
# Run in OpenSTA, one level, mode and corner a session, on the final netlist
# and its extracted wires, as sign-off times them. The place-and-route
# tool's timer picks other reference registers for the port budgets: it
# passes a clock through a gate whose test enable is held, and ranks the
# registers by its own arrival report.

#==============================================================================
# Routed netlist with its extracted wires
#==============================================================================
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL_TOP)
read_spef $::env(SPEF_FILE)

#==============================================================================
# Project constraints
#==============================================================================
# The port budgets pick their reference register from the routed tree, so
# the tree counts as built and the clocks are propagated, as at sign-off.
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]

#==============================================================================
# Resolved constraints
#==============================================================================
write_sdc -no_timestamp -digits 4 $::env(RAW_SDC)

#---- Mean clock arrival at the registers
set arrivals [open $::env(ARRIVAL_FILE) w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $arrivals "$name [format %.1f [mean_clock_arrival $name]]"
}
close $arrivals
