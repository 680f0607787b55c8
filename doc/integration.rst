=============================
Brent-VDE Integration Notes
=============================

1. Design
=========

Brent-VDE is the vector displacement expander of a shader cluster, and the
GPU carries 48 of them, one per cluster. It is handed over as one hard block,
``brent_vde``, implemented in ASAP7 at 1.40 GHz. The top holds one
setup-and-fetch partition (``u_setup``, module ``vde_setup``), four copies of
the lane partition (``u_lane0`` to ``u_lane3``, module ``vde_lane``) and the
thermal and droop sensor (``u_sensor``, module ``thermal_droop_sensor``). The
partitions are hardened on their own and placed in the top as macros, and the
sensor is a black box of the power-management team.

Every level has been taken to GDS and through the full sign-off. The status
of each level and the open items are given in section 10.

2. Hand-over
============

2.1 Deliverables
----------------

``make handoff`` gathers the deliverables of all three levels in
``build/handoff``, in one folder for each level and one for the sensor. It
first brings every level's stages up to date, so on a clean checkout it builds
every level to GDS. The manifest ``build/handoff/MANIFEST.rst`` lists each file
with its size, its SHA-256 checksum and the database or committed file that it
was taken from. It also names the commit of the checkout and marks the files
that hold estimates.

The files of each level are listed below, with ``<level>`` one of
``vde_lane``, ``vde_setup`` and ``brent_vde``.

===================== =================================================== ===========================
Deliverable           File in ``build/handoff/<level>/``                  Made by
===================== =================================================== ===========================
GDS                   ``<level>.gds``                                     ``final``
netlist               ``<level>.v``                                       ``final``
netlist with supplies ``<level>_power.v``                                 ``handoff``, from the final
                                                                          database
LEF abstract          ``<level>.lef``                                     ``views``, the top's by
                                                                          ``handoff``
Liberty               ``<level>_ss.lib``, ``_tt.lib`` and ``_ff.lib``     ``views``, the top's by
                                                                          ``handoff``
SPEF                  ``<level>_ss.spef``, ``_tt.spef`` and ``_ff.spef``  ``final``
SDC, ``func``         ``<level>_func_ss.sdc``, ``_tt.sdc`` and            ``handoff``, from the final
                      ``_ff.sdc``                                         netlist and SPEF
SDC, ``shift``        ``<level>_shift_ss.sdc``, ``_tt.sdc`` and           ``handoff``, from the final
                      ``_ff.sdc``                                         netlist and SPEF
bump positions        ``power_sources.toml``, top only                    the top's ``floorplan``
===================== =================================================== ===========================

The GDS of the top holds the partitions' layouts, merged from their own GDS,
and the hand-off checks that each partition's cell in it equals that GDS. The
SRAM cells are empty in every GDS, because the platform's SRAMs have no
layout, and so is the sensor's cell in the top's GDS, since its layout comes
from its owners. The SPEF is extracted once from the routed database with the
platform's rules, which serve every corner, so the three files of a level are
equal. The netlist ``<level>.v`` is written without tap, filler and decap
cells, and ``<level>_power.v`` holds every cell with its supply connections,
for LVS.

The abstract and the timing views of every level are written from its final
database and extracted wires, one corner a session, from the ``func``
constraints without the driving cell, so each view carries its own corner's
clock-to-output. The abstract is written once, at TT. The partitions' views
are the ones that the top was built with (``make LEVEL=<level> views``, in
``build/<level>/views``). The top's views are written by the hand-off with the
partitions' and the sensor's Liberty views read in, so they hold the timing at
the top's ports. Paths that touch an SRAM are estimates, because the SRAM
timing views are typical only.

The folder ``build/handoff/thermal_droop_sensor`` holds the sensor's views of
section 2.2, its pin order and the testbench's stimulus package, which its
model must be compiled with.

Each SDC file holds one level's constraints in one mode for one corner. It is
written from the project's constraints on the level's final netlist and SPEF,
in the sign-off's timer, and holds plain SDC: the clocks with the generated
``clk_axi``, case analysis, derates, drivers and loads, the exceptions with
their reasons as comments, and every port delay with its reference register.
The files source nothing and read in any SDC timer. Each header names the
final database with its checksum, the commit and the corner.

A port budget counts from the clock edge at the block's registers, not at its
clock port. The project's constraints take that edge as the mean arrival of
the clock at the level's registers at the corner being timed (macros, clock
gates and the divider are not counted), and time each port delay against the
register whose arrival is nearest that mean, named by ``-reference_pin``. The
register can differ between corners, which is why each corner has its own
file, and the header gives the mean. An input's ``-max`` budget is the time
from that edge to the latest arrival at the port, and an output's is the time
that the data has outside the block before the next edge.

The integrator therefore sets no clock latency, source latency or port offset
for the block. The chip's clock tree drives the block's ``clk`` and
``clk_ref`` pins, and its propagated arrival at the pins is kept. The budgets
hold when the neighbours' registers on each port path are clocked at the same
time as the block's registers, that is, when the chip's tree reaches the
block's clock pin earlier than those registers by the block's mean insertion
delay below. A neighbour's register that is clocked later than that takes the
difference out of the budget of an output and adds it to that of an input.

