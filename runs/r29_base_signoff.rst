=========================================================
Run r29: full sign-off of the release 1.1 base top
=========================================================

1. What ran
===========

``signoff run signoff/brent_vde.toml -j 8`` in full on the base top of run
r28 (the layout of commit ``e1652af``, unchanged), after the cell area
record was renewed (commit ``51eac1c``), with the partitions' reports of run
r26. It ran from 20:30 to 22:45 UTC, the last hour beside the ECO's sign-off
(run r30); DRC took 8,187 s.

2. Verdict
==========

::

    PASS  slack        42 of 42 items passed, 132 s
    PASS  clocks       22 of 22 items passed, 920 s
    PASS  ir           4 of 4 items passed, 2384 s
    PASS  lvs          7 of 7 items passed, 3366 s
    PASS  mutants      2 of 2 items passed, 3468 s
    PASS  drc          3 of 3 items passed, 8187 s
    OPEN  levels       1 of 2 items passed, 0 s
            fail vde_setup: build/signoff/vde_setup/report.json says OPEN [open: listed at the block's level]
    OPEN  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 1.5614e+05 (at most 1.527e+05) [open: 156,139 um2 (352.404 x 443.07 um) ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN brent_vde (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, faults

The base top is OPEN only on the listed die-area goal and on the setup
partition's verdict, which is itself open only on its listed die-area goal
(run r26). Every other check passed, the recorded figures included.

=============================  ====================
Figure (sign-off)              Base top (r29)
=============================  ====================
Setup / hold slack (ps)        +8.9 / +8.4
Latency / skew (ps)            399.4 / 31.8
IR VDD / VSS (%)               1.631 / 1.493
Power (mW)                     389.4
Cell area (um²)                2,951.2
Placed cells                   21,083
=============================  ====================

3. Own checks on the base
=========================

Run after the sign-off, on its reports:

- ``make check-design``: PASS. Summed IR drop 2.486% on VDD and 2.387% on
  VSS (limit 3.0%); the sensor's M6 has 143 of 187 tracks crossed (76.47%,
  limit 80%).
- ``make flat-timing``: PASS. Worst setup +9.1 ps (func SS), worst hold
  +0.6 ps (func FF and shift FF), inside the lane, as at release 1.0.
- ``make clock-insertion``: PASS. ``clk`` 419.0 ps at most, 54.5 ps of skew
  at SS; ``clk_axi`` 406.3 ps and 11.2 ps.
- ``make alarm-paths``: PASS, with every lane's ``hold`` path above
  +135 ps of hold at SS.

The layout check, floorplan check, scan shift and equivalence passed in run
r28 on the same layout.
