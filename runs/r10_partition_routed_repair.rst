Run r10: timing repair on the routed partitions
===============================================

Run r03 reported the routed lane 17.1 ps short at SS and the setup partition
9.6 ps short of hold. Sign-off's ``slack``, ``electrical`` and ``clocks``
groups on the first final DEFs (commit ``0d9df6a``) showed more:

.. code-block:: text

   fail setup/func/SS: -0.038395 ns, feed_valid to u_input_fifo.u_gate_input.u_icg/ENA; 137 of 48011 endpoints miss
   fail hold/func/FF: -0.001075 ns, feed_kind to u_input_fifo.input_kind$_DFF_P_/D
   fail slew/func/SS: 440 pins over; worst u_gram_schmidt.u_unit_tangent.g_shared.u_gate_late.u_icg/SE 0.3969 ns

The route report had timed bare pins, because ``extract_parasitics`` hands
its wires to the timer only with ``-for_timing`` or through a SPEF file. It
also read the SDC before extracting, so ``at_mean_arrival`` chose its
reference register on wireless arrivals, up to 15 ps from the routed mean.
With the SDC read after extraction, as sign-off reads it, one session with SS
and FF loaded gave the same slacks as one session a corner (within 0.8 ps).

Three causes were found and fixed in the flow.

1. The clock gates were RVT behind an SLVT tree. The gates slow more from FF
   to SS than the buffers do, so the gated branches, which hold most
   registers and set the mean arrival, moved against the free branches by
   corner, and the port paths lost their window. The gates are now swapped
   to their SLVT twins before the tree is built, which also cut the enable
   setup of ``u_gate_input`` from 61 to 39 ps.
2. Both modes hold ``scan_en`` by case analysis, so no repair saw the slew on
   its net. The repair stage lifts the case while it repairs the limits.
3. No repair ran after routing. A new stage runs the router's repair rounds
   with SS and FF loaded. The rounds left some port paths short of hold at
   FF while SS setup had room, so each such register then takes a buffer
   ahead of its data pin, an SLVT or LVT size of its scan flop, or both,
   whichever first reaches the hold margin and keeps setup.

The table gives the flow's own timing of the repaired databases (commit
``3a0ba35``), one mode and corner a session on extracted wires, and
sign-off's ``slack``, ``electrical`` and ``clocks`` groups before (final DEFs
of commit ``0d9df6a``) and after (final DEFs of commit ``3a0ba35``).

==========================================  ================  ================
Figure                                      vde_lane          vde_setup
==========================================  ================  ================
Setup WNS at SS, sign-off, before (ps)      -38.4             -16.3
Hold WNS at FF, sign-off, before (ps)       -1.1              -0.9
Slew misses at SS, sign-off, before         440               255
Setup WNS at SS, routed, SLVT gates (ps)    -18.3             -14.1
Setup WNS / TNS at SS, repaired (ps)        -16.1 / -1,581    +0.6 / 0
Hold WNS at FF, repaired (ps)               +1.9              +5.9
Router violations after repair              0                 0
Setup WNS at SS, sign-off, after (ps)       -16.3             +3.7
Hold WNS at FF, sign-off, after (ps)        +1.9              +5.0
Slew misses, sign-off, after                0                 0
Clock latency / skew, sign-off (ps)         219 / 24.5        215 / 49.0
==========================================  ================  ================

Sign-off's ``slack``, ``electrical`` and ``clocks`` groups pass on
``vde_setup``, and the lane fails only setup at SS, on 148 endpoints
(-1.54 ns in all)::

    fail setup/func/SS: -0.016324 ns (at least 0), vtx_ready to u_output_queue.vtx_data[87]$_DFFE_PP_/D

``vtx_ready`` selects the next record into all 128 bits of the output
register, and the same bits drive ``vtx_data``, so one register has a
quarter of the period on each side. A trial that delayed the output
register's gated branch by about 15 ps brought setup to -10.1 ps but moved
the miss to hold at FF (-8.2 ps) on the short polarity of the same select,
and was not kept. A setup-only pass at SS with area priced five times lower
reached -9.3 ps by moving the clocks of about 200 registers, while hold at
SS fell from +16.3 to +6.5 ps. FF hold was not timed on that pass, and it
was not kept either. The row ``flow.vde_lane.setup`` stays in
``signoff/pending``.

The equivalence checker proved both repaired netlists equal to the RTL. The
full sign-off, flat timing across the levels and the top's route with these
views were not run here.

The repair aims at 5 ps of hold on every path. The lane's ``feed_data``
inputs keep +1.9 ps at FF, because SS setup leaves these port paths about
10 ps between the two checks.
