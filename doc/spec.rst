Sailor-FDE specification
========================

Sailor-FDE finds FAST-9 keypoints on four octaves of a camera stream and
describes each keypoint with a 512-bit binary descriptor built from 43
box-filtered receptive fields in the manner of FREAK. It is one flat ASAP7
block, ``sailor_fde``, clocked by ``clk_core`` at 1.44 GHz (694.4 ps) and
``clk_fab`` at 800 MHz (1250 ps). The two clocks are asynchronous. Revision A0
is the implemented design. Revision B0 is an ECO on the routed A0 database
that meets tighter hold and slew targets with the same RTL.

The port-level behaviour, including every case in which two requests meet on
one resource, is given in the interface description (Sailor-FDE interface).
This document gives the algorithm, the units and their pipelines, the memory
maps, the resets and the derivation of the main sizes. The reference model in
``model/`` implements the algorithm sections of this document bit for bit.

Data flow
---------

Pixels enter on a 64-bit AXI4-Stream, eight pixels a beat. The pixel input
unit (``pix_in``) checks each line against WIDTH and each frame against
HEIGHT, repairs a short line or frame, and packs the pixels into 16-pixel
words of octave 0. The octave builder (``octave_builder``) forms octave k+1
from octave k by 2x2 averaging. All four octaves are held, 32 rows each, in
the line buffer (``line_buffer``). Two FAST-9 detectors (``fast_lane``) read
the line buffer, one for octave 0 at one pixel a cycle and one shared between
octaves 1 to 3. Keypoints wait in the keypoint queue (``kp_queue``), one ring
for each octave, until a descriptor lane (``desc_lane``, LANES copies) is
free. A lane copies the keypoint's 32x32 patch out of the line buffer as an
integral image, computes the orientation, and compares 512 pairs of rotated
field means. Finished records leave through the output FIFO (``desc_out``)
on a 128-bit AXI4-Stream, in dispatch order. The field geometry is held in
the pattern table (``pattern_table``) and written over the AHB-Lite control
port (``ahb_regs``) on the fabric clock. The display link (``link_pipe``)
passes through the block in two fabric-clock register stages.

.. table:: Units

   ==================  ===================================================  ==========================
   module              function                                             memories
   ==================  ===================================================  ==========================
   ``pix_in``          beat checks, line and frame repair, word packing
   ``octave_builder``  2x2 averaging of octaves 1 to 3
   ``line_buffer``     32 rows an octave, one arbiter an SRAM, write        15 x ``sram_sp_256x128``
                       release
   ``fast_lane``       FAST-9 score, threshold, 3x3 non-maximum
                       suppression (instance 0: octave 0, instance 1:
                       octaves 1 to 3)
   ``kp_queue``        one ring an octave, dispatch to free lanes           1 x ``sram_1r1w_64x64``
   ``desc_lane``       patch load, integral image, gathers, orientation,    8 x ``sram_1r1w_128x64``
                       comparisons                                          a lane
   ``pattern_table``   field offsets, sizes and reciprocals                 3 x ``sram_sp_256x64``
   ``desc_out``        record order, output FIFO, 128-bit stream            1 x ``sram_1r1w_128x64``
   ``ahb_regs``        AHB-Lite slave, crossing into the core domain
   ``link_pipe``       two register stages for the display link
   ==================  ===================================================  ==========================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_sp_256x128``, ``sram_sp_256x64``, ``sram_1r1w_128x64``,
``sram_1r1w_64x64``, ``clock_gate`` and ``sync_2ff``. At LANES = 3 the block
holds 15 + 1 + 24 + 3 + 1 = 44 macros. LANES may be set from 1 to 3, and the
throughput scales with it.

Frames and octaves
------------------

A frame is HEIGHT lines of WIDTH pixels. WIDTH may be 32 to 1024 and HEIGHT
32 to 4095. A line arrives as ceil(WIDTH / 8) beats, pixel 0 of a beat in
bits 7:0 and leftmost. Pixels of the last beat beyond WIDTH are ignored. The
repair of malformed frames is described in the interface description.

Octave 0 is the input frame, with W0 = WIDTH and H0 = HEIGHT. Octave k+1 has
W(k+1) = floor(Wk / 2) and H(k+1) = floor(Hk / 2), and its pixel (i, j) is

   p(k+1, i, j) = (p(k, 2i, 2j) + p(k, 2i+1, 2j) + p(k, 2i, 2j+1) + p(k, 2i+1, 2j+1) + 2) >> 2

