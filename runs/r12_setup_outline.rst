Run r12: setup partition at 62% and the narrowest outline that routes
=====================================================================

The locked limits give ``vde_setup`` a die-area goal of 20,310 um², its
outline at the requirement's 62% start (48.2 x 421.3 um). Run r04 had varied
the width and the bank position within one arrangement and kept 60 um. This
run tried the arrangements that its diagnosis pointed to, each judged at
global route on the frozen RTL (floorplan, placement, tree and global route,
about six minutes each), and then narrowed the working arrangement.

The congestion report of the r04 arrangement at 48.2 um puts almost all of
the overflow in the queue band (y 260 to 380 um) and in its 14 um strip west
of the queue SRAMs, on the vertical layers::

  y-band  horiz   vert            x-band  horiz   vert
     300    133   5602               0       0   3699
     320    600   4606               8       1   3969
     340    578   2711              12    1017   2906

Only 587 nets cross the band at y = 300 um, well within the M3 and M5 tracks
there. The overflow comes from the logic that the placer puts into the strip
(30 to 70% dense), whose nets run 70 um or more north and south along it, and
from the pin escapes of the queue SRAMs at its east side. At 48.2 um only 107
um of the height is free across the whole width, about 5,200 um², while the
placed cells take about 6,000 um², so some logic must go into the strips.

A density map of the placement also showed a mostly empty block of 20 x 60 um
at the east pins. The region that holds the 234 east port registers (82 um²)
was 20 um wide, and the placer keeps a region that holds cells closed to all
others, so it took an eighth of the free area at 48.2 um. It is now 6 um wide.

==============================================================  =========  ==============================  ====================
Arrangement                                                     Width      Global route                    Result
==============================================================  =========  ==============================  ====================
banks south, queue north (r04's, 20 um port region)             48.2 um    18,216 tracks over              fails
as above, 19 um gaps between the queue SRAMs                    48.2 um    41,296 tracks over              fails
as above, read pins of two queue SRAMs facing a 20 um gap       48.2 um    36,384 tracks over              fails
4 um kept free before the queue pins, strip held to 50%         48.2 um    37,515 tracks over              fails
6 um kept free before the queue pins, strip held to 40%         48.2 um    82,407 tracks over              fails
port region 6 um wide                                           48.2 um    28,381 tracks over              fails
port region 6 um wide, strip held to 60%                        48.2 um    38,830 tracks over              fails
port region 6 um wide                                           52.0 um    9 edges short of tracks         3,354 router
                                                                                                           violations, stopped
port region 6 um wide                                           55.1 um    converges                       routes, setup -1.4 ps
port region 6 um wide                                           56.2 um    converges                       routes, setup -1.1 ps
port region 6 um wide, repair setup margin 6 ps                 56.2 um    converges                       routes, setup +0.1 ps
port region 6 um wide                                           57.0 um    converges                       routes, setup +1.6 ps
==============================================================  =========  ==============================  ====================

Holding the strip's density down moved the overflow to the logic band just
south of the queue, which then ran at 90 to 100%. The slack figures are from
the flow's repair at SS. At 55 um the miss is the ``rst_n`` input into
``u_fetch.l1_req_valid`` (-1.37 ps), which the repair could not mend with a
larger margin either. At 56 um it was the feed outputs (``feed2_data[0]``,
-1.13 ps, behind a hold buffer), which a 6 ps setup margin in the repair
mended.

The partition is now 56.16 um wide (at least 56 um, snapped to four sites),
23,661 um², against 25,299 um² at 60 um. Its utilization is 44.8% at the
floorplan, 45.2% after placement and 54.1% after routing (floorplan and
layout checks), against the 62% start. The goal misses by 16.5%, and the
top's goal misses with it, since the top's width follows the partition's.
Both goals and the utilization stay listed in ``signoff/pending``.

The closing layouts of every level were then built with this outline, the
clock gate of run r41 and the sensor routing of run r23 (``make final`` of
the top from a copy of the working tree, about 12 minutes). The setup
partition's repair gave +0.1 ps setup at SS and +5.2 ps hold at FF, and the
sign-off command's timing checks alone (``--only timing``) passed on it::

  PASS  slack        36 of 36 items passed
  func SS worst max 0.003571 ns, func FF worst min 0.003149 ns

The full sign-off of the closing layouts was not run here.
