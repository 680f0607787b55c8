=========================
Brent-VDE Specification
=========================

1. Design
=========

Brent-VDE is the vector displacement expander of a ray-tracing GPU's shader
cluster. It takes base triangles, each with a displacement map of packed
offsets in memory, and delivers the object-space position of every
micro-vertex of the subdivided triangle to the BVH builder. One instance
serves each cluster, and the GPU carries 48.

The block is implemented in ASAP7 at 1.40 GHz (714 ps), with about 340,000
placed standard cells, 23 SRAM macros and one hard sensor macro. Four lanes
each produce one micro-vertex per two cycles, the half rate that the
requirements accept, so the block delivers 2 micro-vertices per cycle (2.8 G
per second). A lane built for one micro-vertex per cycle would double that,
but it does not fit one sign-off level (section 2).

A triangle of subdivision level L (0 to 6) is cut into N = 2^L segments per
edge and has U = (N+1)(N+2)/2 micro-vertices. For each micro-vertex the lane
evaluates the interpolated frame (position, normal and tangent), orthonormalizes
it by Gram-Schmidt, and adds the scaled and biased offset, rotated into that
frame, to the position.

2. Levels and units
===================

The design has three levels. The setup-and-fetch partition and the lane are
hardened and placed as macros in the top, and the four lanes are copies of one
block. The levels and their contents are listed below.

=============== ============= ====== ================================================ ============================= ========
Level           Module        Copies Units                                            Macros                        Cells
=============== ============= ====== ================================================ ============================= ========
top             ``brent_vde`` 1      scheduler, feed stages, two output merges,       ``thermal_droop_sensor``      30,000
                                     AXI4-Lite register file, sensor interface,
                                     clock divider, reset and alarm synchronizers
setup and fetch ``vde_setup`` 1      descriptor queue, setup, fetch, line buffer,     3 ``fakeram7_64x256``,        40,000
                                     crossbar, feed issue                             8 ``fakeram_256x64``
lane            ``vde_lane``  4      input FIFO, record store, issue, frame           3 ``fakeram7_64x256``         68,000
                                     evaluation, offset decode, Gram-Schmidt,
                                     rotation, position add, output queue
=============== ============= ====== ================================================ ============================= ========

The cell figures are the planning estimates. The ``cells`` limit of each level
is twice its estimate (60,000, 80,000 and 136,000), because synthesis settings
alone move the count by half.

The lane has one parameter, ``LANE_CYCLES``, which is the sizing parameter of
the design. With 1 a lane issues one micro-vertex per cycle. With 2 it issues
one every second cycle and shares each multiplier array between two halves of
the work, which halves its multipliers and its rate. The value is a default
inside ``vde_lane``, because the top instantiates the hardened block without
overrides. The trial synthesis counted the lane's cells at both values with
the same settings, as below (SS, mixed threshold voltages, registers kept,
714 ps).

=============== ========= ========= ==========
``LANE_CYCLES`` Cells     Registers SLVT share
=============== ========= ========= ==========
1               112,814   34,153    4.6%
2               75,387    23,427    4.7%
=============== ========= ========= ==========

The value whose count is nearest 68,000 is kept, and a value whose lane
synthesizes to more than 110,000 cells is excluded, because sign-off cannot
run a level that large. The value 1 is excluded, so the default is 2, and the
block's planned rate is 2 micro-vertices per cycle (2,000 per 1,000 cycles).
The run is recorded as r01 in the run records.

SRAMs, clock gates, synchronizers and the clock divider are instantiated only
through the wrappers ``sram_64x256``, ``sram_256x64``, ``clock_gate``,
``synchronizer``, ``reset_synchronizer`` and ``clock_divider``.

3. Data flow
============

3.1 Descriptor intake and setup
-------------------------------

A descriptor arrives on the descriptor port as three 256-bit beats, the third
marked by ``desc_last`` (section 4.1). Beat k is written to queue SRAM k at one
address, so the queue holds 64 descriptors in three ``sram_64x256``. Setup
reads the descriptors in order and forms a 768-bit frame record
(section 4.2), whose per-step deltas are the edge differences divided by N.
The division is an exact exponent change (section 5.3).

3.2 Scheduling
--------------

The scheduler in the top gives each set-up triangle to a lane that has a free
record slot. A lane has 64 slots, and a slot is taken at the grant and freed
by the lane's ``record_done`` pulse. Among the lanes with a free slot the
scheduler picks the one with the fewest outstanding micro-vertices (assigned
and not yet delivered), and the lowest lane number on a tie. It never grants
in two consecutive cycles, and setup presents the next triangle only from the
edge after a grant, so grants are at least three cycles apart. Each lane takes
its triangles in the order granted.

3.3 Fetch and line buffer
-------------------------

The line buffer holds 256 lines of 64 bytes (16 KB) in eight ``sram_256x64``
banks. Word w (0 to 7) of every line is in bank w, at the line's slot number.
Each lane owns a ring of 64 slots (slot = 64 x lane + index), used in order.

Fetch keeps one context for each lane, with a queue of that lane's triangles
(base line address and line count ceil(U/16)). The contexts take turns on the
L1 request port, round robin among those that have a triangle with lines still
to request and a free slot in their ring. A request carries the line's byte
address and its slot as the tag. Fetch issues at most every other cycle, to
leave bank reads a cycle between returns (section 6). A request that the L1
does not take waits on the port, and one more waits in a skid register, so
after ``l1_req_ready`` has been low up to three requests pass in consecutive
cycles. A level-6 triangle (135 lines) is larger than a ring, so a lane
streams it through its ring while the other lanes' contexts go on requesting.

Returns may come in any order. A slot awaits its line from the edge after the
L1 takes its request. A return writes all eight banks at the row given by its
tag and marks the slot filled. A return for a slot that awaits no line (never
requested, not yet taken by the L1, taken in the same cycle as the return, or
already filled) is dropped, and it pulses ``stale_drop``. A slot is freed when
its last word has been read.

3.4 Feed pipeline and credits
-----------------------------

Reads are planned, so nothing stalls between a bank address and a lane. In
each cycle the feed issue sends each lane at most one item: a frame beat, or
an offset word. It sends only while that lane holds a credit. An offset word
also needs its bank to be neither written by an L1 return nor claimed by
another lane in that cycle, and lanes in conflict take turns round robin.
Frame beats come from setup's record buffer and do not use the banks.

Every item takes the same register stages, shown below, so the credit loop is
the same for every lane.

===== ================================================== ============================================
Cycle Register                                           Place
===== ================================================== ============================================
0     bank address                                       ``vde_setup``
1     bank read through the 8-to-4 crossbar into the     ``vde_setup``, east edge at channel C
      output register
2     feed stage 1                                       top, channel C west of the sensor
3     feed stage 2                                       top, beside the sensor keep-out (west side
                                                         for lanes 0 and 2, east side for 1 and 3)
4     lane input register                                lane, inner corner
5     offset FIFO write, or record assembly register     lane
===== ================================================== ============================================

Each lane has 16 entries for feed items. Setup starts with 16 credits for each
lane, spends one for each item sent, and gets one back for each
``credit_valid`` pulse of that lane, which reaches it through two top register
stages. For an entry that is freed at once, the loop from a credit spent to
the same credit usable again is about ten cycles (four to the lane's input
register, one for the lane's credit register, two top stages, and the input
register and count in setup), so 16 entries keep one item per cycle flowing
with room to spare.

3.5 Lane
--------

Offset words go from the lane's input register into a 16-entry offset FIFO.
Frame beats never enter that FIFO. They go straight into the record store's
assembly register, and their entry is freed at once, so a triangle's frame
beats never wait behind the previous triangle's offset words. An offset word's
entry is freed once the micro-vertex that uses its upper half has issued, or
the triangle's last one. Every freed entry gives one ``credit_valid`` pulse.
Two entries can be freed in one cycle, so freed entries are counted and
returned at one pulse per cycle.

The record store holds 64 records in three ``sram_64x256``, written in arrival
order as a circular buffer. Because the SRAMs have no write mask, beats 4k to
4k+2 wait in a staging register and SRAM k is written with beat 4k+3. A record
counts as loaded at the edge that writes its third word. The next record is
read ahead into a prefetch register and taken at the edge that issues the
triangle's first micro-vertex, so consecutive triangles issue without a gap.