A last odd column or row of octave k takes no part in octave k+1.

FAST-9 detection
----------------

Each octave k has its own threshold t(k), byte k of the THRESH register. The
circle is the 16-pixel Bresenham circle of radius 3 (Rosten and Drummond,
Machine learning for high-speed corner detection, section 2), numbered
clockwise from the top:

.. table:: Circle offsets (dx, dy)

   ===  =======  ===  =======  ===  =======  ===  ========
   n    offset   n    offset   n    offset   n    offset
   ===  =======  ===  =======  ===  =======  ===  ========
   0    (0, -3)  4    (3, 0)   8    (0, 3)   12   (-3, 0)
   1    (1, -3)  5    (3, 1)   9    (-1, 3)  13   (-3, -1)
   2    (2, -2)  6    (2, 2)   10   (-2, 2)  14   (-2, -2)
   3    (3, -1)  7    (1, 3)   11   (-3, 1)  15   (-1, -3)
   ===  =======  ===  =======  ===  =======  ===  ========

For a centre pixel c and circle pixels p(n), the bright differences are
b(n) = p(n) - c and the dark differences d(n) = c - p(n), as signed numbers.
The score is the largest difference that holds along a whole arc of nine
contiguous circle pixels:

   S = max over s in 0..15 of max( min over j in 0..8 of b((s + j) mod 16),
                                   min over j in 0..8 of d((s + j) mod 16) )

A pixel is a corner when S > t(k). Its score is then S, in 1 to 255, and
otherwise 0. Scores are formed for every pixel at least three pixels from
each edge of the octave.

A corner at (x, y) is a keypoint when its score is at least that of each of
its eight neighbours and strictly greater than that of its neighbours at
(x-1, y-1), (x, y-1), (x+1, y-1) and (x-1, y), which come before it in raster
order. A keypoint is reported only when its whole patch lies in the octave,
that is when 16 <= x <= Wk - 16 and 16 <= y <= Hk - 16.

Patch and integral image
------------------------

The patch of keypoint (x, y) is the 32x32 square P(u, v) = p(k, x - 16 + u,
y - 16 + v) with u and v from 0 to 31, so that the keypoint sits at (16, 16).
The lane holds its inclusive integral image

   I(u, v) = sum of P(u', v') over u' <= u and v' <= v

as 1,024 unsigned 18-bit values. I(-1, v) and I(u, -1) read as 0.

Receptive fields
----------------

There are 43 fields, numbered f = 0 to 42. Field f has a half size h(f) from
0 to 15, a box of side s(f) = 2 h(f) + 1, and a reciprocal area r(f), an
unsigned Q1.16 number in 17 bits. At orientation bin b (0 to 63) it has the
signed 5-bit offsets ox(f, b) and oy(f, b). Its box covers the patch columns
u0 = 16 + ox - h to u1 = 16 + ox + h and the rows v0 = 16 + oy - h to
v1 = 16 + oy + h. A valid pattern keeps every box inside the patch at every
bin, that is ox - h >= -16 and ox + h <= 15, and the same for oy. The model
rejects a pattern that breaks this rule. The hardware result for such a
pattern is not specified.

The box sum and the mean are

   B(f) = I(u1, v1) - I(u0 - 1, v1) - I(u1, v0 - 1) + I(u0 - 1, v0 - 1)

   m(f) = min(255, (B(f) * r(f)) >> 16)

The four terms of B are the corners of the field. A corner on row or column
-1 reads as 0 and needs no bank read.

Default pattern
~~~~~~~~~~~~~~~

The pattern is table data, so software may load another. The bench and the
model use the default pattern, which follows the retinal layout of FREAK
(Alahi, Ortiz and Vandergheynst, FREAK: Fast Retina Keypoint, section 4.1):
seven rings of six fields and one centre field. Field f < 42 lies on ring
q = f div 6 at position n = f mod 6, and field 42 is the centre. Ring 0 is the
outermost. The field angle at bin b is

   a(f, b) = 2 pi n / 6 + (pi / 6 if q is odd) + 2 pi b / 64

and the offsets are ox = round(R(q) cos a) and oy = round(R(q) sin a),
computed in double precision, snapped to nine decimal places and rounded
half away from zero, so that exact halves such as 11 cos(pi / 3) round the
same way on every side of the pattern. The default
table image in ``tests/cases/`` is generated by the script beside it from
this rule, and the bench loads that image.

