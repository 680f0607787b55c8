Run r09: partition abstracts that the top can route to
=======================================================

The lane's abstract was written with ``write_abstract_lef
-bloat_occupied_layers``, which obstructs every used layer over the whole
block. The lane's pins are short M5 stubs on the block edge (0.024 x 0.192 um),
so the blanket M5 obstruction covers each of them, and run r06 found no access
point for 812 lane pins at the top.

The abstract is now written from the routed database with ``-edge_detail 1``.
Shapes within 1 um of the block edge stay as drawn, and the inside is
closed. A probe top was routed to judge each abstract. It holds one block,
placed on the track grid with a 17.28 um margin, with one port for each block
pin on the die edge, routed on M2 to M7.

=====================================  ============  ============  ==================
Abstract                               Block         Nets routed   Router markers left
=====================================  ============  ============  ==================
Blanket obstruction (before)           vde_lane      205           203
Edge detail 1 um                       vde_lane      205           0
Edge detail 1 um, mirrored MX, MY,     vde_lane      205           0
rotated R180
Blanket obstruction (before)           vde_setup     1,119         0
Edge detail 1 um                       vde_setup     1,119         0
=====================================  ============  ============  ==================

Each of the 203 markers with the blanket abstract was a short between the
top's wire and the obstruction over a pin, for example::

    violation type: Short
        srcs: net:feed_valid inst:u_blk
        bbox = (23.5410, 17.3440) - (23.6100, 17.3760) on Layer M6

With the edge-detailed abstract, the probe router reached the M5 pins from
below on their own track and from M6 and M7 above. The abstracts of the
repaired partitions (run r10) gave 0 markers on the same probe. The probe is
not part of the flow, and the top's own route with these abstracts was not
run here.

The timing views are now written from the routed database, one corner a
session, with extracted wires and propagated clocks, and from the SDC without
``set_driving_cell``. In the views of commit ``d72d2d7`` the lane's
clock-to-output on ``vtx_valid`` reads 289 ps at SS and 189 ps at FF.
