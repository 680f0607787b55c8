#------------------------------------------------------------------------------
# views.tcl  Abstract and timing view of a partition, one corner
#------------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set name   $::env(LEVEL_TOP)
set folder $::env(VIEW_DIR)
set corner [string tolower $::env(VIEW_CORNER)]
write_timing_model -library_name ${name}_$corner $folder/${name}_$corner.lib

# The abstract is the same at every corner, so it is written once.
if {$corner eq "tt"} {
  write_abstract_lef -bloat_occupied_layers $folder/$name.lef
}
