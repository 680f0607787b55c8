#------------------------------------------------------------------------------
# views.tcl  Abstract and timing view of a routed partition, one corner
#------------------------------------------------------------------------------

#==============================================================================
# Routed design with its extracted wires
#==============================================================================
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

# Wires first, so that the SDC's port delays count from the register that
# is nearest the mean clock arrival of the routed tree.
extract_parasitics -for_timing -ext_model_file $rules
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $rules

#==============================================================================
# Timing view
#==============================================================================
set name   $::env(LEVEL_TOP)
set folder $::env(VIEW_DIR)
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib

#==============================================================================
# Abstract
#==============================================================================
# The abstract is the same at every corner, so it is written once, by the
# router's own hook, which keeps the pins open at the edge.
if {$corner eq "tt"} {
  set ::abstract_file $folder/$name.lef
  source $::env(ABSTRACT_HOOK)
}
