#------------------------------------------------------------------------------
# pre_cts.tcl  Clock wire values and clock gate flavor for the tree
#------------------------------------------------------------------------------
# The platform prices clock wires at 51 ohm/um, but the tree is routed on M4
# and M5 (about 19 ohm/um), so the builder would add needless levels.
set_wire_rc -clock -layer M5

# Clock gates are moved to the tree buffers' SLVT flavor. An RVT gate slows
# more from FF to SS than the buffers do, so gated and free branches drift
# apart by corner, and port paths lose their window between setup at SS and
# hold at FF.
foreach gate [get_cells -filter "ref_name =~ ICG*_ASAP7_75t_R"] {
  replace_cell $gate [string map {_75t_R _75t_SL} [get_property $gate ref_name]]
}