The lane issues one micro-vertex per ``LANE_CYCLES`` cycles, walking the
triangle row by row (section 4.4). A micro-vertex issues at an edge only if,
in the cycle before it, all of the following hold:

- ``hold`` is low
- fewer micro-vertices are in flight or queued than the output queue holds
- the triangle's record is loaded, or the triangle is already in progress
- the micro-vertex's offset word is at the head of the offset FIFO
- for ``LANE_CYCLES`` 2, the cycle is even, counted from the first edge out
  of reset

A cycle without issue travels down the pipe as an empty slot with its valid
bit low, so the pipe itself never stalls. The frame is evaluated by index
(P = P0 + c dPu + r dPv), so no floating-point sum is carried from one
micro-vertex to the next. ``hold`` stops only issue. Feed items are still
taken, records written, credits returned, and the pipe drains and delivers
its records. ``record_done`` is a one-cycle pulse in the cycle after the edge
that issues a triangle's last micro-vertex.

The pipe latency and the output queue are given below. A queue place is held
from the issue edge until the cycle after the record's transfer, so the queue
can never overflow, whatever ``vtx_ready`` does.

============================================== ================== ==================
Figure                                         ``LANE_CYCLES`` 1  ``LANE_CYCLES`` 2
============================================== ================== ==================
issue edge to ``vtx_valid``, empty queue       65 cycles          77 cycles
output queue places, with the output register  68                 41
============================================== ================== ==================

Records leave a lane in issue order, so triangles leave in the order granted
and each triangle in index order. A special value in a record changes nothing
in the lane's flow.

3.6 Output merge
----------------

The lane's output queue offers records on ``vtx_valid`` and ``vtx_data``
against a ``vtx_ready`` from a top register. The top's input buffer for each
lane accepts every record offered while ready was high. Merge 0 packs the
records of lanes 0 and 1 onto ``out0``, and merge 1 those of lanes 2 and 3
onto ``out1``, up to four records to a 512-bit beat. Records of one triangle
leave in index order, and the order across triangles is free.

4. Formats
==========

Bit 0 is the least significant bit everywhere. FP32 is IEEE binary32 and FP16
is IEEE binary16, and the arithmetic on them is defined in section 5.

4.1 Descriptor
--------------

A descriptor is three 256-bit beats. Its fields are listed below, with bit
positions inside each beat.

==== ======================= =================================================
Beat Bits                    Field
==== ======================= =================================================
0    [95:0]                  P0 (x, y, z, FP32, x lowest)
0    [191:96]                P1
0    [255:192]               P2.x, P2.y
1    [31:0]                  P2.z
1    [79:32]                 N0 (x, y, z, FP16, x lowest)
1    [127:80]                N1
1    [175:128]               N2
1    [223:176]               T0
1    [255:224]               T1.x, T1.y
2    [15:0]                  T1.z
2    [63:16]                 T2
2    [79:64]                 scale (FP16)
2    [95:80]                 bias (FP16)
2    [98:96]                 level L (7 is taken as 6)
2    [161:128]               byte address of the offset array (bits [5:0] ignored)
2    [211:192]               triangle identifier
==== ======================= =================================================

All other bits are reserved and ignored. A descriptor of more or fewer than
three beats is a protocol error, after which the behaviour is undefined.

4.2 Frame record
----------------

The frame record is 768 bits, sent as 12 feed beats of 64 bits (beat b is
record bits [64b+63:64b]). Record SRAM k of a lane holds beats 4k to 4k+3,
beat 4k+j in word bits [64j+63:64j]. The fields are listed below.

=========== ====================================== ===========
Bits        Field                                  Format
=========== ====================================== ===========
[95:0]      P0                                     3 x FP32
[191:96]    dPu                                    3 x FP32
[287:192]   dPv                                    3 x FP32
[335:288]   N0                                     3 x FP16
[383:336]   dNu                                    3 x FP16
[431:384]   dNv                                    3 x FP16
[479:432]   T0                                     3 x FP16
[527:480]   dTu                                    3 x FP16
[575:528]   dTv                                    3 x FP16
[591:576]   scale                                  FP16
[607:592]   bias                                   FP16
[610:608]   level L (0 to 6)                       unsigned
[659:640]   triangle identifier                    unsigned
=========== ====================================== ===========

All other record bits are zero.

4.3 Offsets and lines
---------------------

