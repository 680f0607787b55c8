Run r17: ``make signoff`` on the denser top grid
================================================

``make signoff`` ran once, in one piece, from a clean clone of commit
``f2428e8`` at the project's usual place, with an empty build folder, on
2026-12-23 (started 18:37:37 UTC, the top's sign-off verdict at 22:50 UTC, 4 hours 13 minutes; the project's own checks ran on after that). Commit
``f2428e8`` differs from run r15's ``94f658a`` in the top's power grid (M8
and M9 pairs at half the bump pitch, run r16), the pending list, the
recorded top figures and documents.

Every level's final DEF is byte-identical to the build of run r16: the lane's
and setup partition's to run r15's, and the top's to the one that run r16
measured.

Verdicts
--------

::

    PASS  layout_vde_lane  (391 s)            PASS  equivalence_vde_lane  (32 s)
    PASS  layout_vde_setup  (317 s)           PASS  equivalence_vde_setup  (13 s)
    PASS  layout_brent_vde  (384 s)           PASS  equivalence_brent_vde  (7 s)
    SIGNOFF PASS vde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (3,984 s)
    SIGNOFF OPEN vde_setup (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults   (3,174 s)
    SIGNOFF FAIL brent_vde (not signed off): 28 passed; failed: rebuilt; open: levels, goals; not applicable: frozen, antenna, faults
          drc 3 of 3 passed (6,820 s), lvs 7 of 7, ir 4 of 4, slack 42 of 42, mutants 2 of 2, coverage 5 of 5

The lane is signed off, and the setup partition is open only on its listed
die-area goal, with every figure equal to run r15's. The top passed its IR
check (VDD 1.602%, VSS 1.431%) and every timing, DRC and LVS check, and
failed one project check, ``rebuilt``::

    fail signoff/brent_vde_power.toml: differs from build/brent_vde/power_sources.toml

The floorplan stage writes the bump feed points from the grid that it draws,
three points a bump where a strap of the bump's own net runs under it. With
the midway M8 rows two strap pieces beside the sensor corridor stay in the
grid, so the VDD bump at (205.976, 185.160) um and the VSS bump at
(205.976, 260.160) um each gain two points: 323 VDD and 315 VSS points, where
the committed copy had 321 and 313. Runs r16 and r17 measured the drop with
the committed copy, so with fewer feed points than the layout has. Commit
``559bdd6`` commits the built file; the sign-off's ``rebuilt`` and ``ir``
checks on the same layout with it are run r18 below.

The project's own checks (layout and scan checks per level and over the
design, flat timing, insertion delay, four-state, edges, alarm paths,
hand-off and integration tables) started after the top's verdict and ended
after this record was first written. Their results were read from the run's
summary before that machine's build folder was lost, so no log of them is
kept: every one passed but ``integration_tables``, which failed because the
integration notes still carried run r15's tables. The design check read an
SLVT share of 10.80% of 424,047 cells, 139 of the 187 M6 tracks over the
sensor in use (74.33%, limit 80%) by 160 nets, and a summed IR drop of
2.457% on VDD and 2.325% on VSS. The run's totals were 21 steps passed and 2
failed (``signoff_brent_vde`` on ``rebuilt``, ``integration_tables``). Run
r19 rewrote the tables.

Run r18: ``rebuilt`` and ``ir`` with the built feed points
----------------------------------------------------------

``signoff run signoff/brent_vde.toml --only rebuilt,ir`` on commit ``559bdd6``
and the same final layouts (the top's DEF byte-identical to run r17's)::

    PASS  rebuilt      1 of 1 items passed
          signoff/brent_vde_power.toml equals build/brent_vde/power_sources.toml
    PASS  ir           4 of 4 items passed, 1117 s
          drop/VDD   1.6016 % (at most 2), 11.2 mV at clkbuf_1_1__f_clock_top_east_net (342.63, 354.24)
          drop/VSS   1.431 %  (at most 2), 10 mV at u_lane2 (167.65, 113.034)
          drop/VDDA  1.873 %  (at most 2)       drop/VSSA  1.1669 % (at most 2)
          VDD at 323 points, VSS at 315, VDDA and VSSA at 3 each

The two extra feed points of each bump change none of the worst points,
which lie away from the corridor; VSS moved from 1.4313% to 1.431%.

Results
-------

Sign-off's slacks are the worst over both modes.

===========================================  ============  ============  ============
Figure                                       vde_lane      vde_setup     brent_vde
===========================================  ============  ============  ============
Setup WNS / TNS, ``func`` SS, sign-off (ps)  +0.7 / 0      +3.6 / 0      +3.5 / 0
Hold WNS, ``func`` FF, sign-off (ps)         +0.6          +3.1          +10.1
Hold WNS, ``func`` SS, sign-off (ps)         +12.5         +19.3         +23.7
Setup WNS, ``shift`` SS, sign-off (ps)       +1,072        +895          +3,622
Clock latency / skew at SS (ps)              223 / 28.5    218 / 46.1    397 / 33.7 (own)
Synthesis / placed cells                     74,389 /      28,906 /      10,406 /
                                             89,391        43,901        22,582
Die area (um2)                               26,126        23,661        156,140
Static IR drop, VDD / VSS (%)                0.46 / 0.43   0.86 / 0.89   1.60 / 1.43
DRC violations / LVS                         0 / pass      0 / pass      0 / pass
Lines / branches covered (%)                 100 / 100     100 / 99.5    100 / 99.8
Mutants caught, all / control (%)            93.3 / 95     93.3 / 95     100 / 95
Power, workload at TT (mW)                   75.4          74.9          389.5
Verdict                                      PASS          OPEN          FAIL (rebuilt)
===========================================  ============  ============  ============

The partitions' figures equal run r15's. The top's VDDA and VSSA drops are
1.87% and 1.17%.

Not run here: the flow's own ``make lvs``, which fails as installed (sign-off's
LVS check ran at every level and passed).
