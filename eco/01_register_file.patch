diff --git a/doc/interface.rst b/doc/interface.rst
index 96cc81f..cf48779 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -266,8 +266,8 @@ Address        Name           Access Reset        Contents
 ============== ============== ====== ============ ===========================================================
 0x000          ID             RO     0x42564445   block identifier ("BVDE")
 0x004          STATUS         RO     (live)       bit 0 HOLD, bit 1 CORE_RESET, bit 2 REF_RESET
-0x008          IRQ_STATUS     W1C    0            bit 0 ALARM, bit 1 DROP
-0x00C          IRQ_ENABLE     RW     0            bits 1:0, enables for IRQ_STATUS
+0x008          IRQ_STATUS     W1C    0            bit 0 ALARM, bit 1 DROP, bit 2 RELEASE
+0x00C          IRQ_ENABLE     RW     0            bits 2:0, enables for IRQ_STATUS
 0x010          HOLD_OFF       RW     256          bits 15:0, release hold-off in core cycles
 0x014          DROP_COUNT     RO     0            dropped L1 returns since core reset, saturating
 0x018          ALARM_COUNT    RO     0            rising edges of ``hold`` since core reset, saturating
@@ -282,9 +282,14 @@ IRQ_STATUS, IRQ_ENABLE and HOLD_OFF are reset by ``axi_rst_n``, and the four
 counters by ``rst_n``. The counters live on ``clk`` and are read directly,
 because ``clk`` and ``clk_axi`` are one tree. A counter includes an event at
 most two ``clk`` cycles after it (UVERT_COUNT counts a beat one cycle after its
-transfer). Events for IRQ_STATUS are stretched over two ``clk`` cycles, so the
-``clk_axi`` side never misses one, and ``axi_irq`` follows IRQ_STATUS by one
-``clk_axi`` cycle.
+transfer). The ALARM and DROP events are stretched over two ``clk`` cycles, so
+the ``clk_axi`` side never misses one. RELEASE is instead taken from the level
+of ``hold`` as sampled at each rising edge of ``clk_axi``, so a low of ``hold``
+that lasts one ``clk`` cycle may or may not set it, depending on the phase of
+``clk_axi``. Such a low is seen only when ``clk_axi_phase`` is high in that
+cycle. ``axi_irq`` follows IRQ_STATUS by one ``clk_axi`` cycle. It can fall
+without a clear when an ALARM event clears RELEASE and no other enabled bit is
+set.
 
 4.2 Fields
 ----------
@@ -299,18 +304,61 @@ STATUS.CORE_RESET   the core is in reset
 STATUS.REF_RESET    the reference side is in reset, as seen through its synchronizer
 IRQ_STATUS.ALARM    set on each rising edge of ``hold``
 IRQ_STATUS.DROP     set when an L1 return is dropped
+IRQ_STATUS.RELEASE  set when ``hold`` falls, as sampled on ``clk_axi`` (section 4.3)
 HOLD_OFF            cycles that ``hold`` stays high after the synchronized alarm falls
 =================== ===================================================================
 
-Writing 1 to an IRQ_STATUS bit clears it, and writing 0 leaves it. An event
-in the same cycle as the clear wins, so the bit stays set. A new HOLD_OFF value
-is used from the next time the synchronized alarm is high, and a count already
-running is not changed.
+Writing 1 to an IRQ_STATUS bit with ``axi_wstrb[0]`` set clears it, and
+writing 0 leaves it. An event in the same cycle as the clear wins, so the bit
+stays set. A new HOLD_OFF value is used from the next time the synchronized
+alarm is high, and a count already running is not changed.
 
 A core reset holds back ALARM and ALARM_COUNT. If ``hold`` is high when the
 core leaves reset, that counts as one rising edge, and a rise and fall of
 ``hold`` during the reset is not counted.
 
