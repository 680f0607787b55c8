Run r15: the closing ``make signoff``
=====================================

``make signoff`` ran once, in one piece, from a clean clone of commit
``94f658a`` at the project's usual place, with an empty build folder, on
2026-12-23 (started 11:38:56 UTC, ended 15:14:03 UTC, 3 hours 35 minutes). It built every level from its
sources to GDS, ran the sign-off command on each level, partitions first (six
jobs for a partition, eight for the top), then the project's own checks, the
hand-off files and the integration notes' tables.

Before it
---------

A first start from commit ``20dfb57`` was stopped after its layouts, because
its top differed from the closing top of runs r13 and r14. The top's
synthesis reads the partitions' timing views, but its stage hashed only the
RTL, the SDC and the script; the closing top had been synthesized against the
setup partition's views of an earlier outline and kept when they changed.
From an empty build folder the top synthesizes to 10,406 cells (sign-off's
count), against 10,665 recorded, which the ``record`` check would have failed
at 2%. Commit ``1ccdf41`` makes every stage hash every macro and partition
view that it reads, and ``39b70c9`` records the top's size and area figures
from the clean build (``signoff run signoff/brent_vde.toml --only
size,placement,routing --record``). The lane's and setup partition's final
DEF and netlists are byte-identical to those of run r13, and the two starts
gave byte-identical top DEFs.

Verdicts
--------