The mean clock arrival at the top's registers from its clock pins is listed
below for each mode and corner, from the headers of the hand-off SDC files
(run r26).

============ ================ ========== ========== ==========
Mode         Clock            SS (ps)    TT (ps)    FF (ps)
============ ================ ========== ========== ==========
``func``     ``clk``          386.8      300.8      255.5
``func``     ``clk_axi``      396.8      295.2      241.5
``func``     ``clk_ref``      170.9      135.4      117.4
``shift``    ``clk``          378.4      293.8      249.3
``shift``    ``clk_axi``      397.7      296.8      243.5
``shift``    ``clk_ref``      174.3      140.0      122.7
============ ================ ========== ========== ==========

``make handoff`` fails unless every file is present and not empty, every LEF
and Liberty file reads back in OpenROAD, and every GDS defines each cell that
it references, the SRAMs and the sensor aside. Each hand-off SDC is also read
in an OpenSTA session that can source no file, on the level's hand-off
netlist, SPEF and Liberty, and the worst setup and hold slack of every port
group (a port or a bus, inputs and outputs apart) at SS and FF in both modes
must equal what the project's own constraints give on the same files within
0.5 ps. The manifest lists these slacks. The check also fails on a working
tree that differs from its commit, and it writes the manifest only when every
check passes.

On the release 1.0 layouts, from a clean clone of commit ``9c4a441`` (release
1.0.1, run r27), ``make handoff`` passed every check and wrote the manifest.
All 12 constraint sessions agreed with the project's constraints to 0.00 ps.
Note that on the handed-off SPEF the lane's port budget at ``feed_data``
misses hold by 1.91 ps in the ``shift`` mode at FF, a hold check on the data
pin of a scan flop whose scan input that mode selects. Sign-off's own
extraction reads +0.6 ps on the same path.

2.2 Sensor views
----------------

The sensor's views below were written from the power-management team's data
sheet. The sensor's layout is not part of the hand-over and comes from its
owners.

=================== =========================================================== ==============================================
View                Path                                                        Contents
=================== =========================================================== ==============================================
abstract            ``macros/sensor/thermal_droop_sensor.lef``                  14 x 12 um outline, pins, M1 to M4 obstructed
Liberty             ``macros/sensor/thermal_droop_sensor_ss.lib``, ``_tt.lib``   register timing of the data sheet, 1 mW
                    and ``_ff.lib``
model               ``macros/sensor/thermal_droop_sensor.sv``                   behavioural model, whose registers start at
                                                                                zero, but the block may write one during the
                                                                                power-on reset
pin order           ``macros/sensor/pin_order.rst``                             every pin with edge, layer, position and track
=================== =========================================================== ==============================================

The Liberty views were not characterized per corner, so every constraint
derates the sensor's cells by 10% early and late, as for a typical-only view.
The model takes its alarm from the testbench's stimulus package
(``tb/sensor_stimulus_pkg.sv``), which must be compiled with it.

2.3 Tables from the layouts
---------------------------

The pin order (section 3), the budgets with their slack and the IR-drop shares
(section 7) and the sensor's pins and bump pair (section 9.1) are written by
``make integration-tables`` from the final layouts and sign-off reports of
``make signoff`` on release 1.0 (run r24) and the sign-off configurations. Each table's first sentence
names the files that it was read from. The target times every port and every
partition boundary on the final netlists and parasitics of all levels, one
session per mode and corner, writes the tables to
``build/checks/integration/tables.rst`` and fails unless this document carries
the same tables. It also fails on a port that is missing or on an edge other
than the requirements give, and on any input that it cannot read. When the
layouts change, ``make integration-tables INTEGRATION_UPDATE=yes`` writes the
new tables into this document. ``make integration-tables-case`` runs the pin
check on broken copies of a small top, each of which must fail.

3. Outline and pins
===================

The top is near square, with channels and strips of at most 12 um between the
partitions. Its size follows from the partitions' abstracts, so the outline of
record is the one in the top's LEF abstract. The plan gives 331 x 402 um, and
the final layout's die is 356.292 x 443.070 um (Brent-VDE Specification,
sections 11.1 and 11.2). Partitions route up to M6 and the top
up to M7, and M8 and M9 carry the power grid.

The ports are placed on the west, east and south edges, and the north edge
has none. The west ports reach ``vde_setup`` through port buffers in a 5 um
strip on the west edge. The port list and the behaviour at each port are given
in the Brent-VDE Interface (sections 1 to 3).

.. integration-table: pins

The top's ports are placed as below, as read from
``build/brent_vde_eco/final/brent_vde.def`` and checked against the port list
of ``build/eco/source/rtl/brent_vde.sv``. Positions are pin centres in um from
the die's lower-left corner, counted from south to north on the west and east
edges and from west to east on the south and north edges, and the order of the
pins runs the same way. A run of bits is written [first:last], and pins of one
interface more than 5 um apart are given as separate groups.

=================== ==== ================= ===== ========= ======= ============================================
Interface           Pins Edge              Layer From (um) To (um) Order along the edge
=================== ==== ================= ===== ========= ======= ============================================
descriptors         259  west              M4    295.500   320.268 desc_valid, desc_last, desc_ready,
                                                                   desc_data[0:255]