+4.3 Hold release
+----------------
+
+Release 1.1 adds IRQ_STATUS.RELEASE and its enable, IRQ_ENABLE bit 2, so that
+software can wait for lane issue to resume instead of polling STATUS.HOLD. A
+register on ``clk_axi`` samples ``hold`` at every rising edge of ``clk_axi``.
+It is reset to 0 by ``axi_rst_n`` and is not reset by ``rst_n``. RELEASE is set
+by a release event, which occurs at the first rising edge of ``clk_axi`` at
+which ``hold`` is low after one at which it was high. That edge is 1 or 2
+``clk`` edges after the edge at which ``hold`` falls. Every fall of ``hold``
+counts, whether it ends a hold-off or comes from a core reset.
+
+At a rising edge of ``clk_axi`` at which an ALARM event is seen (an edge that
+sets ALARM), RELEASE is loaded with the inverse of ``hold`` instead. The
+trigger is the event, not a change of the ALARM bit, so this also happens while
+ALARM is already set. ``hold`` is normally high at that edge, and a new alarm
+then clears RELEASE.
+With HOLD_OFF at 0, chattering alarm pulses can raise ``hold`` for a single
+``clk`` cycle that the sampler misses, and RELEASE is then set by the ALARM
+event itself. RELEASE set therefore means that issue has resumed since the last
+ALARM event.
+
+A core reset alone during a hold-off clears the alarm's catch flop and the
+hold-off counter, while the sampler and RELEASE keep running. ``hold`` falls at
+the third ``clk`` edge after ``rst_n`` is asserted when the synchronized alarm
+is already low, and by the fifth otherwise, and the fall sets RELEASE. While the
+alarm itself stays high, the catch flop stays set and ``hold`` stays high
+through the reset.
+
+``axi_rst_n`` alone clears the sampler, RELEASE and IRQ_ENABLE, and does not
+change ``hold``. The first rising edge of ``clk_axi`` after the AXI logic leaves
+reset only samples ``hold``. A hold that is still high at that edge sets
+RELEASE when it later falls, and a fall of ``hold`` before that edge sets
+nothing.
+
+Bit 2 of IRQ_STATUS and IRQ_ENABLE was reserved in release 1.0, and ID is
+unchanged. A release 1.0 driver that writes the reserved bits of IRQ_ENABLE as
+1 (0xFFFFFFFF, for example) now enables RELEASE too. Such a driver never clears
+RELEASE, so ``axi_irq`` stays high after the first release. Drivers must write
+reserved bits as 0, and can recognize release 1.1 by writing 1 to IRQ_ENABLE
+bit 2 and reading it back.
+
 5. Sensor window
 ================
 
@@ -363,34 +411,36 @@ same cycle as a sensor read up to 16, because it is sent after the read.
 The table below gives the outcome wherever two requests can meet on one
 address or resource.
 
-=============================================== =========================================================================
-Case                                            Outcome
-=============================================== =========================================================================
-AXI read and write of one register, taken in    Both are performed. The read returns the value from before the write.
-one cycle
-AXI read and write of one sensor register,      Both are performed. The read is sent to the sensor first and returns the
-taken in one cycle                              value from before the write.
-W1C of an IRQ_STATUS bit in the cycle that its  The event wins and the bit stays set.
-event sets it
-Two sensor-window accesses                      The second waits until the first has been answered.
-Sensor access while the reference side is in    SLVERR at once, read data 0, the sensor is not accessed.
-reset
-Reference side enters reset during a sensor     The access ends with SLVERR and read data 0. A write may or may not have
-access                                          reached the sensor.
-Sensor access while the AXI side recovers from  SLVERR at once, read data 0, the sensor is not accessed.
-its reset
-L1 return and lane reads on one bank in one     The return writes all eight banks. The reads of that cycle wait and are
-cycle                                           made in a later cycle. Nothing is visible at the ports but the timing.
-Two lanes reading one bank in one cycle         The lanes take turns round robin, so the order between lanes is free.
-                                                Each lane's own order is kept.
-Return for a slot that awaits no line           Taken, dropped and counted (section 3.3). Like any return it closes the
-                                                banks for its cycle.
-Return of a read requested before ``rst_n``     Not allowed. The L1 must cancel every such read, including those due
-was released                                    after the release.
-Two requests for one L1 address                 Separate reads with different tags, each returned once.
-Records of two lanes in one cycle on one stream Both are packed, lane 0's record or lane 1's (2 or 3 on ``out1``) first.
-                                                The order across triangles is free.
-=============================================== =========================================================================
+============================================================= =========================================================================
+Case                                                          Outcome
+============================================================= =========================================================================
+AXI read and write of one register, taken in one cycle        Both are performed. The read returns the value from before the write.
+AXI read and write of one sensor register, taken in one cycle Both are performed. The read is sent to the sensor first and returns the
+                                                              value from before the write.
+W1C of an IRQ_STATUS bit in the cycle that its event sets it  The event wins and the bit stays set.
+ALARM event and release event at one ``clk_axi`` edge         ALARM and RELEASE are both set, since ``hold`` is low at that edge.
+ALARM event and W1C of RELEASE at one ``clk_axi`` edge        RELEASE takes the inverse of ``hold``, and the clear has no effect.
+Core reset during a hold-off                                  ``hold`` falls, which sets RELEASE (section 4.3).
+AXI reset while ``hold`` is high                              RELEASE and IRQ_ENABLE are cleared, and the fall of ``hold`` after the
+                                                              reset sets RELEASE (section 4.3).
+Fall of ``hold`` during an AXI reset                          Lost, and RELEASE stays 0 (section 4.3).
+Two sensor-window accesses                                    The second waits until the first has been answered.
+Sensor access while the reference side is in reset            SLVERR at once, read data 0, the sensor is not accessed.
+Reference side enters reset during a sensor access            The access ends with SLVERR and read data 0. A write may or may not have
+                                                              reached the sensor.
+Sensor access while the AXI side recovers from its reset      SLVERR at once, read data 0, the sensor is not accessed.
+L1 return and lane reads on one bank in one cycle             The return writes all eight banks. The reads of that cycle wait and are
+                                                              made in a later cycle. Nothing is visible at the ports but the timing.
+Two lanes reading one bank in one cycle                       The lanes take turns round robin, so the order between lanes is free.
+                                                              Each lane's own order is kept.
+Return for a slot that awaits no line                         Taken, dropped and counted (section 3.3). Like any return it closes the
+                                                              banks for its cycle.
+Return of a read requested before ``rst_n`` was released      Not allowed. The L1 must cancel every such read, including those due
+                                                              after the release.
+Two requests for one L1 address                               Separate reads with different tags, each returned once.
+Records of two lanes in one cycle on one stream               Both are packed, lane 0's record or lane 1's (2 or 3 on ``out1``) first.
+                                                              The order across triangles is free.
+============================================================= =========================================================================
 
 7. Partition ports
 ==================
