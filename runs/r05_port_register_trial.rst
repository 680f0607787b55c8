Run r05: port registers of the partitions, a trial that was not kept
=====================================================================

Run r03 left the routed lane 17.1 ps short, on ``vtx_ready`` into about 130
output-queue enables and on ``feed_valid`` into the input register's clock
gate. A trial RTL took ``vtx_ready`` to one sampling flop, loaded the lane's
input register every cycle without a clock gate, and enabled the setup
partition's L1-response gate from registered slot state. The block testbench,
both partition benches and synthesis passed on it, and it was routed with the
flow of commit ``d8cbf16``.

======================================  ===============  ===============
Figure (SS, extracted after routing)    Committed RTL    Trial RTL
======================================  ===============  ===============
vde_lane synthesized cells              75,387           76,136
vde_lane placement WNS (ps)             +3.2             +11.3
vde_lane routed setup WNS / TNS (ps)    -17.1 / -88      -26.2 / -1,047
vde_lane routed hold WNS (ps)           +0.8             +6.3
vde_setup placement WNS (ps)            +29.9            +11.9
vde_setup routed setup WNS (ps)         +13.2            +18.7
vde_setup routed hold WNS (ps)          -9.6             -21.3
======================================  ===============  ===============

The two named paths met (``vtx_ready`` +2.7 ps, ``feed_valid`` +42.9 ps), but
the ungated input register receives its clock about 20 ps earlier than the
gated one did, and hold repair after routing then put three or four buffers
(about 75 ps) on each ``feed_data`` and ``scan_in`` path where about 10 ps was
needed. A variant in which ``vtx_ready`` enabled one clock gate missed by
39.8 ps on that gate's enable, whose clock arrives 56 ps before the flops'.

The trial is worse on both partitions after routing and was not kept. The
fix belongs with hold repair's margin and the placement of the port registers,
which the first full pass takes up.
