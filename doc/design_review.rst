========================
Brent-VDE Design Review
========================

1. Findings
===========

The plan was reviewed against the requirements before any design work, by
reviewers who had no part in it. They worked concrete cases through the plan
and reported only faults that they could show. Rows 1 to 15 are their
findings. Rows 16 to 19 are faults found later in the same way while the
interfaces between the units were settled, row 20 is a change of the
floorplan that the trial layouts forced, and row 21 is a fault that the
four-state check found in the RTL, whose fix changes the clocking. Row 22
replaces the divider of row 21. A reviewer who had no part in the change read
it against the requirements and the specification before the RTL changed,
and its findings on the flow and the documents went into the same change.
Rows 23 to 27 are faults found in the plan of release 1.1 (spare cells in the
top and the hold-release interrupt as a metal-only ECO). Rows 28 to 36 are
the findings of a reviewer who had no part in that plan and read the
interrupt's specification and the ECO plan against the requirements and the
Brent-VDE Interface before the change was written.
Every fix is in the Brent-VDE
Specification and the Brent-VDE Interface. No requirement was eased, and the
one that row 20 misses stays listed as open.

The findings, their fixes and the tests or runs that cover them are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Level-6 triangles on every lane. A level-6 triangle needs 135 lines and
       a lane's ring holds 64, so a single in-order fetch stream starts the
       next lane's triangle only after 71 lines are freed (1,136 cycles). The
       block then delivers 4 x 2,145 / 4,544 = 1.89 micro-vertices per cycle.
     - high
     - Fetch keeps one context for each lane, with a queue of that lane's
       triangles, and the contexts take turns on the request port whenever
       their ring has room.
     - ``test=level6``, which asserts the planned rate
   * - 2
     - The throughput bound and its workload were undefined. A design with a
       4-entry input FIFO reaches only 2,571 per 1,000 cycles at level 3 and
       still passes the bound of 2,000. A correct design fed only level-0 or
       level-1 triangles fails it.
     - medium
     - The workload has levels 3 to 6, and the testbench asserts at least 97%
       of 4,000 / ``LANE_CYCLES`` over its steady window. The locked goal
       stays at the 2,000 that the requirements accept, and the
       specification gives the rate of every level.
     - ``test=workload`` and its ``FIGURE uverts_per_kcycle`` line
   * - 3
     - The sizing rule could keep a value that sign-off cannot run. A lane of
       120,000 cells passes the ``cells`` limit of 136,000, while sign-off
       fits about 110,000 cells in one level.
     - medium
     - A ``LANE_CYCLES`` value whose lane synthesizes to more than 110,000
       cells is excluded. The ``cells`` limit stays at twice the estimate, and
       the value nearest 68,000 is kept even if it is the half rate, because
       the requirements' sizing rule says so.
     - trial synthesis at both values, recorded in the run table (109,312
       cells at 1 and 72,935 at 2, so 2 is kept)
   * - 4
     - Level-3 triangles with the L1 returning at full rate. Every return
       writes all eight banks, and frame beats were read from the banks too,
       so a lane's 35 items had to fit into the cycles without a write. That
       capped the block at 3.83 micro-vertices per cycle.
     - low
     - Frame beats come from setup's record buffer and bypass the banks. Only
       offset words need a free bank.
     - ``test=workload``
   * - 5
     - The first micro-vertex after reset. Output credits are free after
       reset, so the lane could issue before its record or offset word had
       arrived.
     - low
     - Issue also needs the triangle's record loaded and the offset word at
       the head of the input FIFO. A cycle without issue travels down the pipe
       as an empty slot.
     - ``test=latency``, with long and random L1 latency and every record
       compared with the model
   * - 6
     - A master on ``clk`` that launches on the wrong edge of ``clk_axi`` has
       714 ps against the 786 ps budget, and nothing at the ports showed the
       phase. A divider reset by ``rst_n`` froze the AXI4-Lite side in mid
       handshake, and a reset of odd length flipped the phase.
     - high
     - The divider is reset only while both ``rst_n`` and ``axi_rst_n`` are
       asserted. The registered output ``clk_axi_phase`` marks each ``clk``
       cycle that ends on a rising edge of ``clk_axi``.
     - ``test=reset_core`` and ``test=reset_axi``, which check the phase and
       make an access in the first cycle after release
   * - 7
     - ``rst_n`` alone with L1 reads outstanding. A slot requested before the
       reset can be requested again after it, and an old return for that slot
       fills the new line with another triangle's offsets.
     - high
     - The L1 must discard this port's outstanding returns across a core
       reset (tightened by row 19). Fetch drops and counts a return for a slot
       that awaits no line.
     - ``test=reset_core``, with requests outstanding and a check of
       DROP_COUNT
   * - 8
     - An alarm high from 100 ps to 600 ps after a clock edge is never
       sampled, and a chattering alarm switches full-rate current on and off
       every few cycles.
     - high
     - The alarm sets a non-scan catch flop asynchronously, ahead of two
       synchronizer stages. Issue is released only after a hold-off of
       HOLD_OFF cycles.
     - ``test=alarm``, with 100 ps pulses at several phases and a long alarm
   * - 9
     - ``ref_rst_n`` held during a sensor-register write. The write waits for
       an acknowledge that never comes and blocks the register file. After
       ``axi_rst_n``, a stale acknowledge returns the previous read's data.
     - medium
     - Each side sees the other's reset state through a synchronizer. A
       sensor access answers SLVERR while the reference side is in reset, and
       after any reset a new request waits until the acknowledge is seen low.
     - ``test=reset_ref`` and ``test=reset_axi``
   * - 10
     - The ``clk_ref`` chain's ports were timed on ``clk``, so the sign-off
       of ``shift`` did not see a ``scan_in`` change inside the first flop's
       setup window.
     - medium
     - Each chain's ports are timed on that chain's own clock in ``shift``.
     - sign-off of ``shift`` at every level, and the scan shift simulation
       through every chain
   * - 11
     - The setup partition's macro column. With the line buffer centered on
       channel C, 106 um remained above it for a queue stack of 140.4 um.
     - medium
     - The queue SRAMs are stacked at the north end, and the line buffer lies
       below them, centered about 35 um south of channel C. The bank read of
       cycle 1 then carries about 150 um of wire within its 450 ps. Row 20
       moved the line buffer later.
     - the placed floorplan of ``vde_setup`` and the slack of its bank-read
       paths
   * - 12
     - M6 over the sensor. About 187 tracks cross it, and the feed, credit and
       record wires of lanes 1 and 3 need about 140 of them. Signal pins on
       its west and east edges and the supply vias would have left about 134.
     - medium
     - The sensor's signal pins are on M5 on its north and south edges,
       facing channel B, and its VDDA and VSSA via stacks stand in one row.
       Crossings are booked against an 80% ceiling, and the ``hold`` wires to
       lanes 2 and 3 cross north to south on M5. The routed layouts crossed
       with more nets than the 138 planned (173 in run r11). The ceiling is
       now stated by its purpose, at most 80% of the tracks carrying a
       crossing, and the layout holds it: the global route gets 80% of the M6
       capacity there and the outer tenths are closed to M6. The closing
       layout has 137 tracks (73.3%) carrying crossings by 147 nets.
     - the top's global-route congestion over the sensor, the check that no
       signal runs on M1 to M4 over it, and the M6 track count of
       ``make check-design`` (run r23)
   * - 13
     - Strips wider than 12 um. A 14 um strip's rows are shorter than 14 um,
       so the tap command skips them, and cells beside the lanes' SRAM stacks
       lay more than 30 um from any tap.
     - medium
     - No top-level space is wider than 12 um, and the floorplan script places
       the taps of every top-level row.
     - the tap rule of ``signoff run --early`` and the placement check of the
       top
   * - 14
     - The VDDA and VSSA bumps are 25 um apart and the sensor's diagonal is
       18.4 um, so both cannot sit over the sensor.
     - medium
     - The pair takes two neighbouring bump sites on channel B, north and
       south of the sensor, with an M8 and M9 corridor along the channel. The
       two sites lost to VDD and VSS are counted inside the top's 2%.
     - the top's IR-drop run with the real bump sites as sources, on VDD,
       VSS, VDDA and VSSA
   * - 15
     - With ``vde_setup`` against the west edge, each descriptor and L1 port
       would meet a partition pin directly, with no room for the buffer that
       sign-off wants at every switching port.
     - medium
     - A 5 um strip on the west edge holds the port buffers.
     - the top's electrical check
   * - 16
     - A single alarm pulse. The catch flop was cleared only while its own
       synchronized output was low, and that output stays high as long as the
       flop is set, so the flop never cleared and ``hold`` stayed high for
       good.
     - high
     - The catch flop is cleared at an edge at which the second synchronizer
       stage is high, and its asynchronous set wins while the alarm is high.
       The second stage restarts the hold-off counter, and ``hold`` is the
       second stage ORed with the counter running.
     - ``test=alarm``, which checks the release after the hold-off
   * - 17
     - An AXI reset shorter than a sensor access. The reference side still
       finishes the old access, and the next access after the release could
       take its acknowledge and data as its own answer.
     - high
     - The AXI reset sets a recovery flag that stays until the reference side
       has echoed it through its synchronizers and ended the old access.
       Sensor accesses answer SLVERR meanwhile, and no request is sent before.
     - ``test=reset_axi``, with a short reset inside a sensor access and an
       access in the first cycle after release
   * - 18
     - A reset synchronizer's output asserts asynchronously, so registers with
       synchronous resets saw their reset change at any time in the cycle,
       and a multi-bit state could be left half reset.
     - medium
     - Two plain flops follow each reset synchronizer, so every synchronous
       reset asserts on a clock edge. The AXI pair is clocked from ``clk``,
       because it times the divider's hold in a reset of both domains.
     - sign-off timing of the reset paths, and ``test=reset_core``,
       ``test=reset_axi`` and ``test=reset_ref``
   * - 19
     - A core reset shorter than the L1 latency. A rule that discards returns
       only while ``rst_n`` is asserted lets a read due after the release
       return into a slot that has been requested again, where it is taken as
       data.
     - high
     - The L1 cancels every read requested before ``rst_n`` is released,
       including reads requested in the edges after it fell and reads due
       after the release, and serves only requests made after the release,
       as the interface states.
     - ``test=reset_core``, with a reset shorter than the L1 latency
   * - 20
     - The setup partition at its real height of 421 um, with the line buffer
       35 um south of channel C. The logic south of the banks must reach the
       east pins across the bank band, where only the crossbar channel and M5
       and M6 over the SRAMs are free, and the global route fails with 19,034
       to 201,505 overflowing edges at widths of 48 to 64 um.
     - high
     - The banks stand at the south end and the partition is at least 56 um
       wide. The bank read of cycle 1 then spans up to about 210 um, and the
       east port registers are held within 6 um of their pins. The
       utilization falls to about 45%, below the requirement's 62% start,
       because no arrangement at 48 um routes (runs r04 and r12), and both
       die-area goals stay open.
     - the global route of ``vde_setup`` at each width (run r12) and its
       slack after repair and at sign-off
   * - 21
     - The power-on reset. The divider's toggle flop is held low about six
       ``clk`` edges into a reset of both domains, timed by registers that
       power up in any state, so it can be held before the ``clk_axi``
       registers have taken their reset on any edge. They then keep their
       power-up values through the reset, and ``axi_awready`` or
       ``axi_rvalid`` can be high while the logic behind them is in reset.
       The four-state check found the AXI outputs unknown until 4 ``clk``
       cycles after the release.
     - high
     - While the toggle flop is held, a clock gate passes ``clk`` to
       ``clk_axi`` through an OR gate ahead of the divider's buffer, so the
       ``clk_axi`` registers take their reset at the ``clk`` rate. The gate
       opens a cycle after the toggle flop is held and closes before it
       toggles again. The toggle flop is still held only in a reset of both
       domains, so row 6 stands. An enable on the outputs, cleared
       asynchronously, was tried first and failed timing (run r08).
     - ``tb/check_x.sh``, ``test=reset_core`` and ``test=reset_axi``, and
       run r40. The divider was replaced by that of row 22, which keeps the
       hold at the ``clk`` rate.
   * - 22
     - Any path from ``clk`` to ``clk_axi`` in zero-delay simulation. The
       toggle flop's output rises a delta cycle after ``clk``, so at an edge
       where both clocks rise a ``clk_axi`` register takes the new value of a
       ``clk`` register, where the layout gives it the old one. The first
       AXI4-Lite request after a reset was taken at the sixth ``clk`` edge in
       simulation and at the seventh in the layout, and no other function was
       checked for the difference.
     - high
     - ``clk_axi`` is ``clk`` passed through a clock gate whose enable
       register alternates every cycle and is held at 1 in a reset of both
       domains, so both clocks rise in the same simulation step.
       ``clk_axi_phase`` is the enable register. The generated clock is
       declared with the edges 1, 2 and 5 of ``clk`` on the buffer after the
       gate, and the gate's test enable is tied low so that ``clk_axi`` stays
       divided in ``shift``. The review of the change found two faults, both
       mended in it: the scan chain walk traced ``clk_axi`` through the gate
       to ``clk`` and would have sampled chain 1 at the wrong rate (it now
       stops at the divider's buffer), and the top's clock balancing looked
       for the toggle flop (it now takes the gate by name, and the toggle
       flop's hold buffers go). Its points on the specification, interface,
       integration notes and constraint comments went into the same change.
       It found no fault in the phase's meaning, the reset sequencing, glitch
       freedom, the 25% duty cycle, scan, static timing of the generated
       clock or the simulation order, each tried in simulation or timing.
     - the edge check of the first access after each reset, a status read
       and ``axi_irq`` in RTL and on the final netlists (``make edges``),
       ``test=reset_axi``, ``tb/check_x.sh`` and the scan shift of the top
   * - 23
     - A spare flop hung on the nearest clock net. Beside the register file
       that net can be the read-data clock gate's output, so a spare used for
       an IRQ_STATUS bit would drop every event outside a read, and one on
       ``clk`` would see the clear strobe at both ``clk`` edges of a
       ``clk_axi`` cycle. Spare flops with tied scan pins leave the ECO's new
       registers off every chain.
     - high
     - Every spare flop is clocked from the free ``clk``, ``clk_axi`` or
       ``clk_ref`` net, never a clock gate's output, has D tied and is
       stitched into its clock's chain, and an ECO uses a spare flop only on
       its own clock.
     - the floorplan check's spare rule (clock root, no clock gate, on a
       chain, D tied) and the scan shift of the base with spares, run r28
   * - 24
     - ``make signoff``, the hand-off and the top's own checks read the
       top's base build and the frozen RTL, so a clean run would check and
       ship the base and never the ECO'd top, and the die-area row listed
       under the top's name would not cover the ECO's configuration.
     - high
     - One make variable for the top's build and one for the RTL, set to the
       ECO's outputs and the patched copy, and the die-area miss listed under
       the ECO configuration's name too.
     - ``TOP_BUILD`` and ``TOP_RTL`` in the Makefile, which ``make signoff``
       sets for the ECO's own checks and hand-off, and the row
       ``brent_vde_eco:goals:die_area_um2``; the ECO's layout check, scan
       shift and edge check of run r30 read the ECO top
   * - 25
     - Spares in every level: about 24 groups and 48 new clock sinks after
       global placement would move the lane, which is signed off with
       +0.7 ps of setup and +0.6 ps of hold, for a change that touches only
       the top.
     - high
     - Spares go into the top's base alone. The partitions keep their release
       1.0 layouts and views.
     - the base with spares built on the partitions' release 1.0 databases,
       byte-equal to run r25's (runs r26 and r28)
   * - 26
     - RELEASE set only at the end of the hold-off: ``rst_n`` alone during a
       hold-off clears ``hold``, and no interrupt follows. With HOLD_OFF at
       256, a second alarm can set ALARM and RELEASE on the same ``clk_axi``
       edge, so software must still read STATUS.HOLD.
     - medium
     - RELEASE is set by any fall of ``hold`` as sampled by a ``clk_axi``
       register that only ``axi_rst_n`` resets, a core reset included, and an
       ALARM event clears it.
     - ``test=release`` (two alarms one hold-off apart, and ``rst_n`` alone
       during a hold-off) on the patched RTL (``make eco-bench``)
   * - 27
     - The planned frozen table kept no wires or clock sinks, the usual ECO
       round removes fill and runs detailed placement, which a metal-only
       change forbids, and the router also moves neighbouring wires, among
       them the ``clk`` trunk along channel B.
     - medium
     - The frozen table also keeps the clock tree. The ECO routes only the
       changed nets with the clock nets held, without filler removal or
       detailed placement, and insertion delay and flat timing run on the
       ECO'd top.
     - the ECO's route in a scratch session that holds every other net
       (Brent-VDE Specification, section 11.7), ``make eco-wires`` (only the
       41 changed nets differ from the base's final DEF, run r30) and its
       case with a moved clock wire, and sign-off's frozen check (base
       layers and clock tree) in run r30
   * - 28
     - HOLD_OFF = 0, short alarm pulses in cycles 1 and 5. ``hold`` is high
       for one ``clk`` cycle only, between two ``clk_axi`` edges, so ALARM is
       set but no fall is sampled. An ALARM event that clears RELEASE then
       leaves RELEASE at 0 while issue runs, and a driver that waits for it
       hangs. A cycle model lost RELEASE in 724 of 5,032 pulse patterns.
     - high
     - At a ``clk_axi`` edge that sees the ALARM event, RELEASE takes the
       inverse of the live ``hold`` instead of clearing, so RELEASE set always
       means that issue has resumed since the last alarm.
     - ``test=release``, two pulses 1 to 6 cycles apart with HOLD_OFF = 0 in
       both ``clk_axi`` phases, on the patched RTL
   * - 29
     - The plan left open the edge at which RELEASE is set (one sampling flop
       or two differ by a ``clk_axi`` cycle, and need opposite priorities on
       one edge), whether the trigger is the ALARM event or the bit's rise,
       the sampler's reset value, the timing after ``rst_n`` and the reserved
       bits. A reference model could not be written.
     - medium
     - The Brent-VDE Interface (release 1.1, section 4.3) gives one sampling
       flop reset to 0, the first ``clk_axi`` edge at which ``hold`` is low
       after one at which it was high, the ALARM event as the trigger, the
       edges after ``rst_n`` and the reserved bits, with a row for each
       collision where requests meet.
     - the exact-edge checks of ``test=release`` and its reference model, on
       the patched RTL
   * - 30
     - RELEASE is a sampled level, the first IRQ_STATUS source that
       ``clk_axi`` can miss: with ``hold`` low for one ``clk`` cycle the bit
       is set in one ``clk_axi`` phase and not in the other, and ``axi_irq``
       can now fall without a clear. Both contradicted section 4.1.
     - medium
     - Section 4.1 says when a one-cycle low is seen and that an ALARM event
       can drop ``axi_irq`` without a clear. The bench accepts either outcome
       where the specification allows both.
     - ``test=release`` (``axi_irq`` against each enable, the fall without a
       clear), on the patched RTL
   * - 31
     - No spare group was sized for the ECO that they are placed for, which
       takes 3 ``clk_axi`` flops and about 23 gates beside the register file
       by a hand mapping.
     - medium
     - The group's contents follow from that mapping (Brent-VDE
       Specification, section 11.6), and the spare script stops unless the
       groups within 25 um of the register file hold at least 4 ``clk_axi``
       flops, 12 inverters, 6 NOR2, 4 NAND2 and 3 AOI22.
     - the base placement of run r28: 4 groups beside the register file with
       8 ``clk_axi`` flops
   * - 32
     - The groups beside the sensor interface could not serve it: it runs on
       ``clk_ref``, and spare flops were allowed only on ``clk`` and
       ``clk_axi``.
     - low
     - Groups hold flops on every free clock of the registers in their
       reach, ``clk_ref`` included, on chain 2.
     - the floorplan check of run r28 (10 ``clk_ref`` spare flops, chain 2
       holds 57)
   * - 33
     - The ECO's new cells hang on long existing nets (``hold``, the AXI
       reset, ``alarm_event``), which an ECO round destroys and reroutes, and
       the frozen check compares cells, not wires, so a moved clock wire
       passes it.
     - medium
     - The ECO takes ``hold`` and the reset from leaf nets beside the
       register file, lists every existing net that it touches, and holds
       the clock nets while it routes. Insertion delay, skew and the alarm's
       paths on the ECO'd top cover the wires.
     - the ECO map's leaf rule (``hold`` from a leaf with 3 loads, none a
       lane's; the reset from two buffer leaves), its report of the 13
       existing nets it changed, ``make eco-wires``, and insertion delay,
       skew and the alarm's paths on the ECO top (run r30)
   * - 34
     - The plan sent only some of the top's own checks to the ECO'd top, so
       SLVT share, utilization, the sensor keep-out, the summed IR drop and
       the floorplan and scan check would still read the base.
     - low
     - Every own check of the top takes the ECO'd top through the same make
       variable.
     - ``make signoff``, which runs every own check of the top on the ECO
       top too; the ECO's layout check, scan shift and edge check in run
       r30
   * - 35
     - Sizing and repair could remove or resize a spare flop, since the usual
       guard, dont_touch, stops the tree builder on a flop.
     - low
     - Spare gates, tie cells and tie nets are set dont_touch when they are
       created, the spare flops after the tree, and every spare is held at
       its place from the tree on. The layout check compares each spare's
       master and place with the placed layout.
     - the layout check of run r28 (566 of 566 spares kept) and the layout
       case
   * - 36
     - A release 1.0 driver that writes IRQ_ENABLE = 0xFFFFFFFF, as reserved
       bits allowed, enables RELEASE on release 1.1 and never clears it, so
       ``axi_irq`` stays high after the first release.
     - low
     - The Brent-VDE Interface (release 1.1) states the change and a
       read-back of IRQ_ENABLE bit 2 that tells the releases apart.
     - ``test=release`` (IRQ_ENABLE written with all ones reads back 7)
