================================================================
 Run r31: the mended fetch RTL, laid out, and the ECO on its top
================================================================

1. What ran
===========

The setup partition's fetch took two mends (commit ``7355ff9``): requests
are issued at most every other cycle, and a slot awaits its line from the
edge after the L1 takes its request. Its RTL changed, so ``vde_setup`` was
laid out again from synthesis (``make LEVEL=vde_setup final views``), and
the top was laid out again on the partition's new views, with its spares,
and the release 1.1 ECO was applied to it (``make LEVEL=brent_vde final``,
``make LEVEL=brent_vde eco``). The lane's inputs did not change, and its
repaired database and views came out byte-identical to the run before.
Every build ran at eight threads on 2026-12-25 from ``build/``.

2. The setup partition
======================

With the flow of release 1.0 the partition missed setup on its port paths,
all of them outside the mended logic. The placement had moved, and the pin
reset reached the four ``feed_valid`` registers, ``stale_drop`` and
``l1_rsp_ready`` through an RVT buffer with seven loads, which the endpoint
flavor trim passes over. ``desc_ready`` sits 190 um from the reset pin on a
branch of the tree 15 ps early at SS against the mean arrival, and the
scheduler and feed ports ran through RVT hold buffers and RVT launch
registers. The route repair's first round was undone, because timed in full
it ended worse than it began.

Two steps were added to the route repair, switched on for this partition
alone (commit ``c37e74b``): a flavor trim of every gate and launching
register on a path short of setup, judged at the gate's outputs at SS and
FF, with sizes too before the last route, and a buffer ahead of the clock
pin of an input-port register still short of setup, never below the hold
margin. Each try was a repair stage rerun on the same routed database
(about 40 s), judged by sign-off's slack check alone (``signoff run
signoff/vde_setup.toml --only slack``)::

    =========================================  ==============  ==============  ==============
    Repair                                     Flow SS setup   Sign-off setup  Sign-off hold
    =========================================  ==============  ==============  ==============
    release 1.0 flow                           -18.5 ps        -15.6 ps        +3.7 ps
    + flavor trim along paths                  -8.2 ps         -7.1 ps         n/a
    + clock lag, setup and hold balanced       -0.8 ps         met             -2.7 ps (FF)
    + clock lag never below the hold margin,   -1.7 ps         +0.36 ps        +1.6 ps (FF)
      sizes ahead of the last route
    =========================================  ==============  ==============  ==============

The third row lent 15 registers up to an RVT buffer of clock lag and took
their hold at FF to -2.7 ps at sign-off, so the lag now keeps the 5 ps hold
margin. The fourth row (commit ``c37e74b``) then had a whole sign-off run
(``signoff run signoff/vde_setup.toml --record -j 6``): every timing,
layout and function check passed, but clocks failed. The lag on
``desc_ready`` (an RVT buffer) put that port register 44.6 ps after the
mean arrival at SS, against the bound of 5% of the period (35.7 ps)::

    fail port_skew/func/SS/clk: 0.044649 ns (at most 0.0357),
         u_desc_queue.desc_ready$_SDFF_PP0_/CLK at 0.2656, mean 0.2209

Two changes followed (commit ``017de1a``). ``desc_ready`` is held beside
its own pin on the west edge, 50 um nearer the reset pin than where the
placer had drawn it, since its output path has time to spare. The lag
measures a register's latency and the mean as the port budgets take them
(midway between early and late, at each corner) and keeps the register
within four fifths of the bound. Three registers took a lag (``desc_ready``
and ``l1_req_valid`` an LVT buffer, ``stale_drop`` an SLVT one)::

    =========================================  ==============  ==============  ==============
    Layout                                     Flow SS setup   Sign-off setup  Sign-off hold
    =========================================  ==============  ==============  ==============
    desc_ready at its pin, lag within bound    +1.7 ps         +1.78 ps        +4.62 ps (FF)
    =========================================  ==============  ==============  ==============

``signoff run signoff/vde_setup.toml --only slack,clocks`` passed both
(36 of 36 and 10 of 10 items). The top on this partition's views met setup
at +1.1 ps and hold at +8.6 ps (FF) in the flow.

3. The ECO on the new top
=========================

The ECO map, run unchanged on the new base, took the AXI reset for the
RELEASE sampler and the IRQ_ENABLE load from a buffered net of an AO21 that
ORs a HOLD_OFF write into the reset. In the map's random patterns the upper
address bits are mostly low, so the write never showed, and the two nets
agreed on every pattern. ``make eco-equiv`` failed: the designs differed at
``axi_rdata[2]``, and a paired comparison named ``hold_sample_q``'s data as
the differing point. The bench runs on the ECO netlist (release and
registers) had passed. The map now takes a source only where a second draw
with dense address bits agrees too, and a function of one register or port
only from that register's or port's own buffer tree (commit ``f0ea363``).
On the top of the first repaired setup layout it then gave::

    eco:       41 nets changed, 21 wires removed, 3 flops renamed
    map:       20 gates and 3 flops from groups 06, 10 and 12
    eco-equiv: EQUIVALENT (routed and final netlists)
    eco-wires: 22877 nets in the base; 41 of the ECO's 41 nets differ, as allowed; 0 other nets differ
    eco-paths: worst setup into the new registers +100.6 ps (SS), worst hold +25.2 ps (FF)
    eco-case:  all 6 broken cases fail as expected

On the top of the final setup layout no net carried the IRQ_STATUS or
IRQ_ENABLE word decode, only their complements, and the map stopped. It now
forms the read bit from the complemented decodes with an OAI22 and an
inverter, and drops the status inverter (commit ``7dbe279``)::

    eco:       45 nets changed, 25 wires removed, 3 flops renamed
    map:       20 gates and 3 flops from groups 05, 07 and 11
    eco-equiv: EQUIVALENT
    eco-wires: 22693 nets in the base; 45 of the ECO's 45 nets differ, as allowed; 0 other nets differ
    eco-paths: setup into irq_q -34.1 ps from u_reset.axi_q, into irq_enable_q[2] -19.8 ps
               from axi_awaddr[7] (SS); worst hold +21.8 ps (FF)

The greedy first pass had split chained gates between groups 05 and 07,
45 um apart (the pair in front of ``irq_q``, and the IRQ_ENABLE load). The
map now moves each gate to the free spare of its kind that most shortens
its nets, until no move gains (commit ``5722bb1``)::

    map:       20 gates and 3 flops from groups 05, 07 and 11; 45 nets
    eco-equiv: EQUIVALENT
    eco-wires: only the 45 ECO nets differ
    eco-paths: worst setup into the new registers +43.4 ps (irq_enable_q[2], SS),
               worst hold +21.7 ps (irq_q, FF)
    eco-case:  all 6 broken cases fail as expected

4. What was not run here
========================

No whole sign-off ran on these layouts in this record; run r32 is the
``make signoff`` of them. The ECO bench runs on the ECO netlist were made
by hand with the liberty models of the edge bench.
