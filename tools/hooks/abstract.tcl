#------------------------------------------------------------------------------
# abstract.tcl  Router's abstract of a routed block
#------------------------------------------------------------------------------
# Sourced by flow/common/views.tcl. Shapes within 1 um of the edge are kept as
# drawn and the inside is closed. A blanket obstruction of every used layer
# covers the M5 pins, and the top's router then finds no access to them.
write_abstract_lef -edge_detail 1 $::abstract_file