Micro-vertex k's offset is the 32-bit little-endian word at byte
base + 4k of the triangle's offset array. Its fields are x in bits [10:0] and
y in bits [21:11] (signed 11-bit two's complement), and z in bits [31:22]
(signed 10-bit). A triangle occupies ceil(U/16) lines of 64 bytes, and each
line belongs to one triangle. Line addresses wrap at 2^34. The 64-bit word w
of a line (bytes 8w to 8w+7) is stored in bank w.

An offset word on the feed bus is one such 64-bit word, holding micro-vertex
2j in bits [31:0] and 2j+1 in bits [63:32]. A triangle with odd U ignores the
upper half of its last word.

4.4 Micro-vertex order
----------------------

Row r runs from 0 to N and column c from 0 to N-r. The index k counts rows
first, so k = r(2N+3-r)/2 + c. Position P0 is row 0, column 0, the step along
a row is dPu and the step from row to row is dPv. The micro-vertex counts are
given below.

========== ===== ===== ===== ===== ===== ===== =====
Level L    0     1     2     3     4     5     6
========== ===== ===== ===== ===== ===== ===== =====
U          3     6     15    45    153   561   2145
Lines      1     1     1     3     10    36    135
Feed items 14    15    20    35    89    293   1085
========== ===== ===== ===== ===== ===== ===== =====

4.5 Feed bus
------------

Each lane's feed bus carries 64 data bits, valid, kind and last. Kind 0 is a
frame beat and kind 1 an offset word. For frame beats, last marks beat 11 of
the record. For offset words, it marks the triangle's last word. For each
triangle a lane receives exactly 12 frame beats, beat 0 first, and then
ceil(U/2) offset words. Triangles follow each other without interleaving.

4.6 Output record and beat
--------------------------

An output record is 128 bits, laid out as below.

=========== ======================================================
Bits        Field
=========== ======================================================
[31:0]      x (FP32)
[63:32]     y (FP32)
[95:64]     z (FP32)
[127:96]    tag: triangle identifier in [127:108], index k in [107:96]
=========== ======================================================

An output beat of 512 bits holds up to four records, record j in bits
[128j+127:128j], valid where ``keep[j]`` is 1. Records fill from slot 0, so
keep is 0001, 0011, 0111 or 1111.

5. Arithmetic
=============

The reference model and the RTL compute exactly the operations below,
so every output bit is defined.

5.1 Rounding and special values
-------------------------------

Each operation is computed exactly and rounded once, with p = 24, emin = -126
and emax = 127 for FP32, and p = 11, emin = -14 and emax = 15 for FP16. The
rules are:

1. A subnormal input is read as a zero of its sign.
2. If any input is NaN, or the operation is invalid (inf - inf in an add,
   0 x inf in a multiply), the result is the canonical NaN, 0x7FC00000 in
   FP32 and 0x7E00 in FP16.
3. The exact result is rounded to p significant bits, to nearest with ties to
   even, with an unbounded exponent. A rounded magnitude of 2^(emax+1) or more
   gives infinity of its sign. A rounded magnitude below 2^emin gives a zero of
   the exact result's sign, so results are flushed to zero after rounding and
   no subnormal is ever produced.
4. An exact zero sum is +0, except (-0) + (-0) = -0. A product's sign is the
   XOR of the operands' signs, also for zeros.

5.2 Operations
--------------

The operations used are defined below.

================== ===========================================================
Operation          Definition
================== ===========================================================
add32, add16       sum by section 5.1
sub32, sub16       add with the second operand's sign inverted (a NaN stays NaN)
mul32, mul16       product by section 5.1
int2f              exact conversion of a small integer (0 to 64, or an offset
                   field) to FP32 or FP16
pow2(x, -L)        exact multiplication by 2^-L, then the flush of rule 3. NaN
                   gives the canonical NaN, and infinities and zeros are
                   unchanged.
widen(h)           exact FP16 to FP32 conversion (a subnormal gives a signed
                   zero, a NaN the canonical FP32 NaN)
rsqrt16(s)         FP16 1/sqrt(s), correctly rounded with ties to even. A NaN
                   or a negative non-zero s gives the canonical NaN, and +0,
                   -0 and +inf give +0.
================== ===========================================================

The rsqrt16 result depends only on the 2 x 1024 significands and the
exponent's parity, up to a shift of the exponent, so an RTL unit is checked
exhaustively over all 65,536 inputs.

5.3 Setup
---------

For each component i of x, y and z, setup computes:

- dPu_i = pow2(sub32(P1_i, P0_i), -L) and dPv_i = pow2(sub32(P2_i, P0_i), -L)
- dNu_i, dNv_i, dTu_i and dTv_i likewise from N and T, with sub16

5.4 Lane
--------

For micro-vertex (r, c) with offset word o, the lane computes the following,
with c32 and r32 the FP32 and c16 and r16 the FP16 values of c and r.

Frame::

  P_i  = add32(add32(P0_i, mul32(c32, dPu_i)), mul32(r32, dPv_i))
  Nv_i = add16(add16(N0_i, mul16(c16, dNu_i)), mul16(r16, dNv_i))
  Tv_i = add16(add16(T0_i, mul16(c16, dTu_i)), mul16(r16, dTv_i))

Offset::

  o_j  = int2f of the signed fields x, y and z of o (exact in FP16)
  d_j  = add16(mul16(o_j, scale), bias)

Gram-Schmidt::

  nn   = add16(add16(mul16(Nv_x, Nv_x), mul16(Nv_y, Nv_y)), mul16(Nv_z, Nv_z))
  n_i  = mul16(Nv_i, rsqrt16(nn))
  tn   = add16(add16(mul16(Tv_x, n_x), mul16(Tv_y, n_y)), mul16(Tv_z, n_z))
  u_i  = sub16(Tv_i, mul16(tn, n_i))
  uu   = add16(add16(mul16(u_x, u_x), mul16(u_y, u_y)), mul16(u_z, u_z))
  t_i  = mul16(u_i, rsqrt16(uu))
  b_x  = sub16(mul16(n_y, t_z), mul16(n_z, t_y))
  b_y  = sub16(mul16(n_z, t_x), mul16(n_x, t_z))
  b_z  = sub16(mul16(n_x, t_y), mul16(n_y, t_x))

Rotation and position::

  w_i  = add32(add32(mul32(widen(d_x), widen(t_i)), mul32(widen(d_y), widen(b_i))),
               mul32(widen(d_z), widen(n_i)))
  X_i  = add32(P_i, w_i)

The output record is x = X_x, y = X_y, z = X_z and the tag {identifier, k}.
The sums are evaluated in exactly the order written, because FP addition is
not associative.

Note that mul32 of two widened FP16 values is always exact (22 significant
bits), so an 11 x 11 multiplier serves for the rotation. A zero-length normal
gives nn = 0, rsqrt16 gives +0 and so n = 0 and b = 0. A zero-length u gives
t = 0 in the same way. A normal whose squares overflow FP16 gives nn = +inf and
again n = 0. An infinite delta meets column or row 0 as 0 x inf, so that
micro-vertex's component is NaN.

5.5 Reference model
-------------------

The reference model is written in Python from this section. ``model/fparith.py``
holds the operations on bit patterns, using exact integer arithmetic, and
``model/vde.py`` the block at transaction level (descriptor, setup, frame
record, lane arithmetic and output records). ``python3 -m model.selftest``
checks the operations against the host's IEEE arithmetic wherever the flush
rule does not apply, against hand cases for the flush, NaN and zero-sign rules,
and checks rsqrt16 exhaustively against exact bounds. ``model/gen_cases.py``
writes the testbench cases.

5.6 Floating-point units
------------------------

The operations are built as fixed-latency pipelines that never stall and have
no reset on their data. Each unit keeps its own valid chain, which ``rst_n``
clears, and clocks each data stage through a ``clock_gate`` enabled by that
stage's valid. Operands presented with ``valid_in`` in cycle n give the result
in cycle n + latency, and the result holds its last value while no operation
arrives. The units are listed below.

================= ========================================= =======
Unit              Operation                                 Latency
================= ========================================= =======
``fp_add``        add or sub, FP32 or FP16                  3
``fp_mul``        mul, FP32 or FP16                         2
``fp_scale_int``  mul(int2f(count), a), count 0 to 64       2
``fp_mul_wide``   mul32(widen(a), widen(b)) of FP16 a and b 2
``fp_rsqrt16``    rsqrt16                                   3
``fp_pow2``       pow2(a, -level), level 0 to 7             1
``fp16_from_int`` int2f of a signed 11-bit value to FP16    1
================= ========================================= =======

``fp_rsqrt16`` looks the rounded significand up in a table of 2,048 entries
(exponent parity and 10 fraction bits), which is computed exactly when the
design is elaborated, so its result is correctly rounded by construction.
``fp_pow2`` shifts by the level as given, and setup maps a descriptor level of
7 to 6 before it.

6. Throughput
=============

A lane receives one feed item per cycle at most. A triangle needs its 12 frame
beats and ceil(U/2) offset words, and U x ``LANE_CYCLES`` issue cycles. In
steady state a lane therefore spends the larger of the two on each triangle,
and four lanes deliver::

  lane rate   = 4 x 1000 x U / max(U x LANE_CYCLES, 12 + ceil(U/2))

For ``LANE_CYCLES`` = 1 the feed binds while 12 + ceil(U/2) > U, which holds
up to level 2. From level 3 up the issue binds, so the lanes run at full rate.

Triangles also enter at a limited rate. The descriptor port takes a
descriptor in three cycles, and the queue reads a descriptor only in a cycle
without a beat write, because the read needs all three queue SRAMs. The beat
write follows its transfer by one cycle, so ``desc_ready`` drops for two
cycles for each read, and intake sustains one descriptor per five cycles.
Setup turns a descriptor into its frame record in one of two entries, and each
entry is held about 17 cycles, so setup sustains about one triangle per 9
cycles. Four lanes at level 3 need one per 11.25 cycles, so this binds only up
to level 2::

  setup rate  = 1000 x U / 9

The block's rate is the smallest of these, as given below in micro-vertices
per 1,000 cycles. The figures at levels 0 to 2 rest on the setup occupancy
above and are estimates.

===== ===== ========== =========== =========== ========== ======================= =======================
Level U     Feed items Lane rate 1 Lane rate 2 Setup rate Rate, ``LANE_CYCLES`` 1 Rate, ``LANE_CYCLES`` 2
===== ===== ========== =========== =========== ========== ======================= =======================
0     3     14         857         857         333        333                     333
1     6     15         1,600       1,600       667        667                     667
2     15    20         3,000       2,000       1,667      1,667                   1,667
3     45    35         4,000       2,000       5,000      4,000                   2,000
4     153   89         4,000       2,000       17,000     4,000                   2,000
5     561   293        4,000       2,000       62,333     4,000                   2,000
6     2145  1085       4,000       2,000       238,333    4,000                   2,000
===== ===== ========== =========== =========== ========== ======================= =======================

The other shared resources stay below their limits at every level. The
scheduler grants one triangle per three cycles at most, because setup presents
the next triangle only from the edge after a grant. Fetch issues a request at
most every other cycle, so the L1 request port carries at most 0.5 lines per
cycle, and the lanes need at most 0.27 (at level 3 and ``LANE_CYCLES`` 1).
Every L1 return occupies all banks for one cycle. An L1 that returns in
request order after a fixed latency therefore closes at most every other cycle
to bank reads, and about a quarter of the cycles on average at level 3 and
above. Each lane needs an offset word in about half of its cycles at
``LANE_CYCLES`` 1 and in a quarter at 2, and its 16 feed items last about 50
cycles at 2. The banks are single-ported and ``l1_rsp_ready`` holds no return
off, so an L1 that holds returns back and then sends more than about 50 lines
in consecutive cycles still pauses the lanes. The steady state also
needs the L1 latency to stay within what a ring covers, which is 64 lines of
16 micro-vertices, or about 1,000 cycles at one micro-vertex per cycle.
A lane starts to issue as soon as the first offset word of its first line
arrives, and one line lasts 32 cycles at ``LANE_CYCLES`` 2. Where a lane's
second line returns more than about 30 cycles after its first, the lane
therefore pauses once at its start, until its ring runs ahead of the latency.

The sustained rate is measured by the workload run of the testbench
(section 14.1), with triangles of levels 3 to 6, and by the level6 run. Each
must reach at least 97% of 4,000 / ``LANE_CYCLES`` over its steady window,
which is 1,940 at the default of 2. The requirement's bound of 2,000 per 1,000
cycles is the locked goal. Note that at ``LANE_CYCLES`` 2 the planned rate
equals that goal, so the workload run meets it only if every lane issues on
every even cycle of its steady window.

7. Clocks
=========

The design has three clocks, listed below with their periods in the two
modes.

=========== ================================= ========== ========== ====================================
Clock       Source                            ``func``   ``shift``  Contents
=========== ================================= ========== ========== ====================================
``clk``     port ``clk``, south edge          714 ps     5.0 ns     all logic but the two below
``clk_axi`` ``clk`` divided by 2 in the top   1.428 ns   10 ns      AXI4-Lite port and register file
``clk_ref`` port ``clk_ref``, south edge      10 ns      10 ns      sensor interface and the sensor's
                                                                    register port
=========== ================================= ========== ========== ====================================

Uncertainty is 20 ps for setup and 8 ps for hold in every mode. Setup is
signed off at SS (0.63 V, 100 C), hold at FF and SS, and power at TT, with 5%
early and late derates on cells and nets, and 10% on the SRAMs, whose views
are typical only.

``clk`` and ``clk_axi`` are one tree and are timed together, so paths between
them are ordinary synchronous paths. ``clk_ref`` is asynchronous to both. The
register port crosses between ``clk_axi`` and ``clk_ref`` by a request and
acknowledge handshake with two-flop synchronizers. Each crossing path is
bounded by a maximum delay of one ``clk_axi`` period (1,428 ps in ``func`` and
10 ns in ``shift``) without hold checks, and the sensor's asynchronous alarm is
bounded by 714 ps into the catch flop. The reset ports are bounded by one core
period in the same way.

The divider is a clock gate on ``clk`` followed by a buffer, on whose output
``clk_axi`` is declared as a clock generated from ``clk`` with its edges 1, 2
and 5. It rises with every second rising edge of ``clk`` and is high for the
high phase of ``clk``, a 25% duty cycle. The gate's enable register on ``clk``
alternates every cycle and drives ``clk_axi_phase`` directly, so
``clk_axi_phase`` is high in each ``clk`` cycle that ends on a rising edge of
``clk_axi``. It is the only view of the divided clock's phase at the ports.
Because ``clk_axi`` is ``clk`` passed through a gate, both clocks rise in the
same simulation step, and a register on ``clk_axi`` takes the value that a
``clk`` register held before the common edge, in zero-delay simulation as in
the layout.

The enable is held at 1 while both ``rst_n`` and ``axi_rst_n`` are asserted,
and only after the AXI logic has had its synchronous reset for at least two
``clk_axi`` edges. ``clk_axi`` then runs at the ``clk`` rate and
``clk_axi_phase`` is high in every cycle. The hold ends at the sixth ``clk``
edge after the first of the two resets is released. ``clk_axi_phase`` is first
low in the cycle after the sixth edge and alternates from then on. A reset of
either domain alone therefore leaves ``clk_axi`` and its phase running. Paths
between ``clk`` and ``clk_axi`` are timed at one ``clk`` period in any case, so
only paths from ``clk_axi`` to ``clk_axi`` run faster than they are timed while
the enable is held. They carry constant values, because the hold needs the AXI
logic in reset and the AXI logic leaves reset only after two divided edges.
The registers without a reset sit behind clock gates whose enables come from
reset registers, and the synchronizers on ``clk_axi`` take asynchronous inputs
in any case.

8. Resets
=========

Each clock domain has its own reset, active low and asserted asynchronously:
``rst_n`` for ``clk``, ``axi_rst_n`` for ``clk_axi`` and ``ref_rst_n`` for
``clk_ref``. Each is released through a ``reset_synchronizer``, which is
followed by two plain flops. The flops make the synchronous resets of ordinary
registers assert on a clock edge. The synchronizer and the pair of
``axi_rst_n`` are clocked from ``clk``, because they time the divider's hold,
which must follow the release whatever ``clk_axi`` is doing. ``clk`` and
``clk_axi`` are one tree, so the release is an ordinary timed path. The AXI
logic leaves reset only after it has taken the reset on two rising edges of
the divided ``clk_axi``. The partitions take the synchronized core reset from a
top register as their ``rst_n`` port, which is timed like any other port.

At power-up all three resets are asserted together, with ``rst_n`` and
``axi_rst_n`` held for at least 8 ``clk`` cycles. The registers that time the
divider's hold power up in any state, but ``clk_axi`` runs through the whole
reset, since from any state the enable is high at least every second cycle,
and at the ``clk`` rate during the hold. The AXI registers therefore take
their reset a few ``clk`` edges in. In a four-state simulation the enable is
unknown until the hold, so ``clk_axi`` pulses to an unknown value on every
``clk`` edge and the simulator takes each pulse as a rising edge. The AXI
outputs are then low from the fourth ``clk`` edge of the power-on reset, and
``clk_axi_phase`` is known after the ninth. After a reset of the minimum
length the AXI logic leaves reset at about the seventeenth edge, so no
transfer can be taken before its outputs are defined.

After a release, the logic leaves reset with the delays below.

============= ==========================================================
Reset         Logic out of reset
============= ==========================================================
``rst_n``     4 ``clk`` edges after the release
``axi_rst_n`` about 3 ``clk`` edges and 2 ``clk_axi`` edges after the release
``ref_rst_n`` 4 ``clk_ref`` edges after the release, and STATUS.REF_RESET
              clears about 2 ``clk_axi`` cycles later
============= ==========================================================

No port accepts a transfer while the logic behind it is in reset. The effect
of each reset asserted alone is given below.

============= =============================================================== ==============================================
Reset         Cleared                                                         Left running
============= =============================================================== ==============================================
``rst_n``     descriptor queue, setup, fetch contexts and line-buffer slots,  AXI register file (IRQ_ENABLE, IRQ_STATUS,
              scheduler, feed and credit stages, lanes, merges, alarm catch   HOLD_OFF), ``clk_axi`` and ``clk_axi_phase``,
              flop and hold-off counter, the ``clk``-domain counters          sensor interface, sensor registers
              (DROP_COUNT, ALARM_COUNT, UVERT_COUNT, TRI_COUNT)
``axi_rst_n`` AXI channel state, IRQ_STATUS, IRQ_ENABLE, HOLD_OFF (to 256),   all ``clk`` logic and traffic, ``clk_axi`` and
              ``axi_irq``, the sensor window's AXI side (recovery flag set)   ``clk_axi_phase``, the reference side
``ref_rst_n`` sensor interface on the reference side                          everything else, and the sensor's own
                                                                              registers, which have no reset
============= =============================================================== ==============================================

``desc_ready``, ``l1_req_valid``, ``l1_rsp_ready``, ``out0_valid`` and
``out1_valid`` fall by the third ``clk`` edge after ``rst_n`` is asserted, when
the logic behind them enters its synchronous reset, and a transfer taken in
those edges is discarded. Triangles not fully delivered are lost, and records
already delivered stay valid. The L1 must cancel every read requested before
``rst_n`` is released, including those that would return after the release. A
return that still arrives for a slot that awaits no line is dropped and
counted in DROP_COUNT.

The AXI4-Lite ready and valid outputs fall within four ``clk`` cycles after
``axi_rst_n`` is asserted. When it is released, the sensor window answers
SLVERR until the reference side has echoed the AXI reset through its
synchronizers and ended any old access, so an access after a short AXI reset
never receives the previous access's answer.

When ``ref_rst_n`` is asserted, STATUS.REF_RESET rises, and sensor accesses
are answered SLVERR at once, within three ``clk_ref`` cycles and three
``clk_axi`` cycles of the assertion. An access taken before then ends with
SLVERR. Both last until STATUS.REF_RESET clears after the release (table
above). After any reset a new request to the reference side waits until its
acknowledge is seen low.

9. Modes and scan
=================

The design has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In
``shift`` both are 1, ``clk`` runs at 200 MHz, ``clk_axi`` follows at 100 MHz
through the divider, and the tester drives ``clk_ref`` at 100 MHz. In test mode
the reset synchronizers' outputs are controlled from their reset ports, the
divider is never held, and the alarm's asynchronous set of the catch flop is
blocked.

Every flop is on a scan chain except the synchronizers' first stages, the
reset synchronizers, the alarm's catch flop and the divider. ASAP7 scan flops
have no asynchronous reset, so all registers outside the reset synchronizers
and the catch flop have synchronous resets. Clock gates are ICG cells behind
``clock_gate``, with the test enable on ``scan_en``, except the divider's
gate, whose test enable is tied low. With ``scan_en`` on it, ``clk_axi`` would
shift at the 200 MHz of ``clk`` against the 10 ns that ``shift`` gives it. Chains never mix clocks,
and each chain's ports are timed on its own clock in ``shift``. The chains are
listed below.

===== ===================== ===========
Chain Contents              Clock
===== ===================== ===========
0     top                   ``clk``
1     top                   ``clk_axi``
2     top                   ``clk_ref``
3     ``u_setup``           ``clk``
4     ``u_lane0``           ``clk``
5     ``u_lane1``           ``clk``
6     ``u_lane2``           ``clk``
7     ``u_lane3``           ``clk``
===== ===================== ===========

The chains are stitched by location in the layout, and each hardened level
declares ``scan_en``, ``scan_in`` and ``scan_out`` in its RTL.

10. Droop alarm
===============

The sensor's ``alarm`` output is asynchronous, and it must stop lane issue
within 4 core cycles, however short the pulse. It sets a non-scan catch flop
asynchronously, so a pulse shorter than a cycle is kept. Two synchronizer
flops on ``clk`` follow the catch flop, beside the sensor. The catch flop is
cleared at a ``clk`` edge at which the second stage is high, and its
asynchronous set wins over that clear while the alarm is still high.

Each lane's ``hold`` input is the second stage ORed with a registered flag
that is high while the hold-off counter is non-zero. The counter is loaded
from HOLD_OFF at every edge at which the second stage is high and counts down
after it falls, so ``hold`` stays high for HOLD_OFF cycles after the second
stage falls. ``hold`` is one gate after registers, and it gates the lane's
issue register combinationally.

The 4-cycle bound follows from the chain of edges below, where the alarm rises
between edges E0 and E1.

==== =====================================================================
Edge Event
==== =====================================================================
E1   the first stage samples the catch flop, which was set at the alarm
E2   the second stage goes high, and ``hold`` is high after it
E3   no micro-vertex issues at this edge, nor at any later one while held
==== =====================================================================

An alarm that rises inside the first stage's setup window before E1 may be
missed at E1 and taken at E2, which moves every step one edge later. Issue
therefore stops at E4 at the latest, within 4 cycles of the alarm.

While the alarm is high the catch flop stays set. It is cleared at the first
edge after the alarm has fallen at which the second stage is high, the first
stage falls one edge later and the second stage one edge after that. With F
the first edge after the alarm falls, the first edge at which a micro-vertex
can issue again is::

  max(F, E1 + 2) + HOLD_OFF + 3

It is one edge later when the alarm rose inside the first stage's setup
window, and at ``LANE_CYCLES`` 2 issue waits for the next even cycle. A single
short pulse (F = E1) keeps the second stage high for three cycles,
from E2 to E5, and issue resumes at E1 + HOLD_OFF + 5. HOLD_OFF is 256 after
reset. While an alarm chatters, each new pulse sets the catch flop again and
restarts the count, so full-rate current returns only after HOLD_OFF quiet
cycles.

Each rising edge of ``hold`` sets IRQ_STATUS.ALARM and increments
ALARM_COUNT. The Brent-VDE Interface, section 4.2, gives how a core reset
affects both.

11. Floorplan
=============

11.1 Outlines
-------------

The first floorplan assumes 0.14 um² for a placed cell, and the first
synthesis replaces that figure. Utilization is standard-cell area over the
core less the macros and their halos. The outlines of the plan follow from the
cell estimates as below.

=============== ============= ============ ================= =============== ===============
Level           Cell area     Utilization  Placeable area    Macros          Outline
=============== ============= ============ ================= =============== ===============
``vde_lane``    9,520 um²     64%          14,875 um²        4,668 um²       115 x 184 um
``vde_setup``   5,600 um²     62%          9,032 um²         10,286 um²      60 x 380 um
``brent_vde``   4,200 um²                                                    331 x 402 um
=============== ============= ============ ================= =============== ===============

The closing layouts, with the cell areas of the frozen RTL's synthesis,
came out as below (runs r11 and r13). Utilization here is at the floorplan,
by the outline step's measure, and the die-area goals are those of the
locked limits.

=============== ============= ============ ====================== =============== ===============
Level           Cell area     Utilization  Outline                Die area        Goal
=============== ============= ============ ====================== =============== ===============
``vde_lane``    13,365 um²    63.4%        127.656 x 204.66 um    26,126 um²      26,130 um²
``vde_setup``   5,527 um²     44.8%        56.16 x 421.32 um      23,661 um²      20,310 um²
``brent_vde``                              352.404 x 443.07 um    156,139 um²     152,700 um²
=============== ============= ============ ====================== =============== ===============

A ``fakeram7_64x256`` is 33.25 x 46.8 um and a ``fakeram_256x64`` 16.72 x
42.0 um, and each has all its pins on one M4 edge. Each SRAM needs room for
about five hold buffers, so a channel of at least 8 um lies in front of every
pin edge.

The lane's three SRAMs are stacked on its outer (right) edge, 140.4 um tall,
with their pins facing the logic. The placeable area, the SRAMs and the 8 um
channel in front of the stack (1,123 um²) give about 21,200 um², which at the
requirement's 1:1.6 is 115 x 184 um. In the layouts every stack keeps 1.08 um
between its SRAMs (142.56 um for three), because with abutted SRAMs the router
could not reach the topmost pins.

The setup partition spans the height of the lane array, 2 x 184 + 12 = 380 um,
so its width follows from its area. The 19,300 um² of cells and macros and the
channels in front of the macros' pin edges give 60 um. The plan stacks the
queue SRAMs at the north end (140.4 um) and the eight banks below them in two
columns of four, facing a central crossbar and centered about 35 um south of
channel C. The bank read of cycle 1 then carries about 150 um of wire within
its 450 ps, which is the period less the uncertainty and the derated 240 ps
clock-to-output of the SRAM.

The flow derives the partitions' outlines from the synthesized netlists in the
same way. The lane's width follows from its cell area at 64% of the core less
the SRAM stack and a 1.08 um row halo, its height is 1.6 times the width
rounded up to two rows (0.54 um), and it is at least 150 um tall, so that the
SRAM stack fits. The lane's three SRAMs stand flush on its right edge, centered
in height, with their pins facing west.

The setup partition is exactly as tall as the lane array, 421.32 um with the
trial lanes. At the requirement's 62% it would be 48.2 um wide. The queue stack
(142.6 um) and the two bank columns (171.2 um) then leave only 107 um of the
height free across the whole width, about 5,200 um² against the 6,000 um² of
placed cells, and the rest of the free area lies in the 14 um strips beside
the queue and between the bank columns. The logic that must go into the strip
beside the queue runs north and south there, across the pin edges of the
queue SRAMs, and the global route overflowed in that strip in every
arrangement tried. The trial layouts measured the arrangements at global
route, as below (overflow in tracks where the route gave up, edges in run
r04).

========== ====================================================== ================ =========================
Width      Arrangement                                            Overflow         Result
========== ====================================================== ================ =========================
48.2 um    banks 35 um south of C                                 201,505 edges    fails
60.0 um    banks 35 um south of C                                 60,437 edges     fails
64.2 um    banks 35 um south of C                                 19,034 edges     fails
48.2 um    banks at the south end, queue at the north end         18,216 tracks    fails
48.2 um    as above, 19 um gaps between the queue SRAMs           41,296 tracks    fails
48.2 um    as above, read pins of two queue SRAMs facing a gap    36,384 tracks    fails
48.2 um    south end, strip beside the queue held to 40 to 50%    37,515 tracks    fails
48.2 um    south end, east port region 6 um wide                  28,381 tracks    fails
48.2 um    as above, strip beside the queue held to 60%           38,830 tracks    fails
52.0 um    south end, east port region 6 um wide                  9 edges short    fails in detailed routing
55.0 um    south end, east port region 6 um wide                  none             routes, setup -1.4 ps
56.0 um    south end, east port region 6 um wide                  none             routes, setup +0.1 ps
========== ====================================================== ================ =========================

The banks therefore stand at the south end and the queue SRAMs at the north
end on the east edge, and the partition is 56.16 um wide (at least 56 um,
snapped to four sites), the narrowest outline that routed and met timing
(run r12). The bank read of cycle 1 spans up to
about 210 um, from the farthest bank to the east pins at channel C. The east
port registers are held within 6 um of their pins. The placer keeps a region
that holds cells closed to all others, so the 20 um region of the earlier
layouts lay mostly empty and took an eighth of the free area at 48.2 um. The
partition's utilization is 44.8% at the floorplan, which misses the
requirement's 62% start, and its outline (23,661 um²) misses the die-area
goal of 20,310 um² by 16.5%.

The top's width is the sum of strip G, the setup partition, channel A, two
lanes, channel B and strip F (5 + 60 + 12 + 115 + 12 + 115 + 12 = 331 um).
Its height is the sum of strip E, two lanes, channel C and strip D
(12 + 184 + 12 + 184 + 10 = 402 um). That gives an aspect ratio of 0.82, as
near square as lanes of 1:1.6 allow. With the closing views (setup partition
56.16 um wide) the same sums give 352.4 x 443.1 um (0.80). The top's own 30,000 cells take about 17%
of the 25,400 um² between the partitions.

11.2 Channels and strips
------------------------

The partitions are placed as below. Lanes 0 (north-west, FN), 1 (north-east,
N), 2 (south-west, S) and 3 (south-east, FS) are mirrored copies, so that each
lane's inner corner (its lower-left corner as designed) faces the center.

=========== ======= ============================================================
Space       Width   Contents
=========== ======= ============================================================
strip G     5 um    west edge, port buffers of the descriptor and L1 ports
channel A   12 um   between ``vde_setup`` and the lane array
channel B   12 um   vertical, between the lane columns, clock trunk, sensor
                    interface and alarm synchronizer north of the keep-out
channel C   12 um   horizontal, between the lane rows, feed stages, scheduler
strip D     10 um   north edge, outputs of lanes 0 and 1
strip E     12 um   south edge, AXI4-Lite registers, divider, reset
                    synchronizers, scan ports, outputs of lanes 2 and 3
strip F     12 um   east edge, merges and output ports
=========== ======= ============================================================

The floorplan script takes every size from the partitions' LEF views, and the
views of the closing layouts (lane 127.656 x 204.66 um, setup 56.16 x
421.32 um) give the die and block positions below, in um from the die's
lower-left corner. The core is the die less one row at the bottom and the top,
so that the outer rails and the straps ending on them stay inside the die.

=============== ===================== ===================== ===========
Block           x                     y                     Orientation
=============== ===================== ===================== ===========
die             0 to 352.404          0 to 443.070
``u_setup``     5.000 to 61.160       11.904 to 433.224     R0
``u_lane0``     73.152 to 200.808     228.672 to 433.332    FN
``u_lane1``     212.784 to 340.440    228.672 to 433.332    N
``u_lane2``     73.152 to 200.808     11.988 to 216.648     S
``u_lane3``     212.784 to 340.440    11.988 to 216.648     FS
``u_sensor``    199.776 to 213.776    216.660 to 228.660    R0
=============== ===================== ===================== ===========

The blocks are snapped so that their pins lie on tracks, which moves them by a
few nm from the nominal strip widths, and the sensor's origin lies on the
0.048 um M5 grid. No space between blocks, or between a block and the die
edge, is wider than 12 um. Row segments in the channels and strips are shorter
than 14 um, and the tap command skips such rows, so the floorplan script
places the taps of every top-level row itself.

11.3 Sensor
-----------

The sensor (14 x 12 um) is placed R0, centered on the crossing of channels B
and C, where the lanes' current peaks. It fills channel C's height and touches
the lanes above and below. No cell may lie within 4 um of it, so the channels
get a 22 x 20 um placement blockage around it, and each lane has a hard
blockage of 5.4 x 4.32 um in its inner corner with no cells, taps or fill and
its rows cut. The sensor's LEF obstructs M1 to M4 over its whole outline, and
M5 is free for the top's routing apart from the sensor's pins. The signal pins
are on M5 on its north and south edges, within the middle 12 um that faces
channel B. VDDA and VSSA are on M5 inside the outline, placed so that their
via stacks stand in one east-west row.

11.4 Routing layers
-------------------

Partitions route to M6 and the top to M7, and M8 and M9 carry power. Over a
partition the top owns only M7, which is vertical, so every east-west route of
the top runs in channel C or in a strip.

Over the sensor only M6 runs east-west. The sensor is 12 um tall and the M6
pitch is 0.064 um, so 187 tracks cross it. The feed wires of lanes 1 and 3
(67 each), their credit and ``record_done`` wires are planned to cross it,
138 in all. No VDD or VSS strap uses M6 there, and the VDDA and VSSA via
stacks stand on the middle 0.4 um of their pins. The ceiling keeps the
crossings routable: at most 80% of the tracks carry a wire that crosses the
sensor's outline. A track counts once, even where two nets each reach in
from one side on it. The global route gets 80% of the M6 capacity over the
sensor, and the north and south tenth of the sensor are closed to M6, so
that the detailed router keeps within the ceiling too. The ``hold`` wires to
lanes 2 and 3 cross the sensor north to south on M5.

Other top nets cross as well, because their cells lie on both sides of the
sensor in channel C or the sensor's own pins draw them over its outline: the
sensor interface, its bridge and the alarm logic, the ``clk_ref`` tree to the
sensor, the clock hub, and a few scan, ``hold`` and merge nets. The sensor
interface, its bridge and their glue logic are held in one region north of
the keep-out. In the closing layout 137 of the 187 tracks (73.3%) carry a
crossing, by 147 nets in 204 crossings (run r23). The sensor's data sheet
rules only cells within 4 um and signals on M1 to M4 over it, and neither
occurs.

11.5 Clock tree
---------------

The insertion delay from the ``clk`` port to every flop and SRAM clock pin of
both levels is at most 640 ps, or 760 ps through the divider, with at most
120 ps of skew, which matches the cluster's neighbours. The budget gives the
top's trunk 330 ps to each partition's clock pin and each partition 270 ps
inside (600 ps, 40 ps below the limit), and the top's own sinks are balanced to
about 600 ps. The trunk enters on the south edge and runs north in channel B
to a distribution point south of the sensor keep-out. The lanes' clock pins
are at their inner corners, so the four branches are equal. The partitions'
trees are built from SLVT ``BUFx12f_ASAP7_75t_SL`` buffers with the clock wires
priced on M5, because the stock tree of RVT buffers took about 370 ps, well
over the 270 ps share.

11.6 Spare cells
----------------

The top's base layout holds groups of spare cells for metal-only ECOs on the
top's own logic. The partitions hold none. A group contains the cells below,
all RVT, with the register file's scan flop. Every spare's instance name
starts with ``spare_``, then the group number, the kind and an index (for
example ``spare_07_nor2_1``).

============ ========================= ===== ===========
Kind         Master                    Count Area (um²)
============ ========================= ===== ===========
flop         ``SDFHx1_ASAP7_75t_R``    2     0.729
inverter     ``INVx1_ASAP7_75t_R``     4     0.175
inverter     ``INVx3_ASAP7_75t_R``     2     0.146
buffer       ``BUFx2_ASAP7_75t_R``     1     0.073
buffer       ``BUFx4_ASAP7_75t_R``     1     0.102
NAND2        ``NAND2x1_ASAP7_75t_R``   2     0.175
NOR2         ``NOR2x1_ASAP7_75t_R``    3     0.262
AOI22        ``AOI22x1_ASAP7_75t_R``   2     0.292
OAI22        ``OAI22x1_ASAP7_75t_R``   1     0.146
XOR2         ``XOR2x1_ASAP7_75t_R``    1     0.175
tie-high     ``TIEHIx1_ASAP7_75t_R``   1     0.044
tie-low      ``TIELOx1_ASAP7_75t_R``   1     0.044
total                                  21    2.362
============ ========================= ===== ===========

The group is sized from the release 1.1 interrupt, the first ECO planned on
the spares. Mapped by hand onto these cells, it takes 3 ``clk_axi`` flops, 10
inverters, 4 NAND2, 6 NOR2 and 3 AOI22 beside the register file. With one flop
and two inverters in reserve, the groups within 25 um of the register file
must together hold the amounts listed as within reach below. The register
file spans about 190 um of channel B, and one group reaches only a quarter of
it, so the group's content is chosen for two groups to hold the whole ECO.

======== =========== ============ ========= ==========
Cell     ECO by hand Within reach Per group Two groups
======== =========== ============ ========= ==========
flop     3           4            2         4
inverter 10          12           6         12
NAND2    4           4            2         4
NOR2     6           6            3         6
AOI22    3           3            2         4
======== =========== ============ ========= ==========

Groups are placed after global placement, so that the sweep reads the
registers' real places. Every register of the top lies within 25 um, in a
straight line, of a group's anchor. The westmost register that no group
reaches yet is taken, and the next group is anchored on the register within
reach of it that reaches the most registers still uncovered. This repeats
until every register is reached, so the count of groups follows from the rule
and the placed registers. A register that global placement left over a
partition is taken at the nearest row, where detailed placement will put it.
Each group's cells are packed into the free sites nearest its anchor, widest
first, inside the sensor interface's region if the anchor lies there and
outside it otherwise. Detailed placement then legalizes them. The placement
of run r28 had 26 groups, spread over the strips and channels as below, with
every register within 25.4 um of the mean place of a group's cells after
legalization. The base laid out on the mended setup partition's views has
29 groups, 629 cells and 75.8 um², with every register within 26.0 um of a
group (run r31); the table was not counted again for it.

=========== ====== ============================================
Space       Groups Registers beside them
=========== ====== ============================================
strip F     10     merges
strip E     5      merges, register file, divider, resets
strip D     2      merges
channel A   1      two merge registers
channel B   4      register file, counters, sensor interface
channel C   4      scheduler, feed stages
=========== ====== ============================================

A group holds two flops on each free clock that clocks a register within
25 um of its anchor, so that a change to any register finds a spare flop of
its own clock nearby. A register's clock is traced from its clock pin through
clock gates and buffers to the ``clk`` or ``clk_ref`` port, or to the
divider's clock buffer, whose net is ``clk_axi``. The groups within 25 um of a
register-file register always hold ``clk_axi`` flops, and the group inside the
sensor interface's region always holds ``clk_ref`` flops, so that a change to
the sensor interface can also be made by ECO. The flop rows of the table
above are therefore per clock, and a group holds two, four or six flops. No
spare flop is clocked from a clock gate's output. Each spare flop's D and every gate input
are tied to a tie cell of its own group (the NAND2 and AOI22 inputs high,
all others low), and the gate outputs are left open. The scan stitch takes
the spare flops by location into the chain of their clock, and each takes
its scan enable from the nearest chain flop. In the closing placement the
groups hold 52 flops on ``clk``, 10 on ``clk_axi`` and 10 on ``clk_ref``, and
chains 0, 1 and 2 hold 4,002, 127 and 57 flops.

Sizing and repair may not remove, resize or reuse a spare. The gates, tie
cells and tie nets are set dont_touch when they are created. A dont_touch
flop stops the tree builder (ODB-0370), so the spare flops are set
dont_touch after the tree is built. Every spare is held at its place from
the clock tree stage on. The layout check compares each spare's master and
place with the placed layout, and it fails any SLVT spare. Spares are
counted apart from the design's cells in the cell counts, utilization and
SLVT share, and the checks report them on a line of their own.

11.7 Metal-only ECO
-------------------

A change to the top's own logic after its base is signed off is made on the
spare cells, in metal alone, as release 1.1's hold-release interrupt is. The
RTL, testbench and specification changes stand as patches in ``eco/``, which
``make eco-source`` applies to a copy in ``build/eco/source``. The base's
RTL, scripts and layout stay as they are. The steps below run from the base
top's routed database into ``build/brent_vde_eco``.

1. The map (``scripts/eco_map.py``) holds the patch as gates of the spare
   kinds. Each gate input that comes from the existing design is named by
   the function that it must carry, in terms of the RTL's ports and
   registers. The map finds the nets that carry each function by
   random-pattern simulation of the flat netlist (4,096 patterns, with
   the upper address bits held low in most of them so that the word
   decodes are seen). A net must also carry it in a second draw of 4,096
   patterns with every address bit at even odds, and a function of one
   register or port alone is taken from that register's or port's own
   buffer tree, since a gate can agree with it on every pattern and still
   differ. Where several nets carry it, the map prefers a leaf of a buffer
   tree over a tree's root, a gate, a port's net or a block's pin. Each flop takes the spare flop on the register file's clock nearest
   the registers that it joins. Each gate takes the nearest free spare of
   its kind to the flops and gates that it connects, so that the new logic
   stays together and existing nets are brought to it. The spare flops are
   renamed to the registers that they now hold. A spare flop keeps its QN
   net, which drives the next scan input, and the new gates join that net.
2. The edit (``flow/brent_vde/eco_edit.tcl``) connects the map on the routed
   database and removes the wires of every net whose pins changed. No cell
   is added, removed, moved or resized, and fillers stay.
3. The route (``flow/brent_vde/eco_route.tcl``) is a scratch session read
   from the edited DEF. In it every other routed net becomes a special net,
   with its wires and vias as fixed special shapes, so the router routes
   the changed nets alone and no clock wire moves.
   ``scripts/def_splice.py`` puts their wiring into the edited DEF. The
   flow's final stages then take it as the ECO top's routed database.
4. The checks: the ECO netlist is proved equal to the patched RTL, as
   synthesized the base's way (``make eco-equiv``).
   ``scripts/eco_wires.py`` compares the NETS and SPECIALNETS of both final
   DEFs and fails on any net that differs outside the changed list, clock
   nets first among them. Sign-off runs ``signoff/brent_vde_eco.toml``, with
   the top's limits and a frozen table that keeps the base layers, clock
   tree, pins, pin order and outline. ``make eco-paths`` reports the worst
   paths into and out of each changed register. Every own check of the top
   takes the ECO top with ``TOP_BUILD=build/brent_vde_eco`` and
   ``TOP_RTL=build/eco/source/rtl``.

The release 1.1 interrupt takes 3 ``clk_axi`` spare flops and 20 gates
(against the hand mapping's estimate of 23 gates in section 11.6) from the
groups beside the register file. Where synthesis leaves the IRQ_STATUS and
IRQ_ENABLE word decodes only in complement, the read bit is formed from
them with an OAI22 and an inverter in place of the AOI22 and the status
inverter. After the first greedy pass each gate moves to the free spare of its kind
that most shortens its nets, so that chained gates stay in one group. On
the present base the map takes groups 05, 07 and 11 and changes 45 nets:
20 new ones, the existing nets that gained or lost a load, the 3 scan nets
of the used flops and the tie nets of the three groups (run r31). ``hold`` passes at most
three gates to the RELEASE register, because ``hold`` comes from the ``clk``
side with one ``clk`` cycle to reach it. A first mapping placed
two gates in a group 53 um away, put five gates in the ``hold`` path, and
missed setup by 57.6 ps at SS, which the three-gate form and the compact
placement mended. The gates on an existing register's D path (in front of
``rdata_q[2]`` and ``irq_q``) go beside that register: placed beside the new
flops, 39 um from ``rdata_q[2]``, they left the AXI read path into it
12.4 ps short in flat timing.

12. Power grid and IR drop
==========================

The partitions have M1 and M2 followpin rails and M5 and M6 straps, and their
M6 straps run across the whole block and are its supply pins. The top repeats
that grid in its channels and strips, adds M7 straps to reach the partitions'
M6 pins (0.544 um wide on a 10.8 um pitch), and carries M8 and M9 strap pairs
1.6 um wide at half the bump pitch: one pair under each bump row and bump
column and one midway between them. The bump sites lie on
a 25 um grid anchored on the center of channel B, 12.5 um north and south of
the sensor's center (x = 10.664 + 25i, y = 10.160 + 25j um on the trial die),
with VDD and VSS in a checkerboard, so each net is on a 50 um pitch. Each site
gives sign-off three source points on its own M9 strap. The VDD and VSS grid
is kept 4 um clear of the sensor on every layer.

The sensor's VDDA and VSSA come from a dedicated bump pair at core voltage on
two neighbouring bump sites on channel B, VDDA north of the sensor and VSSA
south of it (210.664, 235.160 and 210.664, 210.160 on the trial die). An M8
and M9 corridor along channel B carries each down to the sensor's M5 pins as a
3.6 um M9 strap and a via stack down to M5 on the middle 0.4 um of each pin,
and the VDD and VSS straps of that bump column are cut around it.

The static IR-drop limits are shared between the levels, because their drops
add, as below.

============== ============ ============================================
Supply         Limit        Share
============== ============ ============================================
VDD, VSS       3%           2% in the top and 1% in each partition
VDDA, VSSA     2%           all in the top, at the sensor's 1 mW
============== ============ ============================================

The two bump sites given to VDDA and VSSA and the cut straps are counted
inside the top's 2%. For IR analysis each ``fakeram7_64x256`` draws 3.0 mW and
each ``fakeram_256x64`` 2.0 mW, so a lane's SRAMs draw 9 mW and those of the
setup partition 25 mW.

13. Partition budgets
=====================

Every partition output comes straight from a register, and every partition
input goes to a register, except ``hold``. A registered path between levels
gives the launching partition 25% of the period, the top 50% and the capturing
partition 25%. At 714 ps that is 178.5 ps inside each partition, so each
partition's constraints set an external delay of 75% of the period
(535.5 ps) on its ports, against the mean clock arrival at its registers. The
top's two feed stages and two credit stages give the wires across the top
their 357 ps. The external delays of the partitions' ports are listed below.

=============================== ============ ============ =================================
Ports                           ``func``     ``shift``    Reason
=============================== ============ ============ =================================
``vde_setup`` ``desc_*``        326 ps       3,750 ps     top budget, port buffer and wire
``vde_setup`` ``l1_*``          397 ps       3,750 ps     top budget, port buffer and wire
``scan_in``, ``scan_out``       535.5 ps     1,000 ps     chain ports on their own clock
every other port on ``clk``     535.5 ps     3,750 ps     25/50/25 rule
=============================== ============ ============ =================================

The descriptor and L1 ports of ``vde_setup`` are wired straight to the top's
ports through a port buffer in strip G. Their budget is the top's (286 ps and
357 ps) plus 40 ps for that buffer (36 ps at SS with the 5% late derate) and
about 10 um of wire. Every minimum external delay is 0. The partitions' own
electrical limits are a 180 ps transition and a fanout of 32.

