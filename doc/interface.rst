=====================
Brent-VDE Interface
=====================

1. Overview
===========

Brent-VDE takes triangle descriptors on a 256-bit port, reads their offset
arrays from L1 over a 64-byte request and return port, and delivers
micro-vertex positions on two 512-bit output streams. An AXI4-Lite port gives
access to status, interrupts, counters and the thermal and droop sensor's
registers. The formats of descriptors, offsets and output records, and the
arithmetic, are defined in the Brent-VDE Specification (sections 4 and 5).

The ports are grouped by interface as below. A budget is the external delay
outside the block, counted from the mean clock arrival at the registers, with
a ``BUFx2_ASAP7_75t_R`` driver on each input and a 5 fF load on each output.

=================== ========================== ============= ======== =====
Interface           Prefix                     Clock         Budget   Edge
=================== ========================== ============= ======== =====
descriptors         ``desc_``                  ``clk``       286 ps   west
L1 request          ``l1_req_``                ``clk``       357 ps   west
L1 return           ``l1_rsp_``                ``clk``       357 ps   west
output streams      ``out0_``, ``out1_``       ``clk``       321 ps   east
AXI4-Lite           ``axi_``                   ``clk_axi``   786 ps   south
divided clock phase ``clk_axi_phase``          ``clk``       321 ps   south
clocks and resets   none                       asynchronous           south
test                ``scan_``, ``test_mode``   chain clock   1.0 ns   south
=================== ========================== ============= ======== =====

The test budget applies in the ``shift`` mode, with each chain's ports timed
on that chain's clock. ``out0`` leaves in the north half of the east edge.

2. Common rules
===============

Every valid and ready interface transfers at a rising ``clk`` edge at which
valid and ready are both high. A valid, once high, stays high with a stable
payload until the transfer, except that a reset of the sending side drops it.

No port accepts a transfer while the logic behind it is in reset. Every reset
reaches the logic through a synchronizer and registers, and no output is gated
by a reset asynchronously. ``desc_ready``, ``l1_req_valid``, ``l1_rsp_ready``,
``out0_valid`` and ``out1_valid`` fall by the third ``clk`` edge after
``rst_n`` is asserted, when the logic behind them enters its synchronous reset,
and stay low until that logic leaves reset. A transfer taken in those edges is
discarded by the reset. The AXI4-Lite ready and valid outputs fall at the first
rising edge of ``clk_axi`` after the second ``clk`` edge after ``axi_rst_n`` is
asserted, which is at most four ``clk`` cycles. The block's behaviour under
each reset alone is given in the specification (section 8).

3. Top ports
============

3.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

================= === ===== =========================================================
Port              Dir Width Meaning
================= === ===== =========================================================
``clk``           in  1     main clock, 714 ps in ``func``, 5.0 ns in ``shift``
``clk_ref``       in  1     sensor reference clock, 10 ns, asynchronous to ``clk``
``rst_n``         in  1     core reset, active low, asserted asynchronously
``axi_rst_n``     in  1     AXI4-Lite reset, active low, asserted asynchronously
``ref_rst_n``     in  1     reference-side reset, active low, asserted asynchronously
``clk_axi_phase`` out 1     high in each ``clk`` cycle that ends on a rising edge of
                            ``clk_axi``, from a register on ``clk``
``test_mode``     in  1     0 in ``func``, 1 in ``shift``
``scan_en``       in  1     0 in ``func``, 1 in ``shift``
``scan_in``       in  8     chain inputs (section 3.6)
``scan_out``      out 8     chain outputs (section 3.6)
================= === ===== =========================================================

A reset may be asserted at any time and for any length. It is released through
a synchronizer, so its release need not meet any timing at the port. At
power-up all three resets must be asserted together, with ``rst_n`` and
``axi_rst_n`` held for at least 8 ``clk`` cycles. ``clk_axi`` is ``clk``
divided by 2 inside the block, and an AXI4-Lite master clocked by ``clk``
launches and samples on the ``clk`` edges that end a cycle in which
``clk_axi_phase`` is high. The phase keeps running through a reset of either
``rst_n`` or ``axi_rst_n`` alone. While both are asserted the divider may be
held, and ``clk_axi`` then follows ``clk``, so ``clk_axi_phase`` is high in
every cycle. The AXI4-Lite outputs are low from the ninth ``clk`` edge of the
power-on reset on, and ``clk_axi_phase`` is defined from then on.

