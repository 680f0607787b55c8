#------------------------------------------------------------------------------
# route_repair.tcl  Router's repair rounds on a routed database
#------------------------------------------------------------------------------
# Sourced by flow/common/route_repair.tcl with SS and FF loaded. Each round
# repairs, routes and extracts again, and a round that loses is undone.
set_opt_config -area_per_period 20
repair_routed_timing -more_rounds -all_gains \
  -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args "-ext_model_file $::extraction_rules"
