Runs r24 and r25: ``make signoff`` on release 1.0
=================================================

Both runs are ``make signoff`` in one piece, each from a clean clone of the
commit at the project's usual place, with an empty build folder, on
2026-12-24:

- run r24 on ``099cd30``, started 02:47:36 UTC, ended 05:00:33 UTC;
- run r25 on ``c5a9fb8``, started 05:12:28 UTC, ended 07:30:33 UTC.

The two commits differ only in the integration notes and the run records.
Every layout input is that of ``f2428e8`` and ``559bdd6`` (runs r16 to r18),
and every final DEF of both runs is byte-identical to run r19's build of
the same sources.

Run r24
-------

::

    PASS  layout_vde_lane  (153 s)            PASS  equivalence_vde_lane  (20 s)
    PASS  layout_vde_setup  (146 s)           PASS  equivalence_vde_setup  (7 s)
    PASS  layout_brent_vde  (187 s)           PASS  equivalence_brent_vde  (5 s)
    SIGNOFF PASS vde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (1,732 s)
    SIGNOFF OPEN vde_setup (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults   (1,630 s)
    SIGNOFF OPEN brent_vde (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, faults   (3,743 s)
          drc 3 of 3 (3,739 s), lvs 7 of 7, ir 4 of 4, slack 42 of 42, rebuilt 1 of 1, record 19 of 19
    PASS  layout_checks (every level and the design), scan_shift (every level and the design),
          flat_timing, clock_insertion, four_state, edges, alarm_paths, handoff
    FAIL  integration_tables: doc/integration.rst differs in ir-budget
    21 passed, 1 failed

The one failure is the integration notes' IR table, which came from run r19
(a run of sign-off's ``ir`` check alone, whose top drew no partition power
and read 1.02% on VDD). Commit ``c5a9fb8`` rewrites the table from run r24's
reports (``make integration-tables INTEGRATION_UPDATE=yes`` on run r24's
build, then ``make integration-tables``: PASS) and corrects the r19 record.

Run r25
-------

::

    PASS  layout_vde_lane  (195 s)            PASS  equivalence_vde_lane  (23 s)
    PASS  layout_vde_setup  (193 s)           PASS  equivalence_vde_setup  (10 s)
    PASS  layout_brent_vde  (216 s)           PASS  equivalence_brent_vde  (5 s)
    SIGNOFF PASS vde_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults   (2,021 s)
    SIGNOFF OPEN vde_setup (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults   (1,734 s)
    SIGNOFF OPEN brent_vde (not signed off): 29 passed; open: levels, goals; not applicable: frozen, antenna, faults   (3,592 s)
    PASS  layout_checks (every level and the design), scan_shift (every level and the design),
          flat_timing, clock_insertion, four_state, edges, alarm_paths, handoff,
          integration_tables
    22 passed, 0 failed; 2 steps open as signoff/pending lists them

Every level has its verdict, and the setup partition and the top are open
only on their listed die-area goals (the top's ``levels`` check is open on
the setup partition's verdict). Every project check passed. The hand-off
manifest of this run is ``r25_handoff_manifest.rst`` beside this record,
written by ``make handoff``.

Results
-------

Sign-off's slacks are the worst over both modes; the flat figures come from
the project's own checks on every level's final netlist and sign-off SPEF.
The figures of runs r24 and r25 are equal, every sign-off figure but the
simulators' run times, and every own check's report.

===========================================  ============  ============  ==============
Figure                                       vde_lane      vde_setup     brent_vde
===========================================  ============  ============  ==============
Setup WNS / TNS, ``func`` SS, sign-off (ps)  +0.7 / 0      +3.6 / 0      +3.5 / 0
Hold WNS, ``func`` FF, sign-off (ps)         +0.6          +3.1          +10.1
Hold WNS, ``func`` SS, sign-off (ps)         +12.5         +19.3         +23.7
Setup WNS, ``shift`` SS, sign-off (ps)       +1,072        +895          +3,622
Clock latency / skew at SS, sign-off (ps)    223 / 28.5    218 / 46.1    397 / 33.7
Synthesis / placed cells                     74,389 /      28,906 /      10,406 /
                                             89,391        43,901        22,582
Die area (um2)                               26,126        23,661        156,140
Utilization, floorplan / routed (%)          63.4 / 69.0   44.8 / 54.1   n/a
SLVT share, layout check (%)                 10.70         10.73         12.51
Static IR drop, VDD / VSS (%)                0.46 / 0.43   0.86 / 0.89   1.60 / 1.43
DRC violations / LVS                         0 / pass      0 / pass      0 / pass
Lines / branches covered (%)                 100 / 100     100 / 99.5    100 / 99.8
Mutants caught, all / control (%)            93.3 / 95     93.3 / 95     100 / 95
Power, workload at TT (mW)                   75.4          74.9          389.5
Verdict                                      PASS          OPEN (goal)   OPEN (goal)
===========================================  ============  ============  ==============

The top's VDDA and VSSA drops are 1.87% and 1.17%. The top's ``levels``
check is open on the setup partition's verdict, which is open on its listed
die-area goal.

Across the levels (own checks)::

    flat timing func SS:   setup +9.1 ps, hold +14.6 ps
    flat timing func FF:   hold +0.6 ps
    flat timing shift SS:  setup +3,632.8 ps, hold +14.6 ps
    flat timing shift FF:  hold +0.6 ps
    clock insertion SS:    clk 363.1 to 419.2 ps (skew 56.1, limit 640 / 120),
                           clk_axi 387.6 to 405.2 ps (skew 17.6, limit 760 / 120)
    design check:          SLVT 10.80% of 424,047 cells (limit 32%);
                           sensor: no cell within 4 um (nearest 4.006 um),
                           no signal shape on M1 to M4, M6 139 of 187 tracks
                           (74.33%, limit 80%) by 160 nets;
                           IR summed with the larger partition: VDD 2.457%,
                           VSS 2.325% (limit 3%), VDDA 1.873%, VSSA 1.167% (2%)
    edges:                 69 clock-domain events, RTL and netlists equal;
                           alarm to last issue at most 2 edges (limit 4)

Open
----

- ``vde_setup:goals:die_area_um2`` (23,661 against 20,310 um2),
  ``brent_vde:goals:die_area_um2`` (156,140 against 152,700 um2) and
  ``floorplan-vde_setup-utilization`` (44.8% at the floorplan, 54.1% routed,
  against 62%), listed in ``signoff/pending``: no arrangement at 62%
  (48.2 um) routed (runs r04 and r12).
- Thin margins that pass: lane setup +0.7 ps and hold +0.6 ps at FF, flat
  hold +0.6 ps at FF, top setup +3.5 ps.
- The integration-table target and the design check accept a sign-off
  report from a partial run, whose top IR drop can leave out the
  partitions' power (run r19).
