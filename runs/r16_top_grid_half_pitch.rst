Run r16: the top's M8 and M9 grid at half the bump pitch
========================================================

Run r15 failed the top on its share of the static IR drop: VDD 2.088%
against 2.0%, with the lowest points at the east clock tap's buffers in the
east output strip (x = 341.6 to 343.0 um), 15 um east of the last VDD M9
strap (x = 326.976 um). The bump sites cannot move: they lie on the plan's
25 um grid anchored on channel B, and the next column (x = 355.976 um) is
off the die (352.404 um wide).

Cause
-----

Read from run r15's voltage map (``ir/VDD.voltage.csv`` of the top's sign-off
folder), in 10 um columns across the die: the worst drop in each column is
0.6 to 1.7% west of x = 330 um, 2.09% at x = 340 to 350 um and 1.54% at
x = 350 um and beyond. Along the strip (x over 330 um, in 20 um rows) the
worst drop is 1.0 to 1.6% in 18 of the 23 rows and 1.81 to 2.09% in the
other five, the worst of them at the clock buffers. With one M8 and M9 pair for
each bump row and column, the strip has no VDD M9 strap, and a cell there
is fed along M8 rows 25 um apart (each net), through M7 straps (0.544 um on
a 10.8 um pitch, 0.74 ohm/um at sign-off's 0.401 ohm a square) for up to
12.5 um, then 15 to 25 um west along the 1.6 um M8 row (0.25 ohm/um) to the
M9 strap under the bump.

Change
------

``flow/brent_vde/pdn.tcl`` draws a second set of M8 and M9 pairs midway
between the bump rows and columns, so the pairs repeat every 12.5 um. In
the strip this adds a VDD M9 strap at x = 339.476 um and a VSS one at
347.476 um, and every cell has an M8 row of each net within 6.25 um. The
grid builder refuses a pitch under 16 um for pairs this wide and far apart
(PDN-0175), so the midway pairs are a second stripe set at the bump pitch,
shifted by half of it. M8 and M9 carry no signals (the top routes to M7), so
routing resources are unchanged. The source points stay on the straps under
the bumps: ``signoff/brent_vde_power.toml`` is unchanged.

The grid builder reported six M6-to-M7 vias that it could not place
(PDN-0110: five on VSS at x = 61.672 um, y = 192 to 241 um, one at 212.33,
154.41 um); the sign-off grid check passed with them.

Results
-------

The top was rebuilt from its floorplan on the partitions' views of run r15
(commit ``f7ea2df`` with the change, build of ``94f658a`` otherwise), at
eight threads; its flow took 4 minutes 56 seconds. Then the sign-off command
ran ``--only ir`` and ``--only size,placement,routing,grid,timing`` on it::

    drop/VDD   1.6016 % (at most 2), 11.2 mV at clkbuf_1_1__f_clock_top_east_net (342.63, 354.24)
    drop/VSS   1.4313 % (at most 2), 10 mV at u_lane2 (167.65, 113.034)
    drop/VDDA  1.873 %  (at most 2)       drop/VSSA  1.1669 % (at most 2)
    PASS  grid 11 of 11, routing 6 of 6, slack 42 of 42, clocks 22 of 22, corners 11 of 11

==========================================  =============  ============
Figure (top)                                run r15        run r16
==========================================  =============  ============
VDD / VSS drop (%)                          2.088 / 1.953  1.602 / 1.431
VDD / VSS summed with the setup partition   2.943 / 2.847  2.457 / 2.325
Setup WNS, sign-off, ``func`` SS (ps)       +11.2          +3.5
Hold WNS, sign-off, ``func`` FF / SS (ps)   +4.3 / +25.4   +10.1 / +23.7
Setup WNS, ``shift`` SS (ps)                +3,630         +3,622
Clock latency / skew, ``clk`` at SS (ps)    399 / 36.5     397 / 33.7
Placed cells                                20,307         22,582
Cell area (um2)                             2,863.8        3,029.9
Wire length (um)                            301,701        308,059
Router violations                           0              0
==========================================  =============  ============

The summed figures add the setup partition's drop of run r15 (0.855% VDD,
0.894% VSS), the larger of the two partitions'. The top's own sum of cell
power in the IR run was 11.82 mW against 11.71 mW in run r15.

The new layout has 2,275 more cells. Most are hold buffers from the repair
at global routing: it inserted 3,713, and its table stayed at -0.086 ps on
``u_axi_regs.irq_enable_q[0]`` for 39 iterations while it went on adding
buffers elsewhere. Earlier builds of the top inserted between 3,266 and
3,967 at the same step, so the count follows the placement's draw rather
than the grid. The layout still meets every timing check above; the
repair's hold target is not changed here.

The top's own checks passed on this layout: the flow check (DRC, setup,
hold, unrouted nets, supplies, constraints), ``check-floorplan``,
``check-layout``, the scan shift of its eight chains, the equivalence of its
repaired netlist with the RTL and the early sign-off (exceptions,
constrained, sdc).

The pending row ``brent_vde:ir:drop/VDD`` is removed, and the top's cell
area and wire length are recorded from this layout in ``runs/signoff.csv``
(``signoff run signoff/brent_vde.toml --only size,placement,routing
--record``, commit ``f2428e8``). The full ``make signoff`` on the change is
run r17.