L1 request          44   west              M4    16.908    24.012  l1_req_valid, l1_req_ready,
                                                                   l1_req_addr[0:33], l1_req_tag[0:7]
L1 return           522  west              M4    24.108    101.868 l1_rsp_valid, l1_rsp_ready, l1_rsp_tag[0:7],
                                                                   l1_rsp_data[0:511]
output stream 0     518  east (north half) M4    224.700   423.228 out0_data[0:255], out0_valid, out0_ready,
                                                                   out0_keep[0:3], out0_data[256:511]
output stream 1     518  east (south half) M4    14.028    212.556 out1_data[0:255], out1_valid, out1_ready,
                                                                   out1_keep[0:3], out1_data[256:511]
AXI4-Lite           107  south             M5    0.780     351.180 0.780 to 2.316: axi_araddr[0:1],
                                                                   axi_awaddr[0:1], axi_wdata[16:28]; 201.900
                                                                   to 210.156: 85 pins mixed, axi_awaddr[6]
                                                                   first and axi_rdata[26] last; 350.796 to
                                                                   351.180: axi_wdata[29:31], axi_wstrb[2:3]
divided clock phase 1    south             M5    201.228   201.228 clk_axi_phase
clocks and resets   3    south             M5    200.076   206.796 200.076 to 200.172: axi_rst_n, rst_n;
                                                                   206.796: clk
sensor reference    2    south             M5    200.460   201.516 ref_rst_n, clk_ref
scan and test       18   south             M5    60.972    351.564 60.972 to 61.068: scan_out[3], scan_in[3];
                                                                   180.012 to 180.300: scan_out[4],
                                                                   scan_out[6], scan_in[4], scan_in[6]; 200.364
                                                                   to 201.804: test_mode, scan_out[2],
                                                                   scan_out[0:1]; 233.292 to 233.580:
                                                                   scan_in[5], scan_in[7], scan_out[5],
                                                                   scan_out[7]; 292.524: scan_en; 351.276 to
                                                                   351.564: scan_in[0:2]
=================== ==== ================= ===== ========= ======= ============================================

The supply pins are not listed. ``VDD`` and ``VSS`` have 3,514 shapes each on
M1, M2, M6 and M8 at the east and west edges, and ``VDDA`` and ``VSSA`` are M9
pins inside the die at the sensor's bump pair.

.. end of integration-table

4. Clocks
=========

The block takes two clocks at its ports and makes a third inside, as below.

================= =================================== ========== ========== ===================================
Clock             Source                              ``func``   ``shift``  Logic
================= =================================== ========== ========== ===================================
``clk``           port ``clk``                        714 ps     5.0 ns     everything but the two below
``clk_axi``       ``clk`` divided by 2 in the top     1.428 ns   10 ns      AXI4-Lite port and register file
``clk_ref``       port ``clk_ref``                    10 ns      10 ns      sensor interface and sensor
================= =================================== ========== ========== ===================================

``clk_axi`` never appears at a port. It is ``clk`` passed through a clock
gate whose enable register alternates every cycle, and it is declared on the
output of the clock buffer after the gate
(``u_clock_divider/u_clock_buffer/Y``) with the edges 1, 2 and 5 of ``clk``,
high for the high phase of ``clk``. It shares the tree of ``clk``, so paths
between the two are ordinary synchronous paths, and both rise in the same
step of a zero-delay simulation. Its phase is seen at the boundary only
through ``clk_axi_phase``, the gate's enable register on ``clk``, which is high
in each ``clk`` cycle ending on a rising edge of ``clk_axi``. An AXI4-Lite master on ``clk`` must launch and sample on the
``clk`` edges that end such a cycle, because on the other edges it would have
714 ps against a port budget of 786 ps. The phase keeps running through a
reset of ``rst_n`` or ``axi_rst_n`` alone. While both are asserted the divider
may be held, and the gate is then held open, so ``clk_axi`` follows ``clk`` and
the phase is high in every cycle.

``clk_ref`` is asynchronous to ``clk``. It crosses to ``clk_axi`` only through
the sensor window's request and acknowledge handshake with two-flop
synchronizers, and each crossing path is bounded by one ``clk_axi`` period
without hold checks.

The insertion delay from the ``clk`` port to every flop and SRAM clock pin of
both levels is at most 640 ps, or 760 ps through the divider, with at most
120 ps of skew, to match the cluster's neighbours. The trunk enters on the
south edge and is budgeted 330 ps to each partition's clock pin, and each
partition 270 ps inside. Uncertainty is 20 ps for setup and 8 ps for hold in
every mode.

As built (run r25, flat timing of every level's final netlist and sign-off
SPEF at SS), ``clk`` reaches its 107,600 sinks between 363.1 and 419.2 ps
after the port, a skew of 56.1 ps, and ``clk_axi``, the clock gate on ``clk``
that the divider's alternating enable opens every other cycle, reaches its
120 sinks between 387.6 and 405.2 ps (17.6 ps of skew). The sign-off
command's own latency of the top's registers is 397 ps with 33.7 ps of skew
at SS.

5. Resets
=========

