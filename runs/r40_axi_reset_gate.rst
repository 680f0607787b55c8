Run r40: clk through the divider's reset gate during a reset of both domains
============================================================================

The four-state check failed on the AXI4-Lite outputs, as listed under
``four_state`` in ``signoff/pending``::

  after reset: unknown control outputs desc_ready 0 l1_req_valid 0 l1_rsp_ready 0 out0_valid 0 out1_valid 0 awready x wready x bvalid x arready x rvalid x irq x clk_axi_phase 0
  ERROR: /work/main/tb/brent_vde_x_tb.sv:155: control outputs unknown in 4 cycles after reset
  X CHECK FAIL

The divider's toggle flop is held low about six ``clk`` edges into a reset of
both domains. The registers that time the hold power up in any state, so the
hold can begin before the ``clk_axi`` registers have taken their reset on any
edge. They then keep their power-up values until the divider runs again after
the release, and ``axi_awready`` or ``axi_rvalid`` can be high while the logic
behind them is in reset.

Three other fixes were weighed. A short hold followed by a running divider
keeps the AXI registers clocked in silicon, but in a four-state run every
input is constant during the power-on reset, so the length of the hold is
counted by registers that start unknown and the toggle flop is never known.
A trial of this (the hold ended once the five-cycle age register was full)
left ``clk_axi`` unknown for good::

  ERROR: /work/main/tb/brent_vde_x_tb.sv:155: control outputs unknown in 300 cycles after reset

Holding the toggle flop high instead of low passes the check only because the
simulator takes a change from X to 1 as a rising edge, while silicon may see
none, so it was not tried. An enable on the outputs, cleared synchronously on
``clk``, falls at any ``clk`` edge, so its path to the ports would need a
multicycle exception that the reset itself breaks, and the asynchronous
version failed timing in run r08.

The divider now keeps ``clk_axi`` running through the hold. A clock gate on
``clk`` (``u_clock_divider/u_reset_gate``) and an OR gate ahead of the
divider's buffer pass ``clk`` to ``clk_axi`` while the toggle flop is held, so
the ``clk_axi`` registers take their synchronous reset at the ``clk`` rate. The
gate opens one cycle after the toggle flop is loaded low and gives its last
pulse one cycle before the toggle flop rises again, and ``clk_axi_phase`` is
high in every gated cycle. The hold still needs both resets, so a reset of one
domain alone leaves ``clk_axi`` and its phase running as before (review row 6).
The constraints of both modes stop ``clk`` at the gate's output. Without that,
the timer traced ``clk_axi``'s early source latency through the gate and its
late one through the toggle flop. A timing run of the placed netlist with
propagated clocks showed the latency traced through the toggle flop alone.

The top was synthesized and placed from a copy of the repository with the
partition views of the shared build, once at commit ``f8cb0b2`` and once with
the change (``make place LEVEL=brent_vde`` with ``LANE_VIEWS`` and
``SETUP_VIEWS`` set to those views). The results are compared below.

==============================  =========================  =========================
Figure                          Before (``f8cb0b2``)       After (``6f1e8c1``)
==============================  =========================  =========================
Four-state check                fails, 4 cycles unknown    passes, outputs known
                                after the release          from the 9th edge of reset
Testbench, ten runs             not rerun                  all pass
Setup WNS / TNS, func, SS (ps)  +35.8 / 0                  +15.7 / 0
Worst ``clk_axi`` path (ps)     +173.9                     +184.2
Hold WNS (ps)                   +27.7                      +25.9
Setup WNS, shift (ps)           +3,666.0                   +3,640.1
Cells / plain flops             14,979 / 16                14,711 / 17
Early sign-off, exceptions      18, pass                   20, pass
Crossings, placed netlist       52, none listed            the same 52
Equivalence with the RTL        not rerun                  equivalent
Gate-level runs, seed 1         20 of 20 pass              20 of 20 pass
==============================  =========================  =========================

The crossing search (``--only crossings``, on a copy of the configuration
that names the placed DEF) takes ``clk_axi`` with its master ``clk`` in both
netlists, so the gate adds no crossing. It fails in both because the top's
configuration lists no crossing yet.

The gate-level runs (``--only gatesim``, with the same copy of the
configuration) cover the synthesized and the placed netlist. From seeds 2 and
3 and from all ones every run stops at 1 ns, before and after the change, on
an assertion of the setup partition's model::

  %Error: setup_feed_issue.sv:160: Assertion failed in brent_vde_tb.dut.u_u_setup.u_feed_issue.g_lane[0].feed_credit_bound: 'assert' failed.

The partition's ``rst_n`` comes from a top register that starts high in those
runs, so the assertion judges the credits before the reset has reached them.

The worst path after the change (``out0_ready`` into ``u_merge0``) and before
it (``u_scheduler``) are both on ``clk`` away from the divider, and their
difference comes from the two syntheses. The testbench figure comes from
``signoff run signoff/brent_vde.toml --only lock,design,bench``, and the
equivalence from ``make equiv LEVEL=brent_vde``.

Not run: the clock tree, routing and sign-off timing with the built tree, so
the insertion delay of ``clk_axi`` through the OR gate and the tree builder's
handling of the gate are unchecked. The mutants were not run either.
