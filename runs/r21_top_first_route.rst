Run r21: the first routing of the top
=====================================

The top was routed for the first time by ``make route LEVEL=brent_vde`` on
the trunk of run r20 and the partitions' abstracts with open edges, signal
layers M2 to M7. Global routing left 10 tracks of overflow on 7 gcell edges,
at the sensor's west edge in channel C and once in strip D, and detailed
routing ended with 16 markers, all of one kind::

    violation type: Cut Spacing
      srcs: net:VSS
      bbox = (180.0720, 11.9900) - (180.0800, 12.0220) on Layer V6

The markers stood where the M7 strap at x = 180 um crosses the lanes' south
and north edges (y = 11.99 and 433.33 um). The lanes' abstract no longer
closes its outer micron, so the top's M6 pair at an offset of 0.513 um
straddled the edge, and its M6-M7 via array landed next to the vias that the
partition grid drops on the lane's own M6 pin. The top's M6 pairs now start
at 2.7 um, which places them between the partitions' edges.

The route report gave -10.8 ps of setup and -26.7 ps of hold, but it read the
extraction without ``-for_timing``, so the timer saw no wires (the hub's clock
arrived at 85 ps instead of 125 ps). With the report corrected, the routed top
measures as below.

==============================  ================  ================
Figure (SS, func)               First route       M6 moved
==============================  ================  ================
Router markers                  16 (V6 spacing)   0
Global route overflow           10 on 7 edges     9 on 9 edges
Setup WNS / TNS (ps)            not read          -17.8 / -159.6
Hold WNS (ps)                   not read          +33.6
Unrouted nets                   0                 0
==============================  ================  ================

The setup misses are port paths: ``out1_ready`` into the merge's counters
(-17.8 ps), ``out0_ready`` likewise (-7.8 ps) and ``l1_rsp_*`` into the setup
partition (-4.2 ps). A port's budget counts from the late arrival of the
reference register, while the capturing register is read early, so the 5%
derates on about 450 ps of clock latency take about 40 ps from every port
window with no common path to credit. The worst path also carries 85 ps of
hold buffers that the repair after global routing put in for the same reason
on the early side. Setup at SS after the repair stage, hold at FF and the
shift mode were not run here.
