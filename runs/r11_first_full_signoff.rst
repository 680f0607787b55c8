Run r11: first full sign-off of every level
===========================================

Every level was built from a clean cache to GDS at commit ``e3d947f`` (the
top at ``1280ae6``, which changes no layout input), and the full sign-off
ran on each, one level at a time, in both modes::

    signoff run signoff/vde_lane.toml -j 6 --record
    signoff run signoff/vde_setup.toml -j 4 --record
    signoff run signoff/brent_vde.toml -j 6 --record

The runs started from the databases of runs r10 and r22. The sign-off lines
that were still failing then, and the changes that followed them, are below.

1. The lane missed setup on its vertex port::

       fail setup/func/SS: -0.016324 ns, vtx_ready to u_output_queue.vtx_data[87]$_DFFE_PP_/D

   Synthesis had merged the held-record select into the ``vtx_ready``
   select, so ``vtx_ready`` passed five gates to each of the 128 output bits.
   The held record is now a net of its own and ``vtx_ready`` drives one AO22
   per bit (RTL, ``lane_output_queue``). The lane lost 1,325 cells.
2. With a buffer at each port, ``feed_valid`` missed the enable setup of the
   input register's clock gate by 13.7 ps, and without one sign-off failed
   ``port_buffers`` on it::

       fail port_buffers: 1 ports meet logic with no buffer or pad between: feed_valid

   Every reader of the feed register qualifies it with ``input_valid``, so
   the register now takes the feed at every edge and has no clock gate (RTL,
   ``lane_input_fifo``). This is the last RTL change before the freeze.
3. The placement repair could move loads onto a data input's own net. A fast
   buffer is now kept at every data input through all repairs
   (``flow/common/port_buffers.tcl``).
4. The vertex port keeps a window of about 18 ps between setup at SS and hold
   at FF. Hold edits now also try slower flavors of a gate that drives a data
   pin alone, and after detailed routing the endpoints still short get the
   flop and driver flavors that leave the smaller shortfall on extracted
   wires. Flavors share a footprint, so no wire changes.
5. The top's router found no access point on the lane's vertex pins and left
   304 V6 spacing violations at the lanes' edges once the lane's outline had
   shrunk by 0.5 um. The lane's outline is now fixed at 127.656 x 204.660 um,
   its vertex pins take every second M5 track, and ``vtx_valid`` and
   ``vtx_ready`` sit in the middle of the row with four empty steps each
   side.
6. The setup partition's clock branch aims 24 ps after the top's other
   branches (12 ps before), which took ``desc_valid`` into ``u_setup`` from
   -15.2 to -0.3 ps in the top's repair, and its scan-enable repair keeps a
   10% slew margin after the first full run read::

       fail slew/func/SS: 1 pins over; worst u_delta.g_entry[1].g_step[5].u_gate_step.u_icg/SE 0.1831 ns (at most 0.18)

The flow is deterministic at eight threads, and rebuilding from a clean
cache gave the same repair figures as the builds of ``e3d947f`` before it.

Results
-------

The table gives the flow's repair report and sign-off's figures on the final
layouts. Sign-off's slacks are the worst over both modes.

==========================================  ============  ============  ============
Figure                                      vde_lane      vde_setup     brent_vde
==========================================  ============  ============  ============
Setup WNS at SS, flow repair (ps)           +0.1          +1.3          +10.8
Hold WNS at FF, flow repair (ps)            +0.5          +5.3          +10.5
Router violations after repair              0             0             0
Setup WNS, ``func`` SS, sign-off (ps)       +0.7          +5.9          +3.0
Hold WNS, ``func`` FF, sign-off (ps)        +0.6          +4.8          +12.1
Setup WNS, ``shift`` SS, sign-off (ps)      +1,072        +892          +3,636
Clock latency / skew at SS (ps)             223 / 28.5    222 / 63.4    410 (own)
Synthesis / placed cells                    74,389 /      28,906 /      10,945 /
                                            89,391        43,588        21,270