.. table:: Default rings

   =====  =============  ============
   ring   radius R (px)  half size h
   =====  =============  ============
   0      11             4
   1      8.5            3
   2      6.5            3
   3      5              2
   4      3.5            2
   5      2.5            1
   6      1.5            1
   centre 0              1
   =====  =============  ============

The default reciprocal is r(f) = ceil(65536 / s(f)^2). A 1x1 box therefore
has r = 65536, exactly 1.0, and a saturated box of any size gives a mean of
255 (design review DR14).

Orientation
-----------

The orientation is formed from the bin-0 means m(f) over 45 fixed pairs,
which are symmetric about the centre:

* on each ring q from 0 to 6, the three pairs (6q + n, 6q + n + 3) for n = 0
  to 2 (21 pairs);
* for each ring q from 0 to 3, the six pairs (6q + n, 6(q + 1) + ((n + 3) mod
  6)) for n = 0 to 5 (24 pairs).

With the bin-0 offsets,

   gx = sum over pairs (i, j) of (m(i) - m(j)) * (ox(i, 0) - ox(j, 0))

   gy = sum over pairs (i, j) of (m(i) - m(j)) * (oy(i, 0) - oy(j, 0))

This is the FREAK orientation (FREAK: Fast Retina Keypoint, section 4.4)
without the division by the pair distance. Both sums fit in 20 signed bits.

The angle atan2(gy, gx) is rounded to one of 64 bins by integer comparisons
only. Let a = |gx| and c = |gy|. If c <= a, then (p, q) = (a, c) and the
octant is not swapped, else (p, q) = (c, a) and it is swapped. With the
thresholds

   T(i) = round(65536 tan((i + 0.5) pi / 32)) for i = 0 to 7
        = 3220, 9721, 16416, 23449, 30996, 39281, 48605, 59398

the octant index n is the number of i for which q * 65536 > T(i) * p. The
quadrant index is e = 16 - n if swapped, else e = n. The bin is e when gx >= 0
and gy >= 0, 32 - e when gx < 0 and gy >= 0, 32 + e when gx < 0 and gy < 0,
and (64 - e) mod 64 when gx >= 0 and gy < 0. gx = gy = 0 gives bin 0.

Descriptor
----------

The lane gathers the 43 fields again at the offsets of the chosen bin b,
giving the rotated means m'(f). Descriptor bit k, for k = 0 to 511, is 1 when
m'(i(k)) > m'(j(k)), where (i(k), j(k)) is the k-th compared pair.

The compared pairs run from coarse to fine. Every pair (i, j) with i < j of
the 903 field pairs is given the ring numbers q(i) and q(j), with q(42) = 7.
The pairs are sorted by q(i) + q(j), then by q(i), then by i, then by j, and
the first 512 are compared. They are all pairs of ring sum 0 to 6 (492
pairs), then the six pairs of ring 0 with the centre, then the pairs (6, 36)
to (6, 41), (7, 36) to (7, 41), (8, 36) and (8, 37). The pair order is fixed
in the hardware, since it is not table data.

Records
-------

A record is 640 bits, sent as five 128-bit beats with ``desc_tlast`` on the
fifth. Beat 0 is the header and beats 1 to 4 carry descriptor bits 0 to 127,
128 to 255, 256 to 383 and 384 to 511, bit 0 of each part in bit 0 of its
beat.

.. table:: Header beat

   ========  ========================================================================
   bits      field
   ========  ========================================================================
   11:0      x, in the keypoint's octave
   23:12     y, in the keypoint's octave
   25:24     octave
   31:26     orientation bin
   39:32     score
   55:40     frame number
   63:56     kind: 1 keypoint, 2 end of frame
   95:64     end of frame: the number of keypoint records of the frame, else 0
   97:96     lane that made the record (0 for an end-of-frame record)
   111:98    0
   127:112   start time: the low 16 bits of the core cycle counter when the lane
             started the descriptor (0 for an end-of-frame record)
   ========  ========================================================================

The frame number counts the frames started since the core reset, from 0, and
wraps at 2^16. An end-of-frame record follows the last keypoint record of its
frame. Its x, y, octave, orientation and score fields and its four
descriptor beats are 0. The lane and start-time fields depend on
timing. The model does not predict them, and the bench uses them to measure
throughput.

Line buffer
-----------

A 128-bit word holds 16 pixels of one octave row, pixel 0 in bits 7:0 and
leftmost. Rows of each octave are counted from the core reset by a counter of
eight bits that wraps. Two row numbers are compared by their difference
modulo 256, read as a signed number. Every live row lies within 32 rows of
the writer, so the comparison is exact across frames and across the wrap
(DR2). The row counter carries on from one frame to the next.