3.2 Descriptor port
-------------------

The descriptor port's signals are listed below.

============== === ===== ======================================================
Port           Dir Width Meaning
============== === ===== ======================================================
``desc_valid`` in  1     a beat is offered
``desc_ready`` out 1     the block takes the beat
``desc_last``  in  1     marks beat 2 of a descriptor
``desc_data``  in  256   the beat (specification, section 4.1)
============== === ===== ======================================================

A descriptor is three beats, beat 0 first, and ``desc_last`` is high on the
third. The queue counts the beats itself, so ``desc_last`` is checked by an
assertion in simulation and not read by the logic. ``desc_ready`` is low while
the 64-entry queue is full, and it also drops for two cycles at a time so that
the queue can be read, which limits intake to one descriptor per five cycles.
Beats of a descriptor may be separated by idle cycles. A core reset empties
the queue, so every triangle not yet fully delivered is lost, including beats
taken in the edges after ``rst_n`` falls. The sender must send such triangles
again, from beat 0, after the release. Triangle identifiers must be unique
among the triangles in flight, because an output record carries only the
identifier and the index.

3.3 L1 request and return
-------------------------

The L1 request and return signals are listed below.

================ === ===== =====================================================
Port             Dir Width Meaning
================ === ===== =====================================================
``l1_req_valid`` out 1     a line read is requested
``l1_req_ready`` in  1     the L1 takes the request
``l1_req_addr``  out 34    byte address of the 64-byte line, bits [5:0] zero
``l1_req_tag``   out 8     line-buffer slot that the line is for
``l1_rsp_valid`` in  1     a line is returned
``l1_rsp_ready`` out 1     high except during a core reset and the cycle after it
``l1_rsp_tag``   in  8     the request's tag
``l1_rsp_data``  in  512   the line, byte 0 in bits [7:0]
================ === ===== =====================================================

A read is requested when the L1 takes it on the port. The L1 returns exactly
one line for every request, with the request's tag, after any latency and in
any order, but at the earliest in the cycle after it took the request. The
block never issues a tag again while a read of that tag is outstanding. Two
requests may carry the same address with different tags, and they are
separate reads. ``l1_rsp_ready`` is low only during a core reset and in the
first cycle after it, so a return is never held off in operation.

While ``l1_req_ready`` is high, requests are at least two cycles apart. After
``l1_req_ready`` has been low, up to three can be taken in consecutive cycles.
Every return closes the line buffer's banks to reads for a cycle, so an L1 that
sends more than about 50 returns in consecutive cycles pauses the lanes.

When ``rst_n`` is asserted, the L1 must cancel every read requested on this
port before ``rst_n`` is released. That includes reads requested in the edges
after ``rst_n`` fell and reads that would return after the release. The L1
serves only requests made after the release. A tag requested before the reset
can be requested again right after it, and an old return on that tag would be
taken as the new line's data. This rule is checked by a testbench run whose
reset is shorter than the L1 latency.

A return whose tag is a slot that awaits no line (never requested, or already
filled) is taken and dropped. That includes a return taken before the L1 took
the request for its tag, or at the same edge. It pulses the setup partition's ``stale_drop``,
increments DROP_COUNT and sets IRQ_STATUS.DROP, and no output changes.

3.4 Output streams
------------------

The two output streams have the signals below, with ``N`` 0 or 1.

=============== === ===== =========================================================
Port            Dir Width Meaning
=============== === ===== =========================================================
``outN_valid``  out 1     a beat is offered
``outN_ready``  in  1     the receiver takes the beat
``outN_keep``   out 4     record j of the beat is valid where bit j is 1
``outN_data``   out 512   up to four output records, record j in bits [128j+127:128j]
=============== === ===== =========================================================

