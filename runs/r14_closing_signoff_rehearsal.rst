Run r14: sign-off of the closing layouts, level by level
========================================================

The closing layouts of run r13 were given to the sign-off command before the
one ``make signoff`` run that signs the design off, to find what that run
would fail on. The top had a full run (``signoff run signoff/brent_vde.toml
-j 8``, 2 hours 10 minutes, the DRC 110 minutes of it over 324 windows). The
setup partition had its timing, power and IR, and DRC and LVS checks
(``--only``). The lane's layout is that of run r11. The runs were made from a
worktree outside the project's usual place, so the lock was not compared
(``signoff lock`` passes at the project's place). A first full run of the
top was stopped by the kernel's out-of-memory killer when the CI trial's
function checks started beside it, and was run again alone.

The top's run gave SIGNOFF FAIL with 27 checks passed::

  FAIL  levels       0 of 2 items passed
        fail vde_setup: no run of its own has judged this GDS
        fail vde_lane: build/signoff/vde_lane/report.json says PASS, but changed since: rtl/clock_divider.sv, rtl/top_reset.sv
  OPEN  goals        1 of 2 items passed
        fail die_area_um2: 1.5614e+05 (at most 1.527e+05) [open: ...]
  FAIL  record       16 of 19 items passed
        fail exceptions: 18, recorded as 20 (within 0.02)
        fail power_mw: 314.3, recorded as 388.82 (within 7.78)
        fail synth_cells: 10665, recorded as 10945 (within 219)

The ``levels`` check wants each partition's own full run on the same GDS and
RTL, which ``make signoff`` gives, since it runs the partitions first. The
die-area goal is listed. Of the recorded figures, the exception count (two
fewer since the divider's ``set_sense`` went) and the top's synthesized cells
(the divider) moved for good and were recorded again with ``--only
exceptions,size --record``. The top's power counts the setup partition by its
own run, and with none at hand it counted 74.5 mW less, so its figure was not
recorded. The setup partition's outline and wire figures were recorded with
``--only size,placement,routing,exceptions --record``.

==========================================  ==================  ==================
Figure                                      vde_setup           brent_vde
==========================================  ==================  ==================
Setup WNS, ``func`` SS (ps)                 +3.6                +10.0
Hold WNS, ``func`` FF (ps)                  +3.1                +7.9
Static IR drop, VDD / VSS (%)               0.855 / 0.894       1.844 / 1.982
Static IR drop, VDDA / VSSA (%)             n/a                 1.873 / 1.167
Power, workload at TT (mW)                  74.86               314.3 without the
                                                                setup partition's
                                                                own run
DRC / LVS                                   pass / pass         pass / pass
Coverage, lines / branches (%)              not run             100 / 99.8
Mutants, all / control (%)                  not run             100 / 95
Gate-level runs                             not run             20 of 20 pass
==========================================  ==================  ==================

The design-wide layout check on these reports and the lane's of run r11
(``make check-design``) passed: SLVT 10.67% of 422,224 cells, nearest cell
4.006 um from the sensor, no signal on M1 to M4 over it, 137 of 187 M6 tracks
carrying a crossing, and summed static IR drop of 2.700% on VDD and 2.876% on
VSS against 3%. The integration notes' tables were regenerated from the same
reports (``make integration-tables INTEGRATION_UPDATE=yes``).

Not run: the setup partition's function, gate-level and remaining layout
checks, and the lane's run, which the closing ``make signoff`` gives.

Later finding: the top that this run judged came from a stale synthesis (see
the record of run r13). The closing ``make signoff`` (run r15) judged the
top built from an empty build folder.
