Run r06: the top placed with its partitions' views
==================================================

The top was synthesized with the partitions and the sensor as the cells of
their views, floorplanned from the partitions' abstracts and placed by
``make ci`` from a clean checkout of commit ``b4a0913``, with the views of run
r02. Timing is at SS in the functional mode, with ideal clocks.

======================================  ======================
Figure                                  brent_vde
======================================  ======================
Die (um)                                356.3 x 443.1
Top-level cells / area                  15,184 / 2,306 um2
Utilization of channels and strips      9.2%
SLVT share                              7.0%
Setup WNS / TNS (ps)                    -9.9 / -19.9
Hold WNS (ps)                           +27.1
Shift-mode setup WNS (ps)               +3,608
Scan chains (flops)                     3,950 clk, 117 clk_axi, 47 clk_ref
Global route overflow (edges)           127 in an earlier run of the same floorplan, all on M6 at the sensor's west edge
======================================  ======================

The failing endpoints run from ``out*_ready`` into the merge's pop logic,
with about 350 ps left after the 321 ps port budget. Repeated runs of the same
RTL with different repair margins gave between -187.6 and +27.4 ps, always on
the merge's ready path or on the scheduler, which picks a lane and updates its
counters in one cycle through about 25 logic levels. Both want a register
(a skid buffer behind ``out*_ready`` and a pipelined scheduler decision).

Only M6 runs east-west over the sensor, and the feed, credit and
``record_done`` wires of lanes 1 and 3 need about 140 of its 187 tracks. The
router's capacity margin on M6 was lowered from 25% to 10%, and the sensor's
supply via stacks were narrowed to block about 7 tracks instead of 19, which
took the overflow from 301 to the figure above.

Global routing with the lane's abstract stops with no access point for 812
lane pins, because the abstract obstructs M1 to M6 over its own pins. The top
is therefore carried only to placement until the abstract is corrected.