Utilization, sign-off's definition (%)      74.1          67.9          84.5
SLVT share, layout check (%)                10.7          9.7           10.1
Static IR drop, worst net (%)               0.46          0.75          1.96 (VSS)
DRC violations / LVS                        0 / pass      0 / pass      0 / pass
Lines / branches covered (%)                100 / 100     100 / 99.5    100 / 99.8
Mutants caught, all / control (%)           93.3 / 95     93.3 / 95     100 / 95
Power, workload at TT (mW)                  75.4          74.7          388.8
Verdict                                     PASS          PASS          PASS
==========================================  ============  ============  ============

The top's full run (commit ``bfc42b5``) gave SIGNOFF PASS (29 passed). Its
DRC checks the merged GDS in 324 windows and took two of the run's two and a
quarter hours. Its latency counts only its own registers; the flat measure
of the whole tree is below.

The flat timing across the levels (``make flat-timing FLAT_SOURCE=final``,
each level's final netlist and SPEF, one session a corner and mode) and the
insertion delay from the ``clk`` port passed::

    flat timing func SS: setup +7.2 ps, hold +14.3 ps
    flat timing func FF: hold +0.5 ps, u_lane2/u_position_late.g_stages.g_stage[18].data[6]$_DFF_P_/SI
    flat timing shift SS: setup +3,640.4 ps, hold +14.3 ps
    clk      107,601 sinks  max 424.7 ps  min 361.5 ps  skew 63.2 ps  (SS; limits 640 and 120)
    clk_axi      120 sinks  max 413.4 ps  min 405.1 ps  skew  8.3 ps  (SS; limit 760)

The lanes' registers see the clock 171 to 177 ps after the ``clk`` port at
their clock pins and 227 ps after that inside, and the setup partition's
latest register, 424.7 ps from the port, is the design's latest sink.

The top's first full run (commit ``1280ae6``) failed two checks, both on the
top's configuration and floorplan, with the layout as it stands::

    fail unread_input: 22 unread inputs not listed under [[allow]] what = "unread_input": axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1], axi_wdata[16] and 17 more
    error drop/VDD: power.sources: ['M9', 6.664, 4.16] lies on no wire of VDD

The AXI4-Lite port keeps the bus's width while the registers are 16 bits wide
and word aligned, so those bits are now listed with that reason. The bump
feed points stood on the M9 straps' east edge, and the straps of the edge
rows stop short of the die's edges, so the points are now taken from each
net's own M9 shapes (691 of 714 remain). The floorplan database stayed
byte-identical, so the layout was not rebuilt, and the top's second run
(commit ``bfc42b5``) gave the figures above.

What failed or went unchecked
-----------------------------

The design-wide layout check (``make check-design``, with the top's IR
figures from a run of ``ir`` alone with its own ``--out``, made before the full run
had written its report) passed the SLVT share (10.6% of 422,422 cells), the keep-out
around the sensor (nearest cell 4.006 um, no signal shape on M1 to M4) and
the summed IR drop, and missed the booking of the M6 tracks over the
sensor::

    sensor_tracks: 226 M6 crossings book 120.9% of the 187 tracks over the sensor, above 80%

The plan books 138 feed, credit and ``record_done`` wires there, and the
top's router takes the tracks for 173 nets and splits some of them. The
miss is listed as ``layout-design-sensor_tracks``; its key was split from
the keep-out's so that listing it does not hide a keep-out miss.

The router's own ``check_setup`` at the top still counts the 22 unread AXI4-Lite
bits as unconstrained endpoints (``flow.brent_vde.constraints``), and the
setup partition's utilization stays under its 62% start
(``floorplan-vde_setup-utilization``). The margins are thin: +0.6 ps of
hold in the lane and +0.5 ps flat. Lock was not compared in these runs,
because they ran from a worktree outside the project's usual place; CI
compares it on every landing. ``make signoff`` was not run in one piece;
its steps ran one at a time here. The lane's and the setup partition's first
runs of this session were stopped by the kernel's out-of-memory killer when
two ran side by side, so each level now runs alone.
