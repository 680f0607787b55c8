#------------------------------------------------------------------------------
# pre_cts.tcl  Clock wire values for the tree builder
#------------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4
# and M5 (about 19 ohm/um), so the builder would add needless levels.
set_wire_rc -clock -layer M5
