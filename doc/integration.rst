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

Every level is built by ``make LEVEL=<level> <target>``, with ``<level>`` one
of ``vde_lane``, ``vde_setup`` and ``brent_vde``, and its files are written
below ``build/<level>/``. The top's synthesis first brings both partitions'
views up to date. The deliverables and the target that makes each are listed below. Every
level has produced all of them.

================== ======================================== ==================
Deliverable        Path                                     Made by
================== ======================================== ==================
GDS                ``build/<level>/final/<level>.gds``      ``final``
final DEF          ``build/<level>/final/<level>.def``      ``final``
SPEF               ``build/<level>/final/<level>_ss.spef``, ``final``
                   ``_tt.spef`` and ``_ff.spef``
layout netlist     ``build/<level>/final/<level>.v``        ``final``
synthesized        ``build/<level>/synth/<level>.v``        ``synth``
netlist
LEF abstract       ``build/<level>/views/<level>.lef``      ``views``
Liberty            ``build/<level>/views/<level>_ss.lib``,  ``views``
                   ``_tt.lib`` and ``_ff.lib``
SDC, ``func``      ``constraints/<level>_func.sdc``         written by hand
SDC, ``shift``     ``constraints/<level>_shift.sdc``        written by hand
bump positions     ``build/brent_vde/power_sources.toml``   ``floorplan``
================== ======================================== ==================

``make signoff`` rebuilds every level from a clean checkout to GDS and runs
the sign-off command and the project's own checks on the result. The SPEF is
extracted once from the routed database with the platform's rules, which
serve every corner, so the three files are equal. The GDS of the top holds the
partitions' layouts, merged from their own GDS.

The ``views`` target writes the abstract and the timing views of a partition
from its final database and extracted wires. Each corner is written in its
own session from the ``func`` constraints without a driving cell, so each
view carries its own corner's clock-to-output. The abstract is written once,
at TT. The top is built with these views. Layout netlists are written without
tap, filler and decap cells.

Note that every SDC file sources the SDC procedures of the sign-off
installation (``/opt/signoff/sdc.tcl``) for the mean clock arrival that the
port budgets are counted from, so the constraints must be read where that file
is present.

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
model               ``macros/sensor/thermal_droop_sensor.sv``                   behavioural model, registers start at zero
pin order           ``macros/sensor/pin_order.rst``                             every pin with edge, layer, position and track
=================== =========================================================== ==============================================

The Liberty views were not characterized per corner, so every constraint
derates the sensor's cells by 10% early and late, as for a typical-only view.
The model takes its alarm from the testbench's stimulus package
(``tb/sensor_stimulus_pkg.sv``), which must be compiled with it.

3. Outline and pins
===================

The top is near square, with channels and strips of at most 12 um between the
partitions. Its size follows from the partitions' abstracts, so the outline of
record is the one in the top's LEF abstract. The plan gives 331 x 402 um, and
the final layout's die is 356.292 x 443.070 um (Brent-VDE Specification,
sections 11.1 and 11.2). Partitions route up to M6 and the top
up to M7, and M8 and M9 carry the power grid.

The ports are placed on three edges as below, and the north edge has none.

=============== ======================================================================
Edge            Ports
=============== ======================================================================
west            ``desc_*``, ``l1_req_*``, ``l1_rsp_*``
east            ``out0_*`` in the north half, ``out1_*`` in the south half
south           ``clk``, ``clk_ref``, ``rst_n``, ``axi_rst_n``, ``ref_rst_n``,
                ``axi_*``, ``clk_axi_phase``, ``test_mode``, ``scan_en``,
                ``scan_in``, ``scan_out``
=============== ======================================================================

The west ports reach ``vde_setup`` through port buffers in a 5 um strip on the
west edge. The port list and the behaviour at each port are given in the
Brent-VDE Interface (sections 1 to 3).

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

``clk_axi`` never appears at a port. It is declared on the output of the
divider's clock buffer (``u_clock_divider/u_clock_buffer/Y``) and shares the
tree of ``clk``, so paths between the two are ordinary synchronous paths. Its
phase is seen at the boundary only through ``clk_axi_phase``, a registered
output on ``clk`` that is high in each ``clk`` cycle ending on a rising edge
of ``clk_axi``. An AXI4-Lite master on ``clk`` must launch and sample on the
``clk`` edges that end such a cycle, because on the other edges it would have
714 ps against a port budget of 786 ps. The phase keeps running through a
reset of ``rst_n`` or ``axi_rst_n`` alone. While both are asserted the divider
may be held, and ``clk_axi`` then follows ``clk`` through a clock gate, so the
phase is high in every cycle. The constraints stop ``clk`` at that gate's
output (``u_clock_divider/u_reset_gate``), because the gated path carries only
the AXI4-Lite registers' reset.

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

The top's port budgets are the external delays below, counted from the mean
clock arrival at the registers, with a ``BUFx2_ASAP7_75t_R`` driver on each
input, a 5 fF load on each output and a minimum of 0.

========================== ============= =========== ===========
Ports                      Clock         ``func``    ``shift``
========================== ============= =========== ===========
``desc_*``                 ``clk``       286 ps      286 ps
``l1_*``                   ``clk``       357 ps      357 ps
``out0_*``, ``out1_*``     ``clk``       321 ps      321 ps
``clk_axi_phase``          ``clk``       321 ps      321 ps
``axi_*``                  ``clk_axi``   786 ps      786 ps
``scan_in``, ``scan_out``  chain clock   321 ps      1.0 ns
========================== ============= =========== ===========

