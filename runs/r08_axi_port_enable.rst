Run r08: an enable for the AXI4-Lite outputs, a trial that was not kept
========================================================================

The four-state check finds ``axi_awready``, ``axi_wready``, ``axi_bvalid``,
``axi_arready``, ``axi_rvalid`` and ``axi_irq`` unknown through the power-on
reset. The divider stops about six ``clk`` edges into a reset of both domains,
counted by registers that power up in any state, so the ``clk_axi`` registers
may stop before they take their reset on a ``clk_axi`` edge.

The trial gated the six outputs with the output of a reset synchronizer on
``clk_axi``, cleared asynchronously while both synchronized resets were
asserted. The four-state check passed, the ten testbench runs gave identical
logs, and the first access after ``axi_rst_n`` was accepted at the same edge.
``make ci`` on commit ``bc90a35`` then placed the top as below.

==============================  ===================  ===================
Figure (SS, placement)          Without the enable   With the enable
==============================  ===================  ===================
Setup WNS / TNS (ps)            -9.9 / -19.9         -288.0 / -1,714.1
Worst path                      ``out*_ready``       reset registers to ``axi_rvalid``
Four-state check                fails                passes
==============================  ===================  ===================

The timer follows the enable flops' asynchronous clear through their
reset-to-output arc onto every AXI output, from the ``clk`` reset registers
(-288 ps against the 786 ps output budget on ``clk_axi``) and from
``axi_rst_n`` (-244 ps against its 714 ps bound). The assertion of a reset has
no timing meaning here, but a constraint that removes it was not written and
proved in time, so the enable was taken out again (commit ``5d51404``) and the
power-on fault is listed in ``signoff/pending`` as ``four_state``.