Each clock domain has its own active-low reset, asserted asynchronously and
released through a reset synchronizer, so the release need not meet any
timing at the port. At power-up all three resets must be asserted together,
with ``rst_n`` and ``axi_rst_n`` held for at least 8 ``clk`` cycles. After
that any reset may be asserted alone, at any time and for any length.

What each reset clears, what it leaves running and how many edges its logic
takes to leave reset are given in the Brent-VDE Specification, section 8
(Resets). The ports' behaviour around a reset is given in the Brent-VDE
Interface, section 2 (Common rules). In short, ``rst_n`` loses every triangle
not yet fully delivered and leaves the AXI4-Lite side and the sensor running,
``axi_rst_n`` touches only the AXI4-Lite side, and ``ref_rst_n`` only the
reference side of the sensor interface. The sensor's own registers have no
reset. Every reset alone was tested in mid-traffic, with an access in the
first cycle after it ends (runs ``test=reset_core``, ``test=reset_axi`` and
``test=reset_ref``).

6. Duties of the surrounding blocks
===================================

The block relies on its neighbours for the rules below, which are given in
full in the Brent-VDE Interface.

================== ============================================================ =========
Neighbour          Rule                                                         Section
================== ============================================================ =========
L1                 When ``rst_n`` is asserted, cancel every read requested on   3.3
                   this port before ``rst_n`` is released, including reads
                   requested in the edges after it fell and reads due after
                   the release, and serve only requests made after the release
L1                 Return exactly one line for each request, with its tag, in   3.3
                   any order and after any latency
descriptor sender  After a core reset, send every triangle not fully delivered  3.2
                   again from beat 0
descriptor sender  Keep triangle identifiers unique among triangles in flight   3.2
AXI4-Lite master   Launch and sample on the edges that ``clk_axi_phase`` marks  3.1
AXI4-Lite master   Set both ``axi_wstrb[1]`` and ``axi_wstrb[0]`` on a sensor   5
                   write
================== ============================================================ =========

The L1's cancel rule matters most. A tag requested before a core reset can be
requested again right after it, and a late return on that tag would be taken
as the new line's data, with another triangle's offsets (Brent-VDE Design
Review, rows 7 and 19). A return that still arrives for a slot that awaits no
line is dropped and counted in DROP_COUNT. The rule is exercised by
``test=reset_core``, whose reset is shorter than the L1 latency.

7. Budgets
==========

7.1 Port budgets
----------------

Every port budget is an external delay with a ``BUFx2_ASAP7_75t_R`` driver on
each input, a 5 fF load on each output and a minimum of 0. The AXI4-Lite
budgets are counted on ``clk_axi`` and the others on ``clk``, except that each
scan chain's ports are timed on that chain's own clock (chain 1 on
``clk_axi``, chain 2 on ``clk_ref`` and the rest on ``clk``).

.. integration-table: port-budgets

The top's port budgets below are the external delays of its sign-off
configuration (``signoff/brent_vde.limits.toml`` and
``signoff/brent_vde_common.toml``), counted from the mean clock arrival at the
registers. Each is given beside the worst flat slack of the paths through its
ports, timed on the final netlists and parasitics of all levels in one session
per mode and corner (``budget_slack_func_FF.txt``,
``budget_slack_func_SS.txt``, ``budget_slack_shift_FF.txt`` and
``budget_slack_shift_SS.txt`` in
``build/checks/integration_brent_vde_eco/timing``). Setup is timed at SS, and
hold is the worse of SS and FF.

=================== === ========================== ====== ======== ===== ====== ======== =====
                                                   ``func`` (ps)         ``shift`` (ps)
                                                   --------------------- ---------------------
Interface           Dir Ports                      Budget Setup SS Hold  Budget Setup SS Hold
=================== === ========================== ====== ======== ===== ====== ======== =====
descriptors         in  desc_valid, desc_last,     286    +18.7    +12.2 286    +4,304.7 +12.2
                        desc_data
descriptors         out desc_ready                 286    +147.0   +67.8 286    +4,433.0 +67.8
L1 request          in  l1_req_ready               357    +41.4    +17.4 357    +4,327.4 +17.4
L1 request          out l1_req_valid, l1_req_addr, 357    +30.7    +61.8 357    +4,316.7 +61.8
                        l1_req_tag
L1 return           in  l1_rsp_valid, l1_rsp_tag,  357    +15.1    +14.1 357    +4,301.1 +14.1
                        l1_rsp_data
L1 return           out l1_rsp_ready               357    +42.4    +94.9 357    +4,328.4 +94.9
output stream 0     in  out0_ready                 321    +9.9     +22.2 321    +4,295.9 +22.2
output stream 0     out out0_valid, out0_keep,     321    +54.5    +23.8 321    +4,340.5 +23.8
                        out0_data
output stream 1     in  out1_ready                 321    +28.4    +23.6 321    +4,314.4 +23.6
output stream 1     out out1_valid, out1_keep,     321    +47.8    +30.5 321    +4,333.8 +30.5
                        out1_data
AXI4-Lite           in  axi_awvalid, axi_awaddr,   786    +8.6     +11.0 786    +8,580.6 +11.0
                        axi_wvalid, axi_wdata,
                        axi_wstrb, axi_bready,
                        axi_arvalid, axi_araddr,
                        axi_rready