.. table:: Line-buffer map

   ======  ===========  ======================================  ==================================
   octave  SRAMs        SRAM of (row, word)                     address
   ======  ===========  ======================================  ==================================
   0       LB0 to LB7   2 (row mod 4) + (word mod 2)            32 ((row div 4) mod 8) + word div 2
   1       LB8 to LB11  8 + 2 (row mod 2) + (word mod 2)        16 ((row div 2) mod 16) + word div 2
   2       LB12, LB13   12 + (word mod 2)                       8 (row mod 32) + word div 2
   3       LB14         14                                      8 (row mod 32) + word
   ======  ===========  ======================================  ==================================

Each SRAM has its own arbiter. It serves, in this order, the writer, the
octave builder, the detector and the patch loaders, and it gives the patch
loaders one slot in every four cycles however busy the other clients are.
Between the lanes, the loaders take turns. Every SRAM input and output is
registered, so a read granted in cycle t returns its word to the client in
cycle t + 3.

A patch row spans three words, read from the even and odd SRAM of its row in
two cycles, or three at octave 3. A patch is 96 word reads. Octave 2 (two
SRAMs) can therefore supply one patch every 48 cycles and octave 3 (one SRAM)
one every 96 cycles, whatever the number of lanes (DR13).

Write release
~~~~~~~~~~~~~

The detector of octave k evaluates centre row y = R - 15 while row R of the
octave is written, and reports keypoint (x, y) only once row y + 15 is
written through column x + 15. Each client that needs rows that are still in
the buffer gives a protected point per octave:

* the detector, the point (y - 16, x - 16) of its oldest centre that
  non-maximum suppression has not yet decided (DR1);
* the keypoint queue, the point (y - 16, x - 16) of the oldest keypoint of the
  octave that it still holds;
* each lane, the point (y - 16, x - 16) of its patch load in progress.

The writer of octave k may overwrite word w of row r only when (r, 16 w + 15)
comes before every protected point of octave k in raster order. Otherwise it
stalls, and the stall travels back through the octave builder to
``pix_tready``. Every keypoint that holds the writer has its rows in the
buffer, so a lane can always serve it and the stall ends. This is the only
back-pressure on the input, and no keypoint is ever dropped.

Octave builder
~~~~~~~~~~~~~~

While row 2j + 1 of octave k is written, the builder reads row 2j of octave k
back from the line buffer, one word for every word written, and forms row j
of octave k+1 from the pair. Octave k+1 is written at half the word rate of
octave k.

Detectors
---------

``fast_lane`` holds a seven-row window of its octave, read from the line
buffer one word of each row at a time, and forms one score a cycle. Three
score rows feed the 3x3 suppression. Instance 0 serves octave 0 at one pixel
a cycle, which is the input rate. Instance 1 serves octaves 1 to 3 in bursts
of one row segment at a time. These need 1/4 + 1/16 + 1/64 = 21/64 of a pixel
a cycle. A detector stalls when the writer has not yet passed the columns it
needs, or when the ring of its octave is full.

Keypoint queue
--------------

The queue keeps one ring for each octave in one 64x64 SRAM: 32 entries for
octave 0, 16 for octave 1 and 8 each for octaves 2 and 3. An entry holds x, y,
the score and the frame number. A ring that is full stalls its detector.

The dispatcher gives the oldest keypoint of a ring to a free lane. It serves
keypoints of an older frame before those of a newer one. Between the rings of
one frame it takes turns. It starts an octave-2 or octave-3 load only when no
other load of that octave is in progress, and meanwhile serves octaves 0
and 1. Each dispatch takes a sequence number, and ``desc_out`` retires the
records in that order.

Descriptor lane
---------------

Each lane has eight 128x64 banks. A bank word holds two horizontally adjacent
integral values, u even in bits 17:0 and u odd in bits 49:32. Address bit 6
selects one of two patch buffers, so that one patch loads while the other is
gathered. Within a buffer, integral word w = u div 2 of row v lies in bank

   bank(w, v) = (w + 2 v) mod 8

at address 2 v + (w div 8). Each bank has one read and one write port. The
loader writes one patch row in two cycles, two words into every bank, through
a 256-bit read path from the line buffer, one for each lane. A patch loads in
64 cycles, or 96 at octave 3 when the line buffer allows.

