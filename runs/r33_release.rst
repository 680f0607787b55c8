=====================================================
 Run r33: base top sign-off and the release 1.1 run
=====================================================

1. What ran
===========

Three runs on 2026-12-25, with ``signoff`` 1.6d:

- ``signoff run signoff/brent_vde.toml --record -j 8`` on the base top's
  layout of run r31 in ``build/`` (commit ``5722bb1``'s RTL and flow, the
  setup partition's views of ``017de1a``), with only short bench runs beside
  it, in 57 minutes. Its figures are in ``signoff.csv`` from commit ``2b95e3c``.
- The top's bench, run ``l1_returns`` with ``+variant=mixed`` on seeds 1 to
  20, with probes in a scratch copy of the testbench, to find why 4 seeds
  read below 2,000 per 1,000 cycles.
- ``make signoff`` from a clean clone of commit ``2b95e3c`` in a folder of
  its own (section 4).

2. Base top
===========

The base top's verdict, as the run printed it:

::

    SIGNOFF OPEN brent_vde (not signed off): 28 passed; open: levels, goals;
        not applicable: frozen, antenna, faults, record
    OPEN  levels  fail vde_setup: build/signoff/vde_setup/report.json says OPEN
    OPEN  goals   fail die_area_um2: 1.5614e+05 (at most 1.527e+05)

Both open items are listed: the setup partition is open only on its own
die-area goal, and the top's outline follows the partition's width. Every
other check passed, among them slack, clocks, bench (with ``l1_returns``),
gatesim, coverage, mutants, LVS, IR and DRC (0 violations on 324 windows).
The table below sets the base against the release 1.1 ECO top of run r32,
from each run's ``report.json``.

=======================================  ==============  ==============
Figure                                   brent_vde       brent_vde_eco
=======================================  ==============  ==============
Setup WNS, SS                            +7.93 ps        +7.86 ps
Hold WNS, FF                             +9.42 ps        +9.42 ps
Port register skew from the mean (SS)    13.7 ps         13.7 ps
Clock latency / skew                     402.8 / 23.4    403.7 / 23.4 ps
Synthesis / placed cells                 11,027 /        10,429 /
                                         21,393          21,393
Static IR drop, worst rail               1.87%           1.87%
Lines / branches covered                 100% / 99.79%   100% / 99.79%
Mutants caught, all / control            100% / 95%      100% / 95%
Power, workload at TT                    392.9 mW        392.9 mW
Bench rate, workload / l1_returns        2,000 / 2,000   2,000 / 2,000
=======================================  ==============  ==============

The synthesis counts are those of two separate syntheses, of the base RTL
and of the patched RTL (the ECO's reference netlist); the placed cells are
those of one layout, whose spares the ECO reconnected.

3. The mixed variant of l1_returns
==================================

With levels 3 to 6 and a random, reordered L1 latency of 20 to 80 cycles,
seeds 3, 9, 16 and 20 read 1,998.4, 1,999.0, 1,999.0 and 1,998.0 per 1,000
cycles. The window opens at the last lane's first record, and every lost
issue slot lies within 94 cycles of its lane's first issue. No slot is lost
after that in any of the 20 seeds but one (seed 4, below).

A lane issues as soon as the first offset word of its first line arrives,
and one line lasts 32 issue cycles. The L1 model returned the second line up
to about 60 cycles after the first, so the lane waited once with an empty
offset queue and an unfilled head slot while its credits, record and output
queue were ready. Seed 3, lane 0, as probed:

=====  ===============================================================
Cycle  Event
=====  ===============================================================
212    line 0 requested
214    line 1 requested
232    line 0 returns (latency 20)
241    first issue
273    micro-vertex 16 waits for line 1
293    line 1 returns (latency 79)
303    issue resumes, 15 slots lost
=====  ===============================================================

With the window opened 128 cycles later, every one of the 20 seeds reads
1,999.7 to 2,000. Up to 4 records (0.3 per 1,000) also depend on where the
window's edges cut output beats. The run in the list (in-order L1, fixed
300 cycles) returns a lane's second line 2 to 8 cycles after its first and
shows no such pause. The pause is a start-up property of the design, now
stated in Specification, section 6; the variant stays out of the run list
and is described in section 14.1. The window was not changed.

Seed 4 lost one slot in mid-run (lane 1, cycle 3153) and still read 2,000:
returns closed the banks in 51 of 111 cycles after grants of large
triangles, the lane's offset queue ran low, and setup sends the next
record's frame beats only after the last offset word of the previous
triangle. That is the bank limit of section 6.

In the project's four-state simulator ``+seed`` does not reach the L1
model, whose random stream only Verilator's seeding changes. That was seen
on 12 seeds and is listed as a weakness of the bench.

4. Release 1.1 make signoff
===========================

``make signoff`` ran from a clean clone of commit ``2b95e3c`` in a folder of
its own, with nothing else on the machine, from 18:42:55 to 21:42:11 UTC
(2 hours 59 minutes). It ended with exit 0:

::

    PASS  signoff_vde_lane  (1651 s)
    OPEN  signoff_vde_setup  (1398 s): every miss is listed in signoff/pending
    OPEN  signoff_brent_vde  (3160 s): every miss is listed in signoff/pending
    OPEN  signoff_brent_vde_eco  (3290 s): every miss is listed in signoff/pending
    3 steps failed as signoff/pending lists them
    34 passed, 0 failed

The layouts of every level and of the ECO top, their proofs against the RTL
and the ECO's wire check took 13 minutes. The three OPEN verdicts are the
listed die-area goals and, at both tops, ``levels`` on the setup
partition's listed OPEN. ``record`` passed at every level (18 to 20
figures each), so every sign-off figure equals the recorded one. Every own
check passed on the base and on the ECO top: layout and scan checks, the
design check (summed IR VDD 1.984%, VSS 2.136%; sensor M6 144 of 187
tracks), the design's scan shift, flat timing, insertion delay, the
four-state check, the edge bench (85 events, 0 differences) and the
alarm's paths, then the hand-off (12 constraint sessions within 0.00 ps)
and the integration tables, which matched the notes unchanged.

The final DEF of every level and of the ECO top is byte for byte that of
``build/`` in runs r31 to r33. The GDS files have the same sizes and differ
in 1,788 bytes (lane) and 2,280 bytes (ECO top), at offsets in the pattern
of the structures' date fields; they were not compared further.