AXI4-Lite           out axi_awready, axi_wready,   786    +335.1   +48.5 786    +8,907.1 +48.5
                        axi_bvalid, axi_bresp,
                        axi_arready, axi_rvalid,
                        axi_rresp, axi_rdata,
                        axi_irq
divided clock phase out clk_axi_phase              321    +111.1   +47.5 321    +4,397.1 +47.5
scan and test       in  scan_en, scan_in           321    +55.1    +30.2 1,000  +3,662.1 +30.2
scan and test       out scan_out                   321    +54.8    +82.5 1,000  +3,661.8 +82.5
=================== === ========================== ====== ======== ===== ====== ======== =====

No path is timed from ``desc_last``, ``axi_awaddr[0:1]``,
``axi_wdata[16:31]``, ``axi_wstrb[2:3]``, ``axi_araddr[0:1]`` and ``scan_en``,
so these ports are not counted.

.. end of integration-table

The ports without a timed path are the AXI4-Lite bits that the 16-bit,
word-aligned register map does not read (Brent-VDE Interface, section 3.5),
``desc_last``, which only an assertion checks, and ``scan_en``, which the
constraints hold constant in each mode. The reset ports and the sensor's alarm
are bounded by one core period without hold checks, so they have no budget.

7.2 Partition budgets
---------------------

A registered path between levels gives the launching partition 25% of the
period, the top 50% and the capturing partition 25% (Brent-VDE Specification,
section 13). Every partition output comes from a register and every partition
input goes to one, so a path between a partition and one of the top's
registers leaves the top 75%.

.. integration-table: partition-budgets

A path between levels is shared between the launching partition, the top and
the capturing partition. A partition's share is the period less the external
delay of its port in its sign-off configuration (``signoff/vde_lane.toml`` and
``signoff/vde_setup.toml``), and the top takes the rest. The budgets are
listed below by the levels at the two ends of each path, with the ports it
crosses (``K`` is the lane number), and beside them the worst flat slack over
all copies of the partition, from the same sessions as the port budgets.

================ ========= ============================ ========= ===== ========= ======== =====
                                                        Budget (ps)               Slack (ps)
                                                        ------------------------- --------------
Path             Mode      Ports                        Launching Top   Capturing Setup SS Hold
                                                        partition       partition
================ ========= ============================ ========= ===== ========= ======== =====
vde_setup to top ``func``  feedK_data, feedK_kind,      178.5     535.5 none      +127.0   +50.0
                           feedK_last, feedK_valid,
                           sched_uverts, sched_valid,
                           stale_drop
vde_setup to top ``shift``                              1,250     3,750 none      +4,413.0 +50.0
top to vde_setup ``func``  creditK_valid, rst_n,        none      535.5 178.5     +213.3   +61.0
                           sched_grant, sched_lane
top to vde_setup ``shift``                              none      3,750 1,250     +4,499.3 +61.0
vde_lane to top  ``func``  credit_valid, record_done,   178.5     535.5 none      +69.3    +41.7
                           vtx_data, vtx_valid
vde_lane to top  ``shift``                              1,250     3,750 none      +4,355.3 +41.7
top to vde_lane  ``func``  feed_data, feed_kind,        none      535.5 178.5     +224.9   +54.4
                           feed_last, feed_valid, hold,
                           rst_n, vtx_ready
top to vde_lane  ``shift``                              none      3,750 1,250     +4,510.9 +54.4
================ ========= ============================ ========= ===== ========= ======== =====

.. end of integration-table

The descriptor and L1 ports of ``vde_setup`` and the partitions' scan ports
are wired to the top's ports, so their paths are port paths and are listed in
section 7.1. The descriptor and L1 budgets of ``vde_setup`` are the top's plus
40 ps for the port buffer and its wire. The lane's ``hold`` input is the one
port that reaches a register through gates, and it takes the same budget.
Inside each partition the limits are a 180 ps transition and a fanout of 32.

7.3 IR-drop budget
------------------

The static IR-drop limits are shared between the levels, because their drops
add. The sensor's VDDA and VSSA are fed in the top alone, at the sensor's
1 mW. For IR analysis each ``fakeram7_64x256`` draws 3.0 mW and each
``fakeram_256x64`` 2.0 mW.

.. integration-table: ir-budget

The static IR drop of each level is listed below beside its share of the
limit, from the sign-off reports ``build/signoff/brent_vde_eco/report.json``,
``build/signoff/vde_lane/report.json`` and
``build/signoff/vde_setup/report.json``. Each report was checked to be made on
the final DEF of its level. A partition's drop applies to every copy, so the
sum adds the top's drop and the larger partition's on each net, as the
design's layout check does. The sensor's supplies are in the top alone.

====== ============= ============ ============= ===== =====
Supply ``brent_vde`` ``vde_lane`` ``vde_setup`` Sum   Limit
       share 2%      share 1%     share 1%
====== ============= ============ ============= ===== =====
VDD    1.51%         0.47%        0.37%         1.98% 3%
VSS    1.70%         0.43%        0.40%         2.14% 3%
VDDA   1.87%         none         none          1.87% 2%
VSSA   1.17%         none         none          1.17% 2%
====== ============= ============ ============= ===== =====

