#----------------------------------------------------------------------
# final_report_pre.tcl  Resistance of the bump grid layers
#----------------------------------------------------------------------
# Values of the kit's extraction rules, in kohm per um as the platform's
# other layers.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
