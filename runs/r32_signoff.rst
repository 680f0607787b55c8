=============================================================
 Run r32: sign-off of the mended setup partition and its top
=============================================================

1. What ran
===========

Whole sign-off runs of ``signoff`` 1.6d on 2026-12-25, each on the layouts
of run r31 in ``build/`` (the setup partition's of commit ``017de1a``, the
ECO top's of ``5722bb1`` with the frozen table of ``40dc2a2``), one at a
time for memory:

- ``signoff run signoff/vde_lane.toml --only bench --record``, then
  ``signoff run signoff/vde_lane.toml -j 3``;
- ``signoff run signoff/vde_setup.toml --record -j 6``;
- ``signoff run signoff/brent_vde_eco.toml --record -j 8``.

The lane's layout is that of release 1.0, byte for byte. A ``make
signoff`` from a clean clone of ``f0ea363`` had run the lane's whole
sign-off first: every check passed but record, because the testbench's
alarm figure ``bench_alarm_latency_bound`` read 92 against the recorded
101 (the setup partition's requests now come every other cycle). The bench
figures were recorded anew, that run was stopped, and the runs above
followed. ``--record`` writes a run's figures to ``runs/signoff.csv``, so
record reads N/A in those runs.

2. Verdicts
===========

::

    SIGNOFF PASS vde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN vde_setup (not signed off): 27 passed; open: goals; not applicable:
        frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN brent_vde_eco (not signed off): 29 passed; open: levels, goals;
        not applicable: antenna, faults, record

The setup partition is open only on its listed die-area goal (23,661 against
20,310 um²). The ECO top is open on the same listed goal of its own (156,140
against 152,700 um²) and on ``levels``, which follows the setup partition's
OPEN verdict. The ECO top's ``frozen`` check passed: the base's layers,
clock tree, pins, pin order and outline are unchanged but for the three
renamed spare flops. A first ECO run had failed frozen, because the except
list still named the earlier map's flops (commit ``40dc2a2`` mends it).

The project's own checks on the ECO top (``TOP_BUILD=build/brent_vde_eco
TOP_RTL=build/eco/source/rtl``) then passed: check-layout and scan shift of
the top, the design check (summed IR VDD 1.984%, VSS 2.136%; sensor M6 144
of 187 tracks), the design's scan shift over 8 chains, flat timing (setup
+9.1 ps at SS, hold +0.6 ps at FF, both inside the lane), insertion delay
(``clk`` 422.6 ps, skew 59.6 ps; ``clk_axi`` 407.1 ps, skew 8.4 ps, at SS),
the alarm's paths, the four-state check, the edge bench (85 events, 0
differences) and the integration tables after their update. The design
check first refused the ECO top's report, which lists the base's DEF under
the same name (commit ``da66f61`` mends it).

``make handoff TOP_BUILD=build/brent_vde_eco TOP_RTL=build/eco/source/rtl``
on commit ``046267c`` with a clean working tree wrote every file and passed
every check in 6 minutes: all 12 constraint sessions (three levels, two
modes, SS and FF) gave the project's port slacks within 0.00 ps. The lane's
``shift`` FF session reads -1.91 ps of hold at ``feed_data`` on the
handed-off SPEF, as at release 1.0.1 (README, known weakness). The manifest
is ``r32_handoff_manifest.rst`` beside this record, written by that
command.

3. Figures
==========

The figures below are sign-off's own (``report.json`` of each run).

=======================================  ==============  ==============  ==============
Figure                                   vde_lane        vde_setup       brent_vde_eco
=======================================  ==============  ==============  ==============
Setup WNS, worst mode and corner         +0.74 ps        +1.78 ps        +7.9 ps
Hold WNS, FF                             +0.63 ps        +4.62 ps        +9.4 ps
Port register skew from the mean (SS)    10.4 ps         28.5 ps         13.7 ps
Clock latency / skew                     223 / 28.5 ps   224 / 43.2 ps   404 / 23.4 ps
Synthesis / placed cells                 74,389 /        28,954 /        10,429 /
                                         89,391          45,095          21,393
Static IR drop, worst rail               0.47%           0.40%           1.87% (VDDA)
Lines / branches covered                 100% / 100%     100% / 99.5%    100% / 99.8%
Mutants caught, all / control            93.3% / 95%     93.3% / 95%     100% / 95%
Power, workload at TT                    76.2 mW         75.5 mW         392.9 mW
Bench rate, workload                     2,000           2,000           2,000
=======================================  ==============  ==============  ==============

The lane and the setup partition are tested where they stand, by the top's
bench, so every level's bench check ran every run, ``l1_returns`` among them
(2,000 per 1,000 cycles in the ECO top's figures).

4. What did not run
===================

The base top's whole sign-off (``signoff/brent_vde.toml``) did not run on
this base: a try beside the ECO top's run at three jobs was stopped by a
memory guard when free memory fell under 4 GB. ``make signoff`` from a clean
clone did not run to its end.