::

    PASS  layout_vde_lane  (256 s)            PASS  equivalence_vde_lane  (26 s)
    PASS  layout_vde_setup  (245 s)           PASS  equivalence_vde_setup  (11 s)
    PASS  layout_brent_vde  (290 s)           PASS  equivalence_brent_vde  (5 s)
    SIGNOFF PASS vde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vde_setup (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL brent_vde (not signed off): 28 passed; failed: ir; open: levels, goals; not applicable: frozen, antenna, faults
          fail drop/VDD: 2.0881 % (at most 2), 14.6 mV at clkbuf_3_0_0_clock_top_east_net (342.144, 69.66)
    PASS  layout_checks (every level and the design), scan_shift (every level and the design)
    PASS  flat_timing, clock_insertion, four_state, edges, alarm_paths, handoff
    FAIL  integration_tables: doc/integration.rst differs in pins, port-budgets, partition-budgets, ir-budget
    21 passed, 2 failed

The lane is signed off. The setup partition is open only on its die-area
goal, which ``signoff/pending`` lists (third floorplan attempt, run r12). The
top missed its share of the static IR drop on VDD, 2.088% against 2.0%, and
is otherwise open only on the listed die-area goal and on ``levels``, which
carries the setup partition's open verdict. The own checks all passed but
the integration tables, which failed because the notes carried the tables of
the stale top of run r14. They were written from this run's layouts and
reports with ``make integration-tables INTEGRATION_UPDATE=yes`` on the same
build, and the check then passed (``integration tables: PASS``); the commit
after this run carries them.

The top's IR miss
-----------------

::

    drop/VDD   2.0881 % (at most 2), 14.6 mV at clkbuf_3_0_0_clock_top_east_net (342.144, 69.66)
    drop/VSS   1.9527 % (at most 2), 13.7 mV at clock_hub (207.306, 209.79)
    drop/VDDA  1.873 %  (at most 2)       drop/VSSA  1.1669 % (at most 2)

The lowest VDD points all lie in the top's east output strip at x = 341.6 to
343.0 um: 39 cell pins under 98.2% of the supply near y = 60 to 80 um and 13
near y = 360 um, at the buffers of the east clock trunk
(``clkbuf_3_0_0``, ``clkbuf_4_0__f`` and ``clkbuf_3_2_0`` of
``clock_top_east_net``) and the merge registers beside them. The last column
of VDD feed points stands at x = 326.976 um, so these buffers are fed through
15 um of grid from the nearest bump. The stale top of run r14 had its worst
VDD point in the same strip (``clkbuf_leaf_5_clock_top_east_net``, y =
366.66 um) at 1.844%; the clean synthesis moved the strip's buffers and
registers, and the drop with them. The summed drop with the setup partition
is 2.943% of the 3% budget, so the block as a whole meets the requirement,
but the top's own share does not. The miss is listed in ``signoff/pending``.
Not tried in this run: keeping the trunk's buffers out of the strip's east
half, or a feed point nearer the east edge; either changes the layout and
needs another ``make signoff``.

Results
-------

Sign-off's slacks are the worst over both modes. The flow's repair figures
are from the layout stage of this run.

===========================================  ============  ============  ============
Figure                                       vde_lane      vde_setup     brent_vde
===========================================  ============  ============  ============
Setup WNS at SS, flow repair (ps)            +0.1          +0.1          +7.2
Hold WNS at FF, flow repair (ps)             +0.5          +5.2          +8.0
Setup WNS / TNS, ``func`` SS, sign-off (ps)  +0.7 / 0      +3.6 / 0      +11.2 / 0
Hold WNS, ``func`` FF, sign-off (ps)         +0.6          +3.1          +4.3
Hold WNS, ``func`` SS, sign-off (ps)         +12.5         +19.3         +25.4
Setup WNS, ``shift`` SS, sign-off (ps)       +1,072        +895          +3,630
Clock latency / skew at SS (ps)              223 / 28.5    218 / 46.1    399 / 36.5 (own)
Synthesis / placed cells                     74,389 /      28,906 /      10,406 /
                                             89,391        43,901        20,307
Die area (um2)                               26,126        23,661        156,140
Utilization, sign-off's definition (%)       74.1          72.7          84.4
SLVT share, layout check (%)                 10.7          10.7          11.4
Static IR drop, VDD / VSS (%)                0.46 / 0.43   0.86 / 0.89   2.09 / 1.95
DRC violations / LVS                         0 / pass      0 / pass      0 / pass
Lines / branches covered (%)                 100 / 100     100 / 99.5    100 / 99.8
Mutants caught, all / control (%)            93.3 / 95     93.3 / 95     100 / 95
Power, workload at TT (mW)                   75.4          74.9          389.3
Verdict                                      PASS          OPEN          FAIL (ir)
===========================================  ============  ============  ============

The top's die area is listed by sign-off as 1.5614e+05 um2 against its goal
of 1.527e+05 (156,139.6 um2). The checks across the levels, on every level's
final netlist and sign-off SPEF::

    flat timing func SS:  setup +9.1 ps, hold +14.6 ps
    flat timing func FF:  hold +0.6 ps
    flat timing shift SS: setup +3,638.3 ps, hold +14.6 ps
    clk      107,600 sinks  max 418.3 ps  min 362.8 ps  skew 55.5 ps  (SS; limits 640 and 120)
    clk_axi      120 sinks  max 405.5 ps  min 394.6 ps  skew 10.9 ps  (SS; limit 760)
    SLVT over the design 10.74% of 421,772 cells (limit 32%)
    sensor: 0 cells within 4 um (nearest 4.006 um), 0 signal shapes on M1 to M4,
            M6 136 of 187 tracks carry a crossing (72.73%, limit 80%), by 158 nets
    IR by net, top + worst partition: VDD 2.088 + 0.855 = 2.943%, VSS 1.953 + 0.894 = 2.847% (limit 3%)
    Clock-domain edges: 69 events in the RTL run, 69 in the netlist run, 0 differences;
            0 misses of the specification in either
    Droop alarm at lane issue: 1 or 2 edges in every lane, RTL and netlist (limit 4)
    Alarm paths (flat, func): alarm to catch flop +514.4 ps setup at SS;
            lanes' hold inputs +337.1 ps setup at SS, +140.7 ps hold at SS, +62.1 ps hold at FF (worst)
    handoff: 44 files present, every cell defined, source commit 94f658a, 16 LEF and Liberty files read

Figures before and after the closure work
-----------------------------------------

==========================================  ==================  ==================
Figure                                      run r11             run r15
==========================================  ==================  ==================
Verdicts, lane / setup / top                PASS / PASS / PASS  PASS / OPEN / FAIL
                                            (outlines before    (die-area goal
                                            the goals)          listed; top IR)
Setup partition outline (um)                60.0 x 421.3        56.16 x 421.32
Top outline (um)                            356.3 x 443.1       352.404 x 443.07
Top die area (um2)                          157,862             156,140
Flat setup / FF hold (ps)                   +7.2 / +0.5         +9.1 / +0.6
Insertion / skew, ``clk`` at SS (ps)        424.7 / 63.2        418.3 / 55.5
M6 over the sensor                          120.9% booked,      136 of 187 tracks
                                            173 nets            (72.7%), 158 nets
Top VDD / VSS drop (%)                      1.96 (VSS)          2.09 / 1.95
Clock-domain edges, RTL against netlist     not checked         0 differences
CI time (min)                               66                  40 (clean-clone trial)
==========================================  ==================  ==================

Not run here: the flow's own ``make lvs``, which fails as installed (sign-off's
LVS check ran at every level and passed).


The hand-off manifest of this run, written by ``make handoff``
(``scripts/handoff.py``) into ``build/handoff/MANIFEST.rst``, is kept
unchanged beside this record as ``r15_handoff_manifest.rst``. It names each
file with its size, checksum, database and what is an estimate.