diff --git a/rtl/top_axi_regs.sv b/rtl/top_axi_regs.sv
index ae57cea..34bc871 100644
--- a/rtl/top_axi_regs.sv
+++ b/rtl/top_axi_regs.sv
@@ -136,14 +136,18 @@ module top_axi_regs (
   //----------------------------------------------------------------------------
   // Registers
   //----------------------------------------------------------------------------
-  logic [1:0]  irq_status_q;
-  logic [1:0]  irq_enable_q;
+  logic [2:0]  irq_status_q;
+  logic [2:0]  irq_enable_q;
   logic [15:0] hold_off_q;
   logic        irq_q;
+  logic        hold_sample_q;
   logic        write_irq_status;
   logic        write_irq_enable;
   logic        write_hold_off;
   logic        write_known;
+  logic [2:0]  irq_clear;
+  logic        release_event;
+  logic        release_d;
 
   // Writes to read-only registers are ignored and answer OKAY.
   assign write_known      = write_word <= WORD_TRI_COUNT;
@@ -151,18 +155,29 @@ module top_axi_regs (
   assign write_irq_enable = write_fire && write_word == WORD_IRQ_ENABLE;
   assign write_hold_off   = write_fire && write_word == WORD_HOLD_OFF;
 
+  assign irq_clear = (write_irq_status && axi_wstrb[0]) ? axi_wdata[2:0] : 3'b000;
+
+  // Hold release
+  // An ALARM event loads RELEASE with ~hold rather than clearing it. With a
+  // HOLD_OFF of 0, hold can be high for one clk cycle between two samples,
+  // and no release event would follow it.
+  assign release_event = hold_sample_q & ~hold;
+  assign release_d     = alarm_event ? ~hold : (release_event | (irq_status_q[2] & ~irq_clear[2]));
+
   // A new event wins over a clear in the same cycle.
   always_ff @(posedge clk_axi) begin
     if (!rst_n) begin
-      irq_status_q <= 2'b00;
-      irq_enable_q <= 2'b00;
-      hold_off_q   <= 16'd256;
-      irq_q        <= 1'b0;
+      irq_status_q  <= 3'b000;
+      irq_enable_q  <= 3'b000;
+      hold_off_q    <= 16'd256;
+      irq_q         <= 1'b0;
+      hold_sample_q <= 1'b0;
     end else begin
-      irq_status_q <= (irq_status_q & ~((write_irq_status && axi_wstrb[0]) ? axi_wdata[1:0] : 2'b00))
-                    | {drop_event, alarm_event};
+      irq_status_q[1:0] <= (irq_status_q[1:0] & ~irq_clear[1:0]) | {drop_event, alarm_event};
+      irq_status_q[2]   <= release_d;
+      hold_sample_q     <= hold;
       if (write_irq_enable && axi_wstrb[0]) begin
-        irq_enable_q <= axi_wdata[1:0];
+        irq_enable_q <= axi_wdata[2:0];
       end
       if (write_hold_off && axi_wstrb[0]) begin
         hold_off_q[7:0] <= axi_wdata[7:0];
@@ -188,8 +203,8 @@ module top_axi_regs (
     case (read_word)
       WORD_ID:          read_value = BLOCK_ID;
       WORD_STATUS:      read_value = {29'd0, ref_in_reset, core_in_reset, hold};
-      WORD_IRQ_STATUS:  read_value = {30'd0, irq_status_q};
-      WORD_IRQ_ENABLE:  read_value = {30'd0, irq_enable_q};
+      WORD_IRQ_STATUS:  read_value = {29'd0, irq_status_q};
+      WORD_IRQ_ENABLE:  read_value = {29'd0, irq_enable_q};
       WORD_HOLD_OFF:    read_value = {16'd0, hold_off_q};
       WORD_DROP_COUNT:  read_value = drop_count;
       WORD_ALARM_COUNT: read_value = alarm_count;