``out0`` carries the records of lanes 0 and 1, and ``out1`` those of lanes 2
and 3. ``keep`` is 0001, 0011, 0111 or 1111, because records fill a beat from
slot 0, and slots whose keep bit is 0 carry undefined data. A beat leaves when
it holds four records, or when it holds fewer, both lanes' input buffers are
empty and no record was added in the previous cycle. The records of one
triangle appear on one stream, in index order. The order across triangles is
free, and records of two triangles may share a beat. The output record format
is given in the specification (section 4.6). A receiver may hold ready low for
any time, and the lanes then stop issuing once their output queues are full.

3.5 AXI4-Lite
-------------

The AXI4-Lite port is on ``clk_axi`` and has the signals below.

================ === ===== ==========================================================
Port             Dir Width Meaning
================ === ===== ==========================================================
``axi_awvalid``  in  1     write address valid
``axi_awready``  out 1     write address taken
``axi_awaddr``   in  12    write byte address
``axi_wvalid``   in  1     write data valid
``axi_wready``   out 1     write data taken
``axi_wdata``    in  32    write data
``axi_wstrb``    in  4     byte strobes
``axi_bvalid``   out 1     write response valid
``axi_bready``   in  1     write response taken
``axi_bresp``    out 2     OKAY (00) or SLVERR (10)
``axi_arvalid``  in  1     read address valid
``axi_arready``  out 1     read address taken
``axi_araddr``   in  12    read byte address
``axi_rvalid``   out 1     read data valid
``axi_rready``   in  1     read data taken
``axi_rresp``    out 2     OKAY (00) or SLVERR (10)
``axi_rdata``    out 32    read data
``axi_irq``      out 1     interrupt, level, from a register
================ === ===== ==========================================================