.. end of integration-table

8. Power
========

The partitions' M6 straps run across each partition and are its supply pins.
The top reaches them with M7 straps and carries M8 and M9 strap pairs 1.6 um
wide at half the bump pitch, one pair under each bump row and column and one
midway between them. The VDD and VSS bump sites lie on
a 25 um grid anchored on the center of the vertical channel between the lane
columns, in a checkerboard, so each net is on a 50 um pitch. The bump
positions used for IR analysis are written by the floorplan stage (section
2.1).

The sensor's VDDA and VSSA come from a dedicated bump pair at core voltage, on
two neighbouring bump sites of that channel, VDDA north of the sensor and VSSA
south of it (section 9.1). An M8 and M9 corridor along the channel takes each
down to the sensor's M5 pin as a 3.6 um M9 strap and a via stack on the middle
0.4 um of the pin. The VDD and VSS straps of that bump column are cut around
the corridor, and the VDD and VSS grid is kept 4 um clear of the sensor on
every layer. The shares of the static IR-drop limits and the drops of the
final layouts are given in section 7.3.

9. Sensor
=========

9.1 Placement and pins
----------------------

The sensor is placed R0 at the crossing of the two channels between the lanes,
where the lanes' current peaks, with its origin on the 0.048 um M5 grid so that
every pin lies on a track. Its signal pins are on M5 on the north and south
edges, within the middle 12 um that faces the vertical channel. The register
outputs, the alarm and the request controls are on the north edge, and the
clock and the write data on the south edge. VDDA and VSSA are M5 rectangles
inside the outline in one east-west row. The pin order below is the one
delivered with the sensor's views (section 2.2).

.. integration-table: sensor-pins

The sensor's pins are listed below from
``macros/sensor/thermal_droop_sensor.lef``. Offsets are pin centres in um
along the edge from the macro's lower-left corner, and bits of one bus that
are evenly spaced are given as one row, written [first:last].

=============== ========= ===== ====== =============================
Pin             Direction Layer Edge   Offset (um)
=============== ========= ===== ====== =============================
alarm           output    M5    north  2.796
reg_rdata[0:15] output    M5    north  3.180 to 8.940, pitch 0.384
reg_req         input     M5    north  9.324
reg_write       input     M5    north  9.708
reg_addr[0:3]   input     M5    north  10.092 to 11.244, pitch 0.384
clk             input     M5    south  3.948
reg_wdata[0:15] input     M5    south  4.332 to 10.092, pitch 0.384
VDDA            power     M5    inside centre 5.004, 6.000
VSSA            ground    M5    inside centre 8.988, 6.000
=============== ========= ===== ====== =============================

.. end of integration-table

.. integration-table: sensor-bumps

The sensor (``u_sensor``) is placed in orientation N with its origin at
(199.776, 216.660) um in ``build/brent_vde_eco/final/brent_vde.def``. Its
supplies come from the bump pair below, with the top's pin of each net from
the same DEF, and the points at which IR analysis feeds each net from
``build/brent_vde/power_sources.toml``, which equals
``signoff/brent_vde_power.toml``. Positions are in um from the die's
lower-left corner.

==== ========= ================ ============== =========================== ======================
Net  Pin layer Centre (um)      Size (um)      Feed points (um)            Sensor pin (um)
==== ========= ================ ============== =========================== ======================
VDDA M9        204.476, 235.160 3.600 x 16.000 M9 at x 204.476, y 229.160, M5 at 204.780, 222.660
                                               235.160, 241.160
VSSA M9        209.076, 210.160 3.600 x 16.000 M9 at x 209.076, y 204.160, M5 at 208.764, 222.660
                                               210.160, 216.160
==== ========= ================ ============== =========================== ======================

.. end of integration-table

9.2 Data-sheet rules
--------------------

The data sheet's rules, how the block meets each and what checks it are
listed below.

======================== ============================================== ==============================
Rule                     How it is met                                  Checked by
======================== ============================================== ==============================
no cells within 4 um     22 x 20 um placement blockage in the channels, layout check of every
                         and a 5.4 x 4.32 um hard blockage with cut     routed level and of the whole
                         rows in each lane's inner corner               design
no signals on M1 to M4   M1 to M4 obstructed over the whole outline in  layout check of the routed top
over it                  the abstract, crossings on M5 and M6 only      and of the whole design
VDDA and VSSA on M5 from dedicated bump pair and corridor (section 8)   sign-off IR drop of the top
a dedicated bump pair                                                   at 2%
register interface on    sensor interface on ``clk_ref``, Liberty arcs  sign-off timing in both modes,
100 MHz, 120 ps setup,   of the data sheet, handshake to ``clk_axi``    and flat timing
40 ps hold, 350 ps
clock-to-out
alarm stops lane issue   asynchronous catch flop, two synchronizer      ``test=alarm`` (section 9.3),
within 4 core cycles     stages, ``hold`` one gate after registers      passes
======================== ============================================== ==============================

9.3 Droop alarm result
----------------------

