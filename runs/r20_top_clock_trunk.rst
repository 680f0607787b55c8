Run r20: the top's clock trunk and the balance of its branches
==============================================================

The top was carried from placement through the clock tree with the
partitions' views from their routed layouts, which give the lane 244 ps and
the setup partition 255 ps from the clk pin to their registers at SS. The
trunk is placed by ``flow/brent_vde/clock_trunk.tcl``: from the ``clk`` port
at the foot of channel B up to a hub 3 um south of the sensor keep-out, one
buffer for each pair of lanes, a branch west along channel C to the setup
partition's pin, and the divider's toggle flop off the foot of the trunk.
``flow/brent_vde/clock_balance.tcl`` then adds delay to each branch until all
meet the latest one. Figures are at SS on estimated wires from ``make cts
LEVEL=brent_vde`` (``build/brent_vde/reports/clock_trunk.txt``), and the last
row on extracted wires from ``make clock-report LEVEL=brent_vde``.

The first trunk fed all the top's own registers from one tap at the hub. Its
tree reached the far corners of strip F through seven levels of buffers, and
the top's registers arrived from 346 to 713 ps. Four taps were then placed
near the registers (strips D, E and F and channel C). With one pass of the
tree builder the free registers of each tap came out 90 to 130 ps ahead of
those behind clock gates, because the trees behind the gates did not yet
exist when the taps' trees were balanced. The gated nets now get their trees
in a first pass and the taps in a second, which brought each tap's two groups
within 19 ps.

The balance first moved its goal to the latest branch after every buffer,
and since one buffer (about 15 ps) overshoots the tolerance, every branch
ratcheted up to 565 ps with 92 buffers. The goal is now fixed at the latest
branch before balancing, and a buffer is added only while a branch lies more
than 8 ps short.

The divider's toggle flop is clocked about 300 ps ahead of the ``clk``
registers, so that ``clk_axi`` arrives with them. Its path into the phase flop
then missed hold by 102 ps after the timing repair, which had put its hold
buffers behind the gate that the phase shares with the reset path and ran out
of setup slack there (RSZ-0064). The balance step now splits the toggle
flop's data loads off the cells that form ``clk_axi`` and delays them, 18
stages of ``BUFx2_ASAP7_75t_R``, after which that path holds with 24 ps.

The table gives the arrivals at the registers (partitions: pin plus view).

==================================  ==============  ==============  ==============  ==============
Figure (ps, SS)                     One tap         Four taps,      Four taps,      Routed,
                                                    one pass        two passes,     extracted
                                                                    balanced
==================================  ==============  ==============  ==============  ==============
Partition registers                 666 to 676      407 to 478      441 to 448      440 to 448
Top flops on ``clk``                346 to 713      277 to 483      431 to 460      430 to 460
Top flops on ``clk_axi``            617 to 732      311 to 426      451 to 459      460 to 469
Delay buffers in the branches       80              none            40              40
Hold on the divider's phase path    not timed       -102            +24             not timed
==================================  ==============  ==============  ==============  ==============

The one-tap column is taken after its balance, which pushed every branch up
to the top's latest, and the one-pass column before any balance. The partitions' rows count each partition's
registers at its view's single tree delay. Their own tree builder spread the
lane's registers over 19 ps, so the latest register of either level stands
below 480 ps, well under the 640 ps limit. Only the slow corner and the functional mode were measured
here; the flat insertion delay over both levels and every corner is the
timing checks' figure.