A lane then runs these steps on one buffer:

#. Gather the 43 fields at bin 0. A gather is 172 corner reads, at most eight
   a cycle.
#. Multiply each box sum by its reciprocal to the 8-bit mean.
#. Form gx and gy over the 45 orientation pairs and round the angle to its
   bin.
#. Read the bin's offsets from the pattern table and gather the 43 fields
   again.
#. Compare the 512 pairs in one parallel network fed by the 43 rotated means.
#. Pack the record and pass it to the output.

Gather arbitration
~~~~~~~~~~~~~~~~~~

The lane keeps a window of 16 request slots. Slot s walks the fields s,
s + 16 and s + 32 that are below 43, and issues the four corners of each field
in the order (u1, v1), (u0 - 1, v1), (u1, v0 - 1), (u0 - 1, v0 - 1), one at a
time. A corner on row or column -1 completes in the slot without a read. Each
bank grants, among the slots whose current corner lies in it, the one with
the lowest number. A granted slot moves to its next corner in the same cycle.
This loop of window, bank decode, grant and refill is one cycle and cannot be
pipelined. The slot accumulates its field's box sum from the read data and
passes it to the multiplier when the fourth corner has returned.

The bank hash and the window were chosen with the model's gather study
(``make -f model/model.mk gather_study``), which counts this arbitration
cycle by cycle for every bin of the default pattern. A gather is counted from
its first grant to its last. No box of the default pattern reaches row or
column -1, so every gather makes all 172 reads and needs at least 22 cycles.
The descriptor column adds the bin-0 gather to the gather at each keypoint's
bin, averaged over the 8,562 keypoints of two 256x192 random-texture frames,
and the worst column adds the bin-0 gather to the slowest bin.

.. table:: Gather cycles of the default pattern

   ================  =====  ==========  ===========  ==========  ===============  ================
   bank hash         slots  gather min  gather mean  gather max  descriptor mean  descriptor worst
   ================  =====  ==========  ===========  ==========  ===============  ================
   (w + 3v) mod 8    16     28          32.27        38          67.22            73
   (w + v) mod 8     16     27          32.08        40          65.09            73
   (w xor v) mod 8   16     29          33.84        39          66.86            72
   (w + 5v) mod 8    16     28          32.05        40          69.08            77
   (w + 2v) mod 8    8      34          39.86        45          75.84            81
   (w + 2v) mod 8    12     29          33.80        39          66.78            72
   (w + 2v) mod 8    16     28          30.30        36          60.30            66
   (w + 2v) mod 8    24     24          28.23        31          54.24            57
   ================  =====  ==========  ===========  ==========  ===============  ================

The hash (w + 2v) mod 8 takes the fewest cycles at every window, and its bank
bit 0 is w bit 0, so only a 2-bit add lies in the one-cycle loop. Sixteen
slots leave the two gathers 66 cycles at the worst bin, within the 71 cycles
that the 96-cycle interval leaves after the orientation and the table read. A
window of 24 slots would save about 6 cycles more for a wider grant in the
loop.

Pattern table
-------------

Three 256x64 single-port SRAMs hold the pattern. Tables 0 and 1 hold ox and
oy. Word 4 b + i of either table holds the offsets of fields 11 i to
11 i + 10 at bin b, field 11 i + j in bits 5 j + 4 to 5 j (fields up to 42
only). Word f of table 2, for f = 0 to 42, holds h(f) in bits 3:0 and r(f) in
bits 32:16. Unused bits are written as 0 and read back as written.

When CTRL.EN is set, the lanes copy h, r and the bin-0 offsets of every field
into registers. The copy takes 51 table reads, and the engine takes no start
of frame until it has finished. The lanes then read only tables 0 and 1, four
words from each for every descriptor. The control port may read or write the
tables only while CTRL.EN is 0 and STATUS.IDLE is 1 (DR9), and an access at
any other time ends with an ERROR response.

Control port and registers
--------------------------

The AHB-Lite slave runs on ``clk_fab`` and takes 32-bit transfers only. It
answers every register except ID through a request and acknowledge crossing
into the core domain, described with the register map in the interface
description.

Resets
------

Each reset input passes a two-flop synchronizer in its own domain, then a
registered tree of two stages that distributes it as a synchronous reset.
Every flop is a scan flop. Clocks run during reset. Only control state is
reset. Every clock gate of a reset register includes its domain's reset in
its enable, so that gated registers see clock edges while the reset is
asserted (DR3).