The setup partition's port paths have the least room. Its registers on
ungated branches of the tree reach SS up to 37 ps before the mean arrival,
which is mostly that of gated registers, and the pin reset reaches
``desc_ready`` 190 um away. After the repair rounds on the routed database,
two steps of the route repair are switched on for ``vde_setup`` alone
(``REPAIR_PATH_TRIM`` and ``REPAIR_CLOCK_LAG``). Every gate and launching
register on a path still short of setup takes the threshold-voltage flavor
(and, before the last route, the size) that leaves the least shortfall at
SS and FF, with hold held to its 5 ps margin. A register that takes a port
input and is still short of setup gets a buffer in front of its clock pin,
the shortest that meets the setup margin, none that takes hold below its
margin, and none that takes the register's latency more than four fifths
of the port skew bound (5% of the period) past the mean. ``desc_ready``
is held beside its own pin on the west edge, because it also takes the pin
reset from the east edge and its output path has time to spare.

The ``hold`` input is the one exception to the register rule. It reaches the
lane's issue register through a few gates, and the top drives it one OR gate
after its registers. It is budgeted like the other ports, so the lane's 25%
covers those gates, and the top's 75% covers its OR gate and the wire, which
for lanes 2 and 3 crosses the sensor.

Timing at the trial netlist is judged at placement at SS, with scan flops,
clock gates, derates and uncertainty in, and must be within 5% of the period
(36 ps). At most 32% of the cells are SLVT, on each level and over the whole
design.

