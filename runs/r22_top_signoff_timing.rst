Run r22: the top through repair and GDS, timed by sign-off
==========================================================

The top was carried through the repair stage (the router's repair rounds on
extracted wires, SS and FF loaded) and the final stage, whose GDS merges the
partitions' own final GDS, and each final layout was timed by

    signoff run signoff/brent_vde.toml --only slack,electrical,clocks --out build/signoff/flow-top.timing

with ``constrained`` added in the first run. The last run took copies of the
partitions' views and GDS of 07:17 and 07:24, given with ``-D``.

The first final layout (06:59) failed hold on 29 paths from ``clk`` into
``clk_axi`` by up to 30.9 ps at SS::

    fail hold/func/SS: -0.030884 ns (at least 0), u_counters.tri_q[22]$_DFF_P_/QN to u_axi_regs.rdata_q[22]$_DFF_P_/D

In sign-off the trunk reached the hub in 74 ps, against 125 ps in the
router's own timing. Every trunk net had the name of its buffer, and the
SPEF writer then listed that name twice in its name map, so the nets came
back with no wire. The ``clk`` registers arrived early while ``clk_axi``,
whose delay lies mostly in the divider's cells, did not. The trunk's nets
are now named apart from their buffers. The flat timing found one more net
without parasitics: the tie that a top scan output leaves behind kept the
port's name, which the netlist writer changes and the SPEF writer does not.
It is renamed when the chain takes the port.

Once hold passed, ``l1_rsp_valid`` into the setup partition missed setup by
2.0 ps at SS. Port budgets count from the late arrival of a reference
register and the capturing register is read early, so the 5% derates take
about 40 ps from each port window. The setup partition's inputs come
straight from the ports while its outputs kept 83 ps, so its branch now aims
12 ps later than the others. The east tap, which holds the merges, aims
10 ps later for the same reason, but it carries half of the top's registers
and moves their mean arrival with it, so the ports into the merges gained
little.

The table gives sign-off's figures on the three layouts.

==============================  ================  ================  ================
Figure (SS unless stated)       06:59             07:10             07:32
==============================  ================  ================  ================
Setup WNS (ns)                  -0.0017           -0.0020           -0.0151
Setup endpoints missing         1                 1                 6
Hold WNS (ns)                   -0.0309           met               +0.0108 (FF)
``min_period`` of ``u_setup``   -0.0277           -0.0277           met
Slew (electrical)               5 pins over       5 pins over       met
Clocks (22 items)               pass              not read          pass
Router markers after repair     0                 0                 0
==============================  ================  ================  ================

The ``min_period`` miss came from the setup partition's view (741.7 ps) and
went with its newer view. The slew miss was the ``test_mode`` net, which
both modes hold constant so that no repair saw its 22 fF. It did not recur in
the last layout, but nothing holds it yet, since the repair stage lifts the
case on ``scan_en`` alone. The remaining miss is ``out0_ready`` into
the merge's counters through eight levels of logic, which the first top
placement (run r06) already found; it varied from +8 to -15 ps between
layouts of the same netlist. Sign-off's ``constrained`` check passed on the
first layout, while the flow's own check counts 22 AXI inputs that no logic
reads (``axi_wdata[31:16]``, ``axi_awaddr[1:0]``, ``axi_araddr[1:0]``,
``axi_wstrb[3:2]``) as unconstrained endpoints. Static IR drop, routing and
the physical checks of sign-off were not run here.
