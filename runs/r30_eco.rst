========================================================
 Run r30: the release 1.1 interrupt as a metal-only ECO
========================================================

1. What ran
===========

The ECO of commit ``90d4bbd`` (``make LEVEL=brent_vde eco``) on the base top
of runs r28 and r29: the map onto the spares, the edit of the routed
database, the route of the changed nets in a scratch session that holds
every other net, the splice, and the flow's final stages, in
``build/brent_vde_eco``. The route stage takes about 25 s and the final
stages about 80 s. The checks below ran on that layout.

A first ECO layout (commit ``350df1a``) put the two gates in front of
``rdata_q[2]``'s D beside the new flops, 39 um from that register. The ECO
top's flat timing found the AXI read path from ``axi_araddr[10]`` into
``rdata_q[2]`` 12.4 ps short at func SS (inverter 35.9 ps and OAI22 61.4 ps
with a 124 ps slew on the long wire), while sign-off's own timing of the top
with the partitions' views passed. Gates on an existing register's D path now
go beside that register (group 07 for ``rdata_q[2]``), which left that path
+44.8 ps. Two partial sign-off runs on the first layout were stopped (see
section 4).

2. The map
==========

The map (``build/brent_vde_eco/eco_map.txt``, written by
``scripts/eco_map.py``) took 3 ``clk_axi`` spare flops and 20 gates from
groups 06, 07 and 10 beside the register file::

    u_axi_regs.irq_status_q[2]$_DFF_P_       <- spare_10_flop_2 at (207.85, 23.76)
    u_axi_regs.irq_enable_q[2]$_DFFE_PP_     <- spare_06_flop_3 at (210.17, 21.33)
    u_axi_regs.hold_sample_q$_DFF_P_         <- spare_10_flop_3 at (207.63, 20.79)
    g_rdata_n    inv    <- spare_07_inv1_1 at (207.63, 74.52)
    g_rdata_d    oai22  <- spare_07_oai22_0 at (208.87, 75.87)
    Spares used: 20 gates and 3 flops from groups 06, 07, 10

The gates are 8 inverters, 5 NOR2, 1 NAND2, 4 AOI22 and 2 OAI22. The
existing nets read are each the nearest leaf that carries the function:
``hold`` from ``net2290`` (3 loads, no lane's), the AXI reset from the
buffer leaves ``net2212`` and ``net7668``, ``alarm_event`` from ``net7320``,
the IRQ_STATUS write from ``_05919_``, ``axi_wdata[2]`` from ``net34``, the
IRQ_ENABLE write from ``_05914_`` and ``_05915_``, the word decodes from
``_05726_`` and ``_05723_``, and ``read_done`` from ``net4021``.

It changed 41 nets: 20 new ones, 13 existing nets that gained or lost a load
(the above, and the D nets of ``irq_q`` and ``rdata_q[2]``), the 3 scan nets
of the used flops and 5 tie nets of the three groups. The router took 679 um
of wire and 506 vias for them, with 0 violations.

3. Checks
=========

=================================  ==============================================================
Check                              Result
=================================  ==============================================================
``make eco-equiv``                 routed and final netlists equal to the patched RTL, as
                                   synthesized the base's way
``make eco-wires``                 22,437 nets in the base; only the 41 changed nets differ;
                                   SPECIALNETS identical
``make eco-case``                  the map, splice, wire check, layout check (a renamed flop
                                   missing; the used spares without the map) and proof (swapped
                                   word decodes) each fail
``make eco-paths``, func SS setup  into the new registers: +168.6 ps (``axi_awvalid`` to
                                   ``irq_enable_q[2]``), +170.2 ps into RELEASE (from the alarm
                                   synchronizer through ``hold``), +203.5 ps into the sampler
``make eco-paths``, func FF hold   into the new registers: +36.3 ps (``axi_wdata[2]`` to
                                   ``irq_enable_q[2]``) at worst
flat-timing, ECO top               PASS: setup +9.1 ps (func SS, in the lane), hold +0.6 ps (FF);
                                   ``rdata_q[2]`` +44.8 ps
clock-insertion, ECO top           PASS: ``clk`` 419.0 ps and 54.5 ps of skew at SS, ``clk_axi``
                                   406.9 ps and 11.0 ps
alarm-paths, ECO top               PASS
check-layout, ECO top              PASS: 563 spares, 23 used, 3 flops renamed; 566 of 566 spares
                                   kept with their placed master and place
scan-shift, ECO top                PASS, 8 chains
edges, ECO top                     PASS: 85 events, 0 differences between the patched RTL and the
                                   ECO netlist
four-state, patched RTL            PASS
=================================  ==============================================================

The ``eco-paths`` figures are OpenSTA's on the top alone with the flow's
parasitics and the partitions' views, in the constraints' unit (ps); the
flat figures are the project's flat timing on sign-off's parasitics.

4. Sign-off
===========

``signoff run signoff/brent_vde_eco.toml -j 8`` on this layout, from 23:45
UTC, the last hour beside a CI dry run. It was stopped at 01:48 UTC, with
DRC at 276 of its 324 windows, to land the work; the checks that had ended::

    PASS  frozen       6 of 6 items passed, 144 s
            note: clock_tree: frozen.except allows 6 changes
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        42 of 42 items passed, 129 s
    PASS  bench        16 of 16 items passed, 1620 s
    PASS  gatesim      24 of 24 items passed, 1941 s
    PASS  coverage     5 of 5 items passed, 2200 s
    PASS  ir           4 of 4 items passed, 2316 s
    PASS  lvs          7 of 7 items passed, 3254 s
    PASS  mutants      2 of 2 items passed, 3684 s

and lock, rebuilt, size, structure, parasitics, electrical, placement,
corners, crossings, design, grid, clocks, exceptions, constrained, sdc,
macros, routing and power passed too (29 in all; antenna is not applicable).
Setup and hold slack are +8.4 ps and +8.4 ps, the base's worst paths. DRC,
levels, goals, faults and record did not run, so the ECO top has no verdict.
The bench and gate-level simulation include the two new runs (``release``,
``release_reset``) on the patched RTL and on the ECO netlist.

Two earlier runs on the first ECO layout were stopped as well: one after
gate-level simulation, with every check that had ended passing, and one
when flat timing showed the ``rdata_q[2]`` miss of section 1.

The hand-off with the ECO variables (``make handoff
TOP_BUILD=build/brent_vde_eco TOP_RTL=build/eco/source/rtl``, local document
changes allowed) passed on the first ECO layout at commit ``bcce685``, all 12
constraint sessions within 0.00 ps; it has not run on the present layout.