14. Verification and sign-off
=============================

14.1 Testbench runs
-------------------

The top-level testbench tests the four lanes in place against the reference
model's expected records, which are looked up by tag. Its runs are listed
below.

=================== =========================================================
Run                 Purpose
=================== =========================================================
``test=workload``   levels 3 to 6, outputs always ready, throughput figure
``test=level6``     level-6 triangles on all lanes at the planned rate
``test=small``      levels 0 to 2
``test=special``    floating-point special values
``test=latency``    long, random and reordered L1 latency with backpressure
``test=reset_core`` ``rst_n`` alone in mid-traffic, shorter than the L1 latency
``test=reset_axi``  ``axi_rst_n`` alone in mid-traffic and during a sensor access
``test=reset_ref``  ``ref_rst_n`` alone during sensor-register traffic
``test=alarm``      alarm pulses of 100 ps at several phases, and a long alarm
``test=registers``  register map, reset values, strobes, W1C and SLVERR
``test=l1_returns`` levels 4 and 5 with an L1 that returns in request order
                    exactly 300 cycles after each request, judged against
                    2,000 per 1,000 cycles; then stale returns on a lane's
                    next slot ahead of its request and while the request waits
=================== =========================================================

The workload run prints ``FIGURE uverts_per_kcycle N``, the micro-vertices
delivered per 1,000 cycles over its steady window, and its activity gives the
power figure. The l1_returns run prints ``FIGURE burst_uverts_per_kcycle N``
over the window in which all four lanes deliver, from the last lane's first
record. Its L1 model also holds the port to the request spacing of the
Brent-VDE Interface, section 3.3. Every reset run makes an access in the
first cycle after the reset ends.

