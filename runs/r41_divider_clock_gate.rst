Run r41: clk_axi as a clock gate on clk
=======================================

In zero-delay simulation the divided clock came from a toggle flop on ``clk``,
so it rose a delta cycle after ``clk``. At an edge where both clocks rise, a
``clk_axi`` register then took the new value of a ``clk`` register, where the
layout gives it the old one. The edge check of the first AXI4-Lite access
after each reset (``make edges``, on the RTL and on the r11 netlists) showed
it at 9 of its checks, in the RTL and the netlists alike::

  spec: first write after the axi_rst_n release at edge 150 taken at C6, not C7 or C8
  spec: STATUS read taken at the fourth edge after the rst_n release returned CORE_RESET 0
  EDGES FAIL

The divider is now a clock gate (ICG) on ``clk`` whose enable register
alternates every cycle and is held at 1 in a reset of both domains, followed by
the old clock buffer. ``clk_axi_phase`` is the enable register. The generated
clock is declared on the buffer with the edges 1, 2 and 5 of ``clk``, and the
``set_sense`` on the old reset gate is gone. The change was read against the
requirements and the specification before the RTL changed. The findings that
went into the same change: the top's clock trunk takes the gate onto the
divider branch by name and drops the hold buffers of the toggle flop's data,
the scan chain walk stops at the divider's buffer (it traced through the gate
to ``clk`` and sampled chain 1 at the wrong rate), and the bench accepts the
first access after a reset at C7 or C8 only.

The top was rebuilt to the repair stage with the r11 partition views, once
with the divider alone and once with the sensor routing of run r23 as well.

==================================  ======================  ======================  ======================
Figure                              r11 (toggle flop)       Gate                    Gate, sensor routing
==================================  ======================  ======================  ======================
Repair, setup WNS, func SS (ps)     +10.8 (sign-off +3.0)   +3.5                    +5.7
Repair, hold WNS, func FF (ps)      +10.5                   +12.6                   +12.6
Divider branch before balancing     390.9 ps, 2 delays      239.9 ps, 13 delays     239.9 ps, 13 delays
``clk_axi`` flop mean after         424.1 ps                432.9 ps                432.9 ps
Router DRC after repair             0                       0                       0
Scan shift of the top               passes                  passes, 8 chains        not rerun
Routed netlist against the RTL      equivalent              equivalent              not rerun
Four-state check                    passes                  passes                  passes
``test=reset_axi``, narrowed check  fails, first access C6   passes, C7 or C8        not rerun
==================================  ======================  ======================  ======================

With the old divider the narrowed bench check fails where the first access
lands at C6 (``taken at C6, not C7 or C8``), and with the gate all ten bench
runs pass. The clock-gate setup check on the enable and the edge check on the
rebuilt netlists are given with the closing layouts (run r12).