A write is taken only when both ``axi_awvalid`` and ``axi_wvalid`` are high,
and ``axi_awready`` and ``axi_wready`` rise together for one cycle. Ready
rises in the cycle after the request is seen. The block takes one write and
one read at a time, and the next is taken only after the previous response has
been accepted. A read and a write can be taken in the same cycle. Register
reads answer in the cycle after they are taken. Sensor-window accesses answer
once the reference side has finished them, which takes several ``clk_ref``
cycles (section 5). After ``axi_rst_n`` is released, the AXI logic leaves
reset at the fourth ``clk`` edge that samples it high (one edge later when the
release falls inside the synchronizer's setup window). After a reset shorter
than two ``clk_axi`` cycles, or one during which the divider was held, it
leaves reset later, because it first takes the reset on two rising edges of
the divided ``clk_axi``. A request that waits at the port is taken at the
second rising edge of ``clk_axi`` after the edge at which the logic leaves
reset. That is the seventh or eighth ``clk`` edge after the release, and at
most the twelfth after a short reset or one during which the divider was held.

Addresses are word aligned, and ``axi_awaddr[1:0]`` and ``axi_araddr[1:0]``
are ignored. A read of an address outside the register map answers SLVERR with
read data 0, and a write there answers SLVERR and changes nothing. A write to
a read-only register answers OKAY and changes nothing. Read-write registers
honour ``axi_wstrb`` for each byte. ``axi_irq`` is the registered OR of
IRQ_STATUS and IRQ_ENABLE.

3.6 Scan
--------

The eight scan chains are listed below. The partitions' chains pass through
the top's ports.

====== =============================== =========== =====================================
Chain  Contents                        Clock       Ports
====== =============================== =========== =====================================
0      top registers                   ``clk``     ``scan_in[0]``, ``scan_out[0]``
1      top registers                   ``clk_axi`` ``scan_in[1]``, ``scan_out[1]``
2      top registers                   ``clk_ref`` ``scan_in[2]``, ``scan_out[2]``
3      ``u_setup``                     ``clk``     ``scan_in[3]``, ``scan_out[3]``
4 to 7 ``u_lane0`` to ``u_lane3``      ``clk``     ``scan_in[4..7]``, ``scan_out[4..7]``
====== =============================== =========== =====================================

In ``shift`` every chain shifts one bit for each rising edge of its clock. The
synchronizers' first stages, the reset synchronizers, the alarm's catch flop
and the divider are not on any chain.

4. Registers
============

4.1 Register map
----------------

The registers are 32 bits wide at byte addresses, as below. Reserved bits read
0 and ignore writes.

============== ============== ====== ============ ===========================================================
Address        Name           Access Reset        Contents
============== ============== ====== ============ ===========================================================
0x000          ID             RO     0x42564445   block identifier ("BVDE")
0x004          STATUS         RO     (live)       bit 0 HOLD, bit 1 CORE_RESET, bit 2 REF_RESET
0x008          IRQ_STATUS     W1C    0            bit 0 ALARM, bit 1 DROP
0x00C          IRQ_ENABLE     RW     0            bits 1:0, enables for IRQ_STATUS
0x010          HOLD_OFF       RW     256          bits 15:0, release hold-off in core cycles
0x014          DROP_COUNT     RO     0            dropped L1 returns since core reset, saturating
0x018          ALARM_COUNT    RO     0            rising edges of ``hold`` since core reset, saturating
0x01C          UVERT_COUNT    RO     0            records delivered on ``out0`` and ``out1`` since core
                                                  reset, wrapping
0x020          TRI_COUNT      RO     0            ``record_done`` pulses of all lanes since core reset,
                                                  wrapping
0x100 + 4a     SENSOR[a]      RW     (sensor)     sensor register a (0 to 15) in bits 15:0
============== ============== ====== ============ ===========================================================

IRQ_STATUS, IRQ_ENABLE and HOLD_OFF are reset by ``axi_rst_n``, and the four
counters by ``rst_n``. The counters live on ``clk`` and are read directly,
because ``clk`` and ``clk_axi`` are one tree. A counter includes an event at
most two ``clk`` cycles after it (UVERT_COUNT counts a beat one cycle after its
transfer). Events for IRQ_STATUS are stretched over two ``clk`` cycles, so the
``clk_axi`` side never misses one, and ``axi_irq`` follows IRQ_STATUS by one
``clk_axi`` cycle.

4.2 Fields
----------

The register fields are defined below.

=================== ===================================================================
Field               Meaning
=================== ===================================================================
STATUS.HOLD         lane issue is held (the ``hold`` signal of the lanes)
STATUS.CORE_RESET   the core is in reset
STATUS.REF_RESET    the reference side is in reset, as seen through its synchronizer
IRQ_STATUS.ALARM    set on each rising edge of ``hold``
IRQ_STATUS.DROP     set when an L1 return is dropped
HOLD_OFF            cycles that ``hold`` stays high after the synchronized alarm falls
=================== ===================================================================

Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it. An event
in the same cycle as the clear wins, so the bit stays set. A new HOLD_OFF value
is used from the next time the synchronized alarm is high, and a count already
running is not changed.

A core reset holds back ALARM and ALARM_COUNT. If ``hold`` is high when the
core leaves reset, that counts as one rising edge, and a rise and fall of
``hold`` during the reset is not counted.

5. Sensor window
================

The sensor's 16 registers appear at 0x100 to 0x13C, one in bits 15:0 of each
word, with bits 31:16 reading 0. An access is passed to the sensor over a
request and acknowledge handshake between ``clk_axi`` and ``clk_ref``. The
sensor's registers are listed below.

======= ============= ====== ==============================================
Index   Name          Access Contents
======= ============= ====== ==============================================
0       TEMP          RO     temperature
1       DROOP         RO     droop
2       TEMP_LIMIT    RW     temperature limit
3       DROOP_LIMIT   RW     droop limit
4       CONFIG        RW     configuration
5       STATUS        RO     bit 0 alarm, bits 15:1 read 0
6 to 15 none                 read 0, writes ignored
======= ============= ====== ==============================================

The sensor has no reset, so its RW registers hold no defined value after
power-up or a scan test, in the model too. Software must write TEMP_LIMIT,
DROOP_LIMIT and CONFIG before it relies on them.

A write to the sensor must set both ``axi_wstrb[1]`` and ``axi_wstrb[0]``. A
write with neither is answered OKAY and not sent, and a write with only one
answers SLVERR and is not sent. ``axi_wstrb[3:2]`` are ignored.

One sensor access is in progress at a time. A second sensor access waits, with
its ready low, until the first has been answered. A sensor access is answered
SLVERR at once, with read data 0 and without reaching the sensor, while:

- the reference side is in reset, as seen through its synchronizer
- the AXI side is recovering from its own reset

After ``axi_rst_n`` is released, the AXI side raises a recovery flag, which
stays until the reference side has echoed it through its synchronizers and
ended any access left over from before the reset. No request is sent before,
and the recovery typically takes about 4 ``clk_ref`` cycles. After a reset of
either side, a new request is sent only once the acknowledge is seen low, and
the reference side serves a request only after it has seen the request low.
An access after a short reset of either side therefore never receives the
answer of an access from before it. A sensor access takes 4 to 8 ``clk_ref``
cycles from the edge that takes it to its response, and a write taken in the
same cycle as a sensor read up to 16, because it is sent after the read.

6. Where requests meet
======================

The table below gives the outcome wherever two requests can meet on one
address or resource.

=============================================== =========================================================================
Case                                            Outcome
=============================================== =========================================================================
AXI read and write of one register, taken in    Both are performed. The read returns the value from before the write.
one cycle
AXI read and write of one sensor register,      Both are performed. The read is sent to the sensor first and returns the
taken in one cycle                              value from before the write.
W1C of an IRQ_STATUS bit in the cycle that its  The event wins and the bit stays set.
event sets it
Two sensor-window accesses                      The second waits until the first has been answered.
Sensor access while the reference side is in    SLVERR at once, read data 0, the sensor is not accessed.
reset
Reference side enters reset during a sensor     The access ends with SLVERR and read data 0. A write may or may not have
access                                          reached the sensor.
Sensor access while the AXI side recovers from  SLVERR at once, read data 0, the sensor is not accessed.
its reset
L1 return and lane reads on one bank in one     The return writes all eight banks. The reads of that cycle wait and are
cycle                                           made in a later cycle. Nothing is visible at the ports but the timing.
Two lanes reading one bank in one cycle         The lanes take turns round robin, so the order between lanes is free.
                                                Each lane's own order is kept.
Return for a slot that awaits no line           Taken, dropped and counted (section 3.3). Like any return it closes the
                                                banks for its cycle.
Return of a read requested before ``rst_n``     Not allowed. The L1 must cancel every such read, including those due
was released                                    after the release.
Two requests for one L1 address                 Separate reads with different tags, each returned once.
Records of two lanes in one cycle on one stream Both are packed, lane 0's record or lane 1's (2 or 3 on ``out1``) first.
                                                The order across triangles is free.
=============================================== =========================================================================

7. Partition ports
==================

7.1 Setup and fetch
-------------------

``vde_setup`` has ``desc_*`` and ``l1_*`` on its west edge, wired to the top's
ports through port buffers, and every other port on its east edge at channel
C. Its other ports are listed below, with ``K`` from 0 to 3.

================== === ===== ============================================================
Port               Dir Width Meaning
================== === ===== ============================================================
``clk``            in  1     main clock
``rst_n``          in  1     synchronized core reset from a top register
``scan_en``        in  1     scan enable
``scan_in``        in  1     chain 3 input
``scan_out``       out 1     chain 3 output
``feedK_valid``    out 1     an item for lane K
``feedK_kind``     out 1     0 frame beat, 1 offset word
``feedK_last``     out 1     beat 11 of a record, or the triangle's last offset word
``feedK_data``     out 64    the item
``creditK_valid``  in  1     one input-FIFO entry of lane K freed
``sched_valid``    out 1     a set-up triangle waits for a lane
``sched_uverts``   out 12    its micro-vertex count
``sched_grant``    in  1     the waiting triangle is granted
``sched_lane``     in  2     to this lane, valid with ``sched_grant``
``stale_drop``     out 1     one-cycle pulse for each dropped L1 return
================== === ===== ============================================================

7.2 Lane
--------

``vde_lane`` has ``feed_*``, ``credit_valid``, ``record_done``, ``rst_n`` and
the scan ports on its bottom edge next to its inner (lower-left) corner, facing
channel C. ``hold`` and ``clk`` are on its left edge next to that corner,
facing channel B, and ``vtx_*`` on its top edge. Its ports are listed below.

================ === ===== ================================================================
Port             Dir Width Meaning
================ === ===== ================================================================
``clk``          in  1     main clock
``rst_n``        in  1     synchronized core reset from a top register
``scan_en``      in  1     scan enable
``scan_in``      in  1     chain input
``scan_out``     out 1     chain output
``hold``         in  1     no micro-vertex issues at the edge ending a cycle in which it is high
``feed_valid``   in  1     an item arrives
``feed_kind``    in  1     0 frame beat, 1 offset word
``feed_last``    in  1     beat 11 of a record, or the triangle's last offset word
``feed_data``    in  64    the item
``credit_valid`` out 1     registered pulse, one input-FIFO entry freed
``record_done``  out 1     registered pulse, a triangle's last micro-vertex has issued
``vtx_valid``    out 1     an output record is offered, from a register
``vtx_ready``    in  1     from a top register
``vtx_data``     out 128   the output record
================ === ===== ================================================================

Every partition output comes straight from a register. Every partition input
goes to a register, through at most the gates of its own handshake (for
example ``desc_valid`` and ``sched_grant``), except ``hold``, which passes
through a few gates to the lane's issue register. Each partition registers its
``rst_n`` once before it fans out, so the partition enters and leaves reset one
cycle after its ``rst_n`` port, and its outputs are low from the second edge
that samples ``rst_n`` low.

7.3 Feed bus and credits
------------------------

The feed bus has no ready. For each triangle, setup sends a lane exactly 12
frame beats, beat 0 first, and then ceil(U/2) offset words, and triangles
follow in the order granted to that lane. Setup starts with 16 credits for each
lane, spends one for each item, and gets one back for each ``creditK_valid``
pulse. The top passes each feed bus through two register stages and each
credit through two. The lane has 16 entries for items and never overflows,
because every item was sent against a credit. The lane ends a record on
``feed_last`` and counts a triangle's ceil(U/2) offset words from the level in
its record, so ``feed_last`` on an offset word is not needed by the lane.

7.4 Scheduler handshake
-----------------------

Setup holds ``sched_valid`` and ``sched_uverts`` from a register until it
samples ``sched_grant`` high, and it may present the next triangle from the
following edge. The top registers ``sched_grant`` and ``sched_lane``. It
grants only when it samples ``sched_valid`` high and some lane has a free
record slot (fewer than 64 triangles assigned and not yet ``record_done``). It
chooses the lane with the fewest outstanding micro-vertices, assigned and not
yet delivered on ``vtx_valid`` and ``vtx_ready``, and the lowest lane number on
a tie. It never grants in two consecutive cycles.

7.5 Lane output
---------------

``vtx_ready`` is a registered ready. A record transfers at an edge where
``vtx_valid`` and ``vtx_ready`` are both high, as usual. The top's input
buffer for each lane keeps enough room to accept every record offered while
``vtx_ready`` was high, so the lane never needs to see ready within the cycle.

8. Sensor macro
===============

The sensor ``thermal_droop_sensor`` (instance ``u_sensor``) is a 14 x 12 um
black box with the pins below.

=============== === ===== ========================================================
Pin             Dir Width Timing
=============== === ===== ========================================================
``clk``         in  1     the 100 MHz reference ``clk_ref``
``reg_req``     in  1     setup 120 ps and hold 40 ps to the rising edge of ``clk``
``reg_write``   in  1     as ``reg_req``
``reg_addr``    in  4     as ``reg_req``
``reg_wdata``   in  16    as ``reg_req``
``reg_rdata``   out 16    350 ps after the rising edge, valid in the cycle after a
                          sampled read request
``alarm``       out 1     asynchronous
``VDDA``        in  1     supply, M5, inside the outline
``VSSA``        in  1     ground, M5, inside the outline
=============== === ===== ========================================================

A write request is performed at the edge that samples it. ``reg_rdata`` holds
its value until the next sampled read request. The pin positions and layers
are listed in the sensor's pin-order table.