.. table:: Effect of one reset alone

   ==============  ===============================================  =====================================  ==============================================
   reset           core domain                                      fabric domain                          ports
   ==============  ===============================================  =====================================  ==============================================
   ``rst_core_n``  pipeline, queue, lanes and core registers        keeps running, answers core-register   ``pix_tready`` = 0, ``desc_tvalid`` = 0 after
                   cleared, CTRL.EN = 0, table contents kept        accesses with ERROR                    the record in flight
                   except a word half-written
   ``rst_fab_n``   keeps running with its registers                 AHB slave cleared, answers with ERROR  link unaffected
                                                                    until it leaves reset
   ==============  ===============================================  =====================================  ==============================================

The link stages carry no reset, because clearing them would drop flits and
credits of the display engine (DR6).

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` must stay low for at least 16 ``clk_core`` cycles and at least
8 ``clk_fab`` cycles, which is 11.2 ns at the nominal clocks (12 ns is used
below). The core side needs 2 cycles of synchronizer, 2 of reset tree and 1 to
clear, so 5 core cycles. The flag that tells the fabric of the core reset is
set from the last tree stage, so it is high for as long as the pin is low,
and the fabric must see it for at least 3 cycles (2 synchronizer cycles and 1
to abort a waiting access) with one more cycle for the phase between the
clocks. The remaining cycles are margin for the handshake abort to reach both
sides.

``rst_fab_n`` must stay low for at least 8 ``clk_fab`` cycles (10 ns). The
slave needs 2 cycles of synchronizer, 2 of reset tree and 1 to clear. The
address and data bundle of a core access that is under way is held through a
fabric reset until the core's acknowledge has fallen, so a fabric reset never
needs to wait for the core.

Both resets are asserted together at power-up. While both are asserted, the
output stage is cleared unconditionally, so that the block always leaves
power-up reset with an idle output whatever its starting state.

Clock gating and scan
---------------------

Every register bank with an enable of eight bits or more is clock gated.
Each lane, each detector and the octave builder also have a unit gate that
stops them when idle. Every gate's test enable is driven by ``scan_en``.

Scan uses 32 chains of at most 800 flops. Chains 30 and 31 are on
``clk_fab`` (the link's 584 flops and the control port) and chains 0 to 29
on ``clk_core``. No chain mixes clocks or ends on a synchronizer's first
stage. Flops are swapped to scan flops after the floorplan and stitched by
location after global placement. ``scan_out`` is gated with ``scan_en``, so
it is constant in the functional mode, and it is tied low in the RTL until
the chains are stitched.

Sizes and margins
-----------------

The macro area is 15 x 1404.5 + 3 x 702.2 + 25 x 280.9 + 234.1 = 30,430 um2.
The outline is a 3:2 rectangle, long side east-west, sized from the
synthesized cell area at 62% starting utilization. The first estimate is
324 x 216 um.

The line buffers are 84 um tall and 16.72 um wide. Four facing pairs of
octave-0 SRAMs with 6.5 um channels take 4 x (2 x 16.72 + 6.5) = 160 um along
the north edge, which sets the west region. The SRAMs' clock to output is
218 ps in the typical-only view, 240 ps with the 10% derate, so the first
register after a line-buffer SRAM is the nearest placeable one, in the band
between the two rows of SRAMs.

A descriptor needs at least 344 corner reads over eight banks, so 43 gather
cycles. The orientation and the table read add about 25, which leaves under
30 cycles of the 96-cycle interval for bank conflicts.

The link's pin-to-stage paths have 1250 - 600 - 38 = 612 ps each, and the
stage-to-stage path a full fabric cycle for the north-south run.

Reference model
---------------

The reference model is the SystemVerilog package ``sailor_model_pkg`` in
``model/``. It is untimed and bit-exact to the algorithm sections of this
document, and the testbench imports it directly, so every frame that the bench
sends is checked whatever its seed. For one frame, ``run_frame`` returns the
keypoint records of each octave in raster order and the end-of-frame record.
The model writes 0 in the lane and start-time fields, and ``records_match``
compares two records without them. A pattern that breaks the box rule is
rejected before the frame is modelled (DR12). The package uses two-state types
only, with no DPI and no file writes.

The model self-test (``make -f model/model.mk model_selftest``) checks
hand-computed cases: the means of a saturated patch (DR14), a uniform frame,
the angle bins on both axes and both diagonals, the suppression tie rule, the
pair lists, and the box rule on each side of the patch.