In ``shift`` each chain's scan ports are timed on that chain's own clock
(chain 1 on ``clk_axi``, chain 2 on ``clk_ref`` and the rest on ``clk``). The
reset ports and the sensor's alarm are bounded by one core period without
hold checks.

7.2 Partition budgets
---------------------

A registered path between levels gives the launching partition 25% of the
period, the top 50% and the capturing partition 25%. Each partition therefore
sets an external delay of 75% of the period on its ports, as below
(Brent-VDE Specification, section 13).

=================================== ============ ============
Ports                               ``func``     ``shift``
=================================== ============ ============
``vde_setup`` ``desc_*``            326 ps       3,750 ps
``vde_setup`` ``l1_*``              397 ps       3,750 ps
``scan_in``, ``scan_out``           535.5 ps     1,000 ps
every other port on ``clk``         535.5 ps     3,750 ps
=================================== ============ ============

The descriptor and L1 budgets of ``vde_setup`` are the top's plus 40 ps for
the port buffer and its wire. The lane's ``hold`` input is the one port that
reaches a register through gates, and it takes the same budget. Inside each
partition the limits are a 180 ps transition and a fanout of 32.

8. Power
========

The partitions' M6 straps run across each partition and are its supply pins.
The top reaches them with M7 straps and carries M8 and M9 strap pairs 1.6 um
wide, one pair for each bump row and column. The VDD and VSS bump sites lie on
a 25 um grid anchored on the center of the vertical channel between the lane
columns, in a checkerboard, so each net is on a 50 um pitch. The bump
positions used for IR analysis are written by the floorplan stage (section
2.1).

The sensor's VDDA and VSSA come from a dedicated bump pair at core voltage,
on two neighbouring bump sites of that channel, VDDA north of the sensor and
VSSA south of it (210.664, 235.160 um and 210.664, 210.160 um on the trial
die). An M8 and M9 corridor along the channel takes each down to the sensor's
M5 pin as a 3.6 um M9 strap and a via stack on the middle 0.4 um of the pin.
The VDD and VSS straps of that bump column are cut around the corridor, and
the VDD and VSS grid is kept 4 um clear of the sensor on every layer.

The static IR-drop limits are shared between the levels, because their drops
add, as below.

============== ============ ============================================
Supply         Limit        Share
============== ============ ============================================
VDD, VSS       3%           2% in the top and 1% in each partition
VDDA, VSSA     2%           all in the top, at the sensor's 1 mW
============== ============ ============================================

For IR analysis each ``fakeram7_64x256`` draws 3.0 mW and each
``fakeram_256x64`` 2.0 mW. The drops of the final layouts (run r11) are listed
below.

============== ============ ============ ============= ============
Supply         Top          ``vde_lane`` ``vde_setup`` Sum
============== ============ ============ ============= ============
VDD            1.70%        0.46% or     0.72%         2.42%
                            less
VSS            1.96%        0.46% or     0.76%         2.72%
                            less
VDDA           1.87%        none         none          1.87%
VSSA           1.17%        none         none          1.17%
============== ============ ============ ============= ============

The lane's sign-off report gives its worse net, 0.46%. The sums are the
project's design check (``make check-design``), which adds the top's drop and
the larger partition's on each net.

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
inside the outline in one east-west row. The full pin order is the sensor's
deliverable listed in section 2.2.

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
the RTL. In the layout the same bound rests on the alarm path into the catch
flop (at most 714 ps) and on the ``hold`` paths meeting their port budgets,
which sign-off timing checks. Sign-off's gate-level simulation also runs
``test=alarm`` on the final netlist of every level, and it
passed in run r11.

10. Known limitations
=====================

Every level has passed the full sign-off once (run r11). The items below are
open. The first three are listed in ``signoff/pending`` with their figures,
and the others come from analysis of the design and its flow.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Figure
     - Effect
   * - utilization of ``vde_setup``
     - 40.5% after placement and 47.7% after routing, against a start of 62%
     - The narrower outlines did not route (Brent-VDE Specification, section
       11.1, and Brent-VDE Design Review, row 20).
   * - M6 tracks over the sensor
     - 226 crossings by 173 nets on the 187 tracks (120.9%), against the
       plan's 80%
     - The top's router crosses the sensor with more nets than the 138 planned
       wires and splits some of them. The data sheet's rules (no cells within
       4 um, no signals on M1 to M4) are met.
   * - unread AXI4-Lite inputs in the router's own check
     - 22 input bits counted as unconstrained endpoints
     - ``axi_wdata[31:16]``, ``axi_wstrb[3:2]`` and the two low address bits
       of each channel are not read by the 16-bit, word-aligned register map.
       Sign-off's constrained check passes them.
   * - timing margins
     - lane +0.7 ps setup at SS and +0.6 ps hold at FF; flat hold +0.5 ps
     - The lane's vertex port keeps a window of about 18 ps between the two
       checks. Paths through an SRAM are estimates, since the SRAM timing
       views are typical only.
   * - ``clk_axi`` in zero-delay simulation
     - first AXI4-Lite request after a reset taken at the sixth or seventh
       ``clk`` edge after the release in simulation, against the seventh or
       eighth in the layout
     - ``clk_axi`` rises a delta cycle after ``clk``, so at an edge where both
       rise the ``clk_axi`` registers take the new value of ``clk`` registers,
       where the layout gives them the old one. No other function has been
       checked for this difference.
