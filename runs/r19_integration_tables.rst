Run r19: the integration notes' tables from the denser top grid
===============================================================

Every level was built from its sources on commit ``232c80b`` (whose layout
inputs are those of ``f2428e8`` and ``559bdd6``) into an empty build folder,
on 2026-12-24, on a machine whose earlier build folders were gone. Then:

- ``signoff run signoff/LEVEL.toml --only ir`` on each level, each with its
  own output folder, at four jobs;
- ``make integration-tables INTEGRATION_UPDATE=yes``, then
  ``make integration-tables`` again (PASS);
- ``make alarm-paths``.

The notes' tables had come from run r15, with the earlier top grid (run r17's
``integration_tables`` failed on that). Commit ``099cd30`` carries the new
tables and alarm-path slacks.

Layout stages
-------------

From the stage log of each level (``build/LEVEL/stamps/times.txt``), the two
partitions side by side and the top after them: ``vde_lane`` 02:16:57 to
02:20:19 UTC, ``vde_setup`` 02:17:01 to 02:20:04, ``brent_vde`` 02:20:20
to 02:22:41.

IR drop
-------

==========  =============  =============  =====================================
Level       VDD            VSS            Worst point (VDD)
==========  =============  =============  =====================================
vde_lane    0.46371%       0.42686%       ``clkbuf_leaf_1__024303_`` (3.618, 99.63)
vde_setup   0.85529%       0.89386%       ``clkbuf_leaf_20_clk`` (21.222, 420.93)
brent_vde   1.0157%        0.97543%       ``clkbuf_1_1__f_clock_top_east_net`` (342.63, 354.24)
==========  =============  =============  =====================================

The top's VDDA and VSSA read 1.873% and 1.1669%, at 3 points each; VDD at
323 points and VSS at 315, as in run r18.

The partitions' drops equal runs r15 and r17. The top's drop is lower than
run r18's (1.6016% and 1.431%) at the same worst cell and the same feed
points because this run's top drew only the top's own cells: the
log of the top's VDD analysis gives a total power of 10.8 mW, where
the full sign-off run r24 gives 387 mW, the partitions' currents included.
The partitions' sign-off folders of this run held only the ``ir`` check, so
the top's run had no partition power to draw. A top's drop read from a run
of the ``ir`` check alone is therefore not a sign-off figure. Run r24
(``make signoff`` on ``099cd30``) measured 1.6016% and 1.431% again, and its
``integration_tables`` step failed on this run's IR table; the IR-drop table
was rewritten from run r24.

The integration-table target accepts any sign-off report whose ``ir`` check
passed on the final DEF, including one from a partial run; it does not
check that the top's run drew the partitions' power. That is a weakness of
the target, listed in the README.

Tables
------

``make integration-tables INTEGRATION_UPDATE=yes`` rewrote the pin order, the
port and partition budgets and the IR-drop shares (the last with the
understated top drop above); the sensor's pins and bump
pair were unchanged. The supply pins of the top now have 3,514 shapes each
(3,480 with run r15's grid). The worst flat slacks of the port budgets, from
the flow's final netlists and parasitics:

- setup at SS: ``l1_rsp_*`` inputs +8.1 ps (was +11.0), ``scan_in`` +18.4
  (was +25.3), ``l1_req_*`` outputs +23.5 (was +14.2);
- hold: AXI4-Lite inputs +12.6 ps (was +13.8), the rest +17.7 or more.

The partition boundaries keep at least +83.0 ps of setup and +42.6 ps of
hold in ``func``.

Alarm paths
-----------

``make alarm-paths`` on the same final layouts: the alarm into the catch
flop +558.5 ps of setup at SS (was +514.4); the ``hold`` paths to the lanes
+299.4 ps or more setup at SS, +143.2 ps or more hold at SS and +63.2 ps or
more at FF.