The l1_returns run also takes ``+variant=mixed``, which is not in the run
list: levels 3 to 6 and a random, reordered L1 latency of 20 to 80 cycles.
Its window holds the start of the last lane, so the start-up pause of
section 6 can fall inside it. On 4 of 20 seeds it then reads 1,998 to 1,999
per 1,000 cycles, and 1,999.7 to 2,000 with the window opened 128 cycles
later.

14.2 Sign-off configuration
---------------------------

Each level has its own sign-off configuration, which includes the locked
limits of its name. The partitions are hardened with a LEF, one Liberty view
for each corner written in a run of its own from constraints without a driving
cell, and a GDS. The limits are summarized below.

=============== ========= ======= ========= ====================================
Level           ``cells`` IR drop Top layer Modes
=============== ========= ======= ========= ====================================
``brent_vde``   60,000    2%      M7        ``func``, ``shift``
``vde_setup``   80,000    1%      M6        ``func``, ``shift``
``vde_lane``    136,000   1%      M6        ``func``, ``shift``
=============== ========= ======= ========= ====================================

The port budgets of the top are the requirement's external delays: 286 ps on
the descriptor port, 357 ps on the L1 ports, 321 ps on the output streams and
``clk_axi_phase``, 786 ps on the AXI4-Lite port, and 1.0 ns on the scan ports
in ``shift``. Each is counted from the mean clock arrival at the registers,
with a ``BUFx2_ASAP7_75t_R`` driver and a 5 fF load.

In CI every level is taken through detailed routing, and a flow check then
fails on router violations, negative slack at SS on extracted parasitics,
unrouted nets, unconnected supplies and constraint errors, unless
``signoff/pending`` lists the miss. The routed netlist is then proved
equivalent to the RTL. The project's own scripts also cover what the sign-off
command does not measure: flat timing across both levels on extracted
parasitics, insertion delay and skew, the SLVT share, utilization, the
sensor's keep-out and the M1 to M4 rule over it, IR drop summed across the
levels, a scan shift through every chain, a four-state simulation in which no
control output is unknown after reset, and the floorplan and scan settings of
the placed design.
