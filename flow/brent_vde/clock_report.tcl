#----------------------------------------------------------------------
# clock_report.tcl  Clock arrivals of the routed top, extracted
#----------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(ODB_FILE)
set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules

source $::env(PROJECT_ROOT)/flow/brent_vde/clock_measure.tcl
file mkdir $::env(REPORT_DIR)
write_clock_report $::env(REPORT_DIR)/clock_routed.txt \
    "Clock arrivals after routing on extracted wires, slow corner, ps"