The alarm sets a non-scan catch flop asynchronously, two synchronizer flops
on ``clk`` follow it, and each lane's ``hold`` is the second stage ORed with
the hold-off flag. The chain of edges that bounds the stop at 4 cycles is
given in the Brent-VDE Specification, section 10 (Droop alarm).

The testbench run ``test=alarm`` checks the bound at the outputs, because
issue is not a port. With E the first ``clk`` edge after the alarm rises and
F the first after it falls, no record may be delivered from edge
E + 3 + Lmin until F + HOLD_OFF, where Lmin is the smallest return-to-output
latency seen in the run. A micro-vertex issued at E + 3 or later would break
the 4-cycle rule. The run also checks the length of the output gap against
the edge chain, so that issue neither stops late nor resumes early, and it
checks STATUS.HOLD, IRQ_STATUS.ALARM, ALARM_COUNT and the sensor's STATUS bit,
that a new HOLD_OFF applies from the next alarm, and that test mode blocks
the catch flop's asynchronous set.

The run of the present RTL and testbench (level-6 triangles on all lanes,
``LANE_CYCLES`` 2, 714 ps, seed 1) gave the results below, with Lmin of 101
edges. Pulses 0 to 7 are 100 ps wide, and pulse 8 is a long alarm of about 380
cycles.

===== ============================ ========== =============== ===================
Pulse Alarm rises after the edge   HOLD_OFF   Output gap      Expected gap
===== ============================ ========== =============== ===================
0     1 ps                         256        263 edges       259 edges
1     100 ps                       256        262 edges       259 edges
2     250 ps                       256        260 edges       259 edges
3     357 ps                       256        262 edges       259 edges
4     500 ps                       256        260 edges       259 edges
5     650 ps                       256        262 edges       259 edges
6     712 ps                       256        262 edges       259 edges
7     214 ps                       150        156 edges       153 edges
8     214 ps                       150        534 edges       533 edges
===== ============================ ========== =============== ===================

No record was delivered inside any forbidden window, and every gap lies
within the range that the testbench accepts at ``LANE_CYCLES`` 2 (one edge
less to six edges more than expected), because issue slots come every other
edge and a lane may lack an offset word at either end of the hold. The run
ended with ``BENCH PASS`` and all 25,740
records matching the reference model. The run is a zero-delay simulation of
the RTL. Sign-off's gate-level simulation also runs ``test=alarm`` on the
final netlist of every level, and it passed in runs r11, r15 and r25.

The stop is also measured where it happens, at each lane's issue register
(``u_issue.slot_valid``), by the edge bench of ``make edges`` (run r25). For
every pulse of ``test=alarm`` it counts the ``clk`` edges from E, counted as
1, to the last issue of each lane, on the RTL and on the final netlists of
all levels linked together. Every lane issued in the 16 edges before each
alarm, so no figure rests on an idle lane. The figures below were the same
in all four lanes and in both runs.

===== ============================ ========== ======== ===============================
Pulse Alarm rises after the edge   HOLD_OFF   E        Last issue, edges from E
===== ============================ ========== ======== ===============================
0     1 ps                         256        1504     2
1     100 ps                       256        1943     1
2     250 ps                       256        2384     2
3     357 ps                       256        2823     1
4     500 ps                       256        3264     2
5     650 ps                       256        3703     1
6     712 ps                       256        4144     2
7     214 ps                       150        4583     1
8     214 ps, long                 150        5024     2
===== ============================ ========== ======== ===============================

Issue therefore stops within 2 edges against the limit of 4 in the RTL and on
the netlists. The layout adds the alarm's path into the catch flop and the
``hold`` paths to the lanes, whose flat slacks on the final layouts of every
level (``make alarm-paths``, runs r19, r24 and r25) are listed below. The alarm's path is
bounded by 714 ps, and the ``hold`` paths are timed like any register path.

=============================== ============ ============ ============
Path                            Setup at SS  Hold at SS   Hold at FF
=============================== ============ ============ ============
``u_sensor/alarm`` to the catch +558.5 ps    not timed    not timed
flop (``SETN``)
``hold`` of ``u_lane0``         +330.7 ps    +143.2 ps    +63.2 ps
``hold`` of ``u_lane1``         +329.9 ps    +144.1 ps    +64.1 ps
``hold`` of ``u_lane2``         +299.4 ps    +169.0 ps    +78.4 ps
``hold`` of ``u_lane3``         +299.9 ps    +168.5 ps    +77.9 ps
=============================== ============ ============ ============

10. Known limitations
=====================

