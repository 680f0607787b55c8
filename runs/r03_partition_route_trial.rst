Run r03: first routing of the partitions
========================================

The partitions were carried on through the clock tree, global and detailed
routing with the flow of commit ``d8cbf16`` (``make flow-check``), to see what
the routed design asks of the RTL before the freeze. Timing is on parasitics
that the layout tool extracted, at SS only; the fast corner was not timed.

=================================  ==============  ==============
Figure                             vde_lane        vde_setup
=================================  ==============  ==============
Routed cells                       90,090          43,854
Insertion delay (ps)               251 to 270      231 to 260
Clock skew (ps)                    18.8            29.4
Router violations                  0               0
Setup WNS / TNS at SS (ps)         -17.1 / -88     +13.2 / 0
Hold WNS at SS (ps)                +0.8            -9.6
=================================  ==============  ==============

The clock tree is built from SLVT BUFx12f buffers with clock wires priced on
M5, which brought the insertion delay from about 370 ps into the 270 ps that the
specification gives each partition.

The lane's worst paths start at the ``vtx_ready`` input, which enables about
130 output-queue registers, and at ``feed_valid``, which drives the enable of
the input register's clock gate. Both want a register between the port and the
fan-out, which is an RTL change. The setup partition's hold misses are on the
``l1_rsp_data`` inputs, for which no hold repair runs after routing yet.

Both misses are listed in ``signoff/pending`` under ``flow.vde_lane.setup`` and
``flow.vde_setup.hold``.
