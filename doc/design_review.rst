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