The closing layouts carry the divider's clock gate, the 56 um setup
partition and the sensor routing (runs r41, r12 and r23), and the top's M8
and M9 grid at half the bump pitch (run r16). The closing ``make signoff``
of release 1.0 (run r25, commit ``c5a9fb8``) signed off the lane and left
the setup partition and the top open on their listed die-area goals only;
every other sign-off check and every project check passed. The top's drop is
1.602% on VDD and 1.431% on VSS against its 2.0% share. The tables of this
document come from run r24, whose layouts run r25 rebuilt byte for byte.
The items below are open. The first three are listed in
``signoff/pending`` with their figures, and the others come from analysis of
the design and its flow.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Figure
     - Effect
   * - utilization of ``vde_setup``
     - 45.2% after placement and 54.1% after routing, against a start of 62%
     - No arrangement at 62% (48.2 um) routed (Brent-VDE Specification,
       section 11.1, and Brent-VDE Design Review, row 20). The partition is
       56.16 um wide, the narrowest outline that routed and met timing.
   * - die area of ``vde_setup``
     - 23,661 um², against the goal of 20,310 um²
     - As above.
   * - die area of ``brent_vde``
     - 156,140 um², against the goal of 152,700 um²
     - The top's width follows the setup partition's.
   * - timing margins
     - lane +0.7 ps setup at SS and +0.6 ps hold at FF; setup partition
       +3.6 ps and +3.1 ps; top +3.5 ps and +10.1 ps; flat hold +0.6 ps
       (run r25)
     - The lane's vertex port keeps a window of about 18 ps between the two
       checks. Paths through an SRAM are estimates, since the SRAM timing
       views are typical only.
   * - M6 crossings over the sensor
     - 139 of the 187 tracks carry a crossing (74.3%), by 160 nets where the
       plan has 138 wires (run r25)
     - The sensor's own pins, the clock hub, the ``clk_ref`` tree and some of
       the sensor logic cross as well (run r23). The ceiling of 80% and the
       data sheet's rules (no cells within 4 um, no signals on M1 to M4) are
       met.

11. Release 1.1
===============

Release 1.1 is being made. This section gives its changes as they stand and
what is measured so far. The release 1.0 deliverables of the sections above
stay valid until release 1.1 is signed off.

11.1 Hold-release interrupt
---------------------------

IRQ_STATUS gains bit 2, RELEASE, and IRQ_ENABLE widens to bits 2:0. RELEASE is
set when ``hold`` falls, as sampled at each rising edge of ``clk_axi`` by a
register that only ``axi_rst_n`` resets. Any fall sets it, whether it ends the
hold-off or comes from a core reset. An ALARM event loads it with the inverse
of ``hold``, so RELEASE set means that issue has resumed since the last alarm.
It is cleared by writing 1 with ``axi_wstrb[0]``, and an event in the same
cycle as the clear wins. ``axi_irq`` is the registered OR of the enabled bits,
one ``clk_axi`` cycle after IRQ_STATUS as before. Because RELEASE samples a
level, a low of ``hold`` that lasts one ``clk`` cycle may or may not set it,
and an ALARM event can drop ``axi_irq`` without a clear when only RELEASE is
enabled. The Brent-VDE Interface, release 1.1, section 4.3, gives the full
rules.

A release 1.0 driver that writes the reserved bits of IRQ_ENABLE as 1 (for
example 0xFFFFFFFF) enables RELEASE on release 1.1 and never clears it, so
``axi_irq`` then stays high after the first release. Drivers must write
reserved bits as 0. Software tells the releases apart by writing 1 to
IRQ_ENABLE bit 2 and reading it back: release 1.0 reads 0.

11.2 Spare cells
----------------

The top's layout holds 29 groups of spare cells, 629 cells and 75.8 um² in
all, for metal-only changes to the top's own logic. The partitions hold none.
Each group has RVT inverters, buffers, NAND2, NOR2, AOI22, OAI22 and XOR2
gates, tie cells, and two scan flops on each free clock of the registers in
its reach: 58 flops on ``clk``, 12 on ``clk_axi`` and 8 on ``clk_ref``.
Every register of the top lies within 26.0 um of a group. Spare flops sit on
their clock's scan chain. They are counted apart from the design's cells in
the cell counts, utilization and SLVT share. The Brent-VDE Specification,
section 11.6, gives the group's contents and placement.

11.3 The ECO
------------

The interrupt is made on the release 1.0.1 layout with spares (the base top)
as a metal-only ECO, by the procedure of the Brent-VDE Specification, section
11.7. The figures below come from run r30.

=============================================== =========================================
Figure                                          ECO top
=============================================== =========================================
Spare flops used (``clk_axi``)                  3, renamed ``u_axi_regs.hold_sample_q``,
                                                ``irq_status_q[2]`` and ``irq_enable_q[2]``
Spare gates used                                20 (8 INV, 5 NOR2, 1 NAND2, 4 AOI22, 2 OAI22)
                                                from groups 06, 07 and 10
Existing cells moved, resized, added or removed none (sign-off frozen: base_layers 0
                                                changes)
Nets routed                                     41 (20 new); no other net's wires differ
Worst setup into a new register, func SS        +168.6 ps (``axi_awvalid`` to
                                                ``irq_enable_q[2]``)
Worst setup into RELEASE, func SS               +170.2 ps (from the alarm synchronizer,
                                                through ``hold``)
Worst hold into a new register, func FF         +36.3 ps (``axi_wdata[2]`` to
                                                ``irq_enable_q[2]``)
Flat setup into ``rdata_q[2]``, func SS         +44.8 ps (from the AXI read address)
Flat timing of the ECO top, SS and FF           +9.1 ps setup, +0.6 ps hold (in the
                                                lane, as on the base)
=============================================== =========================================

The ECO netlist is proved equal to the patched RTL. The pins, pin order,
outline, clock tree and base layers are those of the base top.
