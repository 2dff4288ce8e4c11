=========================
Junagadh-MC Specification
=========================

Junagadh-MC is the inter-prediction unit of an 8K TV decoder for MPEG-5 EVC
main profile. It takes coding-unit descriptors from motion-vector derivation
and reference windows from the frame fetch unit, and returns predicted 10-bit
4:2:0 samples to reconstruction as 4x4 tiles, in decode order. It is built in
ASAP7 for a 1.0 GHz core clock.

The design has two levels. The top level ``evc_inter`` holds descriptor intake
with affine expansion, the dispatcher, the fill spine, the output collector
and the AXI4-Lite registers. It drives eight copies of one hardened prediction
partition ``evc_part``. A partition takes one job of at most 16x16 luma
samples with its chroma at a time, refines its vectors where asked, filters
both lists and averages them, and hands the finished tiles back. Eight
partitions together sustain one refined bi-predicted 16x16 block every 52.5
cycles, which covers 8K at 120 pictures per second.

Ports, formats and registers are given in the *Junagadh-MC Interface
Specification*. The SoC's side of clocks, resets and the floorplan is in the
*Junagadh-MC Integration Notes*.

Operation
=========

A unit's descriptor (one beat, two for an affine unit) is registered at the
south end of the spine. Intake derives one vector per list for a translational
unit, or one vector per subblock and list for an affine unit, and clips them
to the picture. The dispatcher cuts the unit into jobs of 16x16, 16x8, 8x16 or
8x8 luma samples and gives each job to a partition that has a free window
buffer. The job's parameters travel on the job bus, and the frame fetch unit
then sends the job's window image on the 512-bit fill port. The top steers
those beats up the spine into the partition, which writes them into its
window banks.

The partition refines the job if the job bus asks for it, filters each list
with the separable 8-tap and 4-tap filters, averages the two lists (or scales
the one list), and writes the result as 4x4 tiles into spare addresses of the
same banks. The collector takes the tiles of one job after another, in the
order in which the jobs were dispatched, and drives them out of the north end
of the spine on the prediction port.

Sample arithmetic
=================

Vectors are signed 16-bit numbers in quarter luma samples. The same number
is read as eighth chroma samples for chroma. The integer part is
``mv >>> 2`` for luma and ``mv >>> 3`` for chroma, and the fraction is
``mv & 3`` and ``mv & 7``. Here ``>>>`` is an arithmetic shift, so the integer
part is the floor.

Filters
-------

The luma filter has eight taps at sample positions x-3 to x+4, and the chroma
filter four taps at x-1 to x+2.

.. list-table:: Luma filter
   :header-rows: 1

   * - phase
     - taps
   * - 0
     - 0, 0, 0, 64, 0, 0, 0, 0
   * - 1
     - -1, 4, -10, 58, 17, -5, 1, 0
   * - 2
     - -1, 4, -11, 40, 40, -11, 4, -1
   * - 3
     - 0, 1, -5, 17, 58, -10, 4, -1

.. list-table:: Chroma filter
   :header-rows: 1

   * - phase
     - taps
   * - 0
     - 0, 64, 0, 0
   * - 1
     - -2, 58, 10, -2
   * - 2
     - -4, 54, 16, -2
   * - 3
     - -6, 46, 28, -4
   * - 4
     - -4, 36, 36, -4
   * - 5
     - -4, 28, 46, -6
   * - 6
     - -2, 16, 54, -4
   * - 7
     - -2, 10, 58, -2

Every block runs through both passes, phase 0 included. With ``a`` the taps
of the horizontal phase, ``b`` the taps of the vertical phase, ``N`` the tap
count (8 or 4) and ``W[row][column]`` the samples of one component of the
window, a block whose footprint starts at column ``fx`` and row ``fy`` of the
window is predicted as::

    H[i][c] = ( sum over k < N of a[k] * W[fy + i][fx + c + k] ) >>> 2
    P[r][c] = ( sum over k < N of b[k] * H[r + k][c] ) >>> 6

for output rows ``r`` and columns ``c`` of the block and intermediate rows
``i`` from 0 to the block height plus N - 2. The output samples are::

    bi-prediction:   out = clip3(0, 1023, (P0 + P1 + 16) >>> 5)
    uni-prediction:  out = clip3(0, 1023, (P + 8) >>> 4)

For 10-bit input the luma intermediate H lies in -6,138 to 22,506 and fits
16 signed bits. The luma P lies in -16,880 to 33,247, so it needs 17 signed
bits. The maximum is reached at phase 2 in both directions, when the rows
under the positive vertical taps hold the horizontal pattern that gives the
largest H and the other rows the one that gives the smallest. Chroma stays
within -2,558 to 18,925 for H and -5,915 to 22,281 for P. A datapath that
wraps P to 16 bits turns such a luma sample from 1023 into 0.

Vector derivation
=================

Vector derivation runs at the top, in intake. The picture size comes from the
``PIC_SIZE`` register and rides with each unit.

Translational units
-------------------

A translational unit has one vector per used list. It is clipped with the
unit itself as the block, and every job of the unit uses it. Its luma
subblock size is 16, so each job is one luma block.

Affine units
------------

Per used list the control points ``cp0`` (top left), ``cp1`` (top right) and,
for the six-parameter model, ``cp2`` (bottom left) are in quarter samples.
With ``lw2`` and ``lh2`` the base-2 logarithms of the unit's width and
height::

    dHorX = (cp1x - cp0x) << (7 - lw2)      dVerX = (cp1y - cp0y) << (7 - lw2)
    six-parameter:  dHorY = (cp2x - cp0x) << (7 - lh2)
                    dVerY = (cp2y - cp0y) << (7 - lh2)
    four-parameter: dHorY = -dVerX
                    dVerY = dHorX

The subblock size ``S`` is the same for both lists. The spread is the largest
of ``|cp1x - cp0x|`` and ``|cp1y - cp0y|`` over the used lists, together with
``|cp2x - cp0x|`` and ``|cp2y - cp0y|`` for the six-parameter model. Then
S is 16 when the spread is at most 4, otherwise 8 when the spread is at most
16 or the unit is bi-predicted, otherwise 4. Finally S is limited to the
unit's width and height. Note that S = 4 therefore occurs only in
uni-predicted units.

Subblock (i, j), in column i and row j of the unit, has its centre at
``xc = S*i + S/2`` and ``yc = S*j + S/2`` relative to the unit and the
vector::

    mvx = ((cp0x << 7) + dHorX * xc + dHorY * yc + 64) >>> 7
    mvy = ((cp0y << 7) + dVerX * xc + dVerY * yc + 64) >>> 7

computed in at least 32 signed bits. Each subblock vector is then clipped
with the subblock as the block.

Picture clipping
----------------

A block at luma position (bx, by) of size bw x bh in a picture of
pic_w x pic_h luma samples has its vector clipped to::

    mvx = clip3(-4*(bx + bw + 8), 4*(pic_w - bx + 8), mvx)
    mvy = clip3(-4*(by + bh + 8), 4*(pic_h - by + 8), mvy)

so the clipped block's left edge lies between -(bw + 8) and pic_w + 8, and
its top edge between -(bh + 8) and pic_h + 8. Reference samples outside the
picture are supplied by the fetch unit.

Window clamp
------------

Within one job, each affine subblock vector is clamped per component to
[v0 - 16, v0 + 16], where v0 is the clipped vector of the job's subblock 0 in
the same list. In whole samples, every subblock of a job stays within 4
samples of subblock 0. This bounds the job's window, as derived under
`Window sizes`_. Translational jobs are unaffected.

Chroma vectors
--------------

Every 8x8 luma quadrant of a job has one chroma vector per list. With S of 8
or more it is the final (clipped and clamped) vector of the luma subblock that
covers the quadrant. With S = 4 it is the average of the quadrant's top-left
and bottom-right 4x4 subblock vectors, ``(a + b) >>> 1`` per component. The
quadrant's chroma block is 4x4 samples of each component at chroma position
(job_x/2 + 4*qx, job_y/2 + 4*qy).

Jobs, windows and tiles
=======================

Units are 8 to 128 luma samples wide and high, in powers of two. A unit is
divided into regions of min(16, w) x min(16, h) in raster order. With S of 8
or more each region is one job. With S = 4 each region is cut into its 8x8
quadrants, in raster order, one job each. No job is ever smaller than 8x8.
Within a job, the luma subblocks of size min(S, job width) x min(S, job
height) are numbered k = 0 to 3 in raster order, and the job's 8x8 quadrants
q in raster order (four in a 16x16 job, two in 16x8 and 8x16, one in 8x8).

Window boxes
------------

For each job and used list the fetch unit sends one window image, which holds
a luma box and a chroma box. Subblock k at picture position (px, py), of size
sw x sh, has its luma footprint at::

    origin = (px + (mvx >>> 2) - 3,  py + (mvy >>> 2) - 3)
    extent = (sw + 7) x (sh + 7)

The luma box is the bounding box of the subblock footprints, bw x bh at
origin (ox, oy). Likewise each quadrant's chroma block at chroma position
(cx, cy) has a 7x7 footprint at (cx + (mvcx >>> 3) - 1, cy + (mvcy >>> 3) -
1), and the chroma box, cbw x cbh, is their bounding box. A translational
16x16 job therefore has a 23x23 luma box and an 11x11 chroma box, exactly the
footprint of its vector. The packing of a window image into 64-bit words and
512-bit fill beats is given in the *Junagadh-MC Interface Specification*,
section Fill beat and window image.

Window sizes
------------

A 16x16 translational job needs 4 words for each of 23 luma rows and 4 words
for each of 11 chroma rows (22 interleaved samples), so 92 + 44 = 136 words
per list. One fill beat carries four words of each list, so the job takes 34
beats. The table gives the largest window of each kind of job. For affine
jobs it follows from the window clamp, with the other subblocks moved 4
samples away from subblock 0 in each direction.

.. list-table:: Largest window per job
   :header-rows: 1

   * - job
     - luma box
     - chroma box
     - words per list
     - fill beats
   * - 16x16 translational
     - 23 x 23
     - 11 x 11
     - 136
     - 34
   * - 16x8 translational
     - 23 x 15
     - 11 x 7
     - 88
     - 22
   * - 8x16 translational
     - 15 x 23
     - 7 x 11
     - 102
     - 26
   * - 8x8 translational
     - 15 x 15
     - 7 x 7
     - 66
     - 17
   * - 16x16 affine, S = 8
     - 31 x 31
     - 15 x 15
     - 261
     - 66
   * - 16x8 affine, S = 8
     - 27 x 19
     - 13 x 9
     - 140
     - 35
   * - 8x16 affine, S = 8
     - 19 x 27
     - 9 x 13
     - 147
     - 37
   * - 8x8 affine, S = 4 (uni)
     - 23 x 23
     - 7 x 7
     - 113
     - 29

A window buffer holds 112 addresses in each of the four banks of a list, that
is 448 words and 112 beats. The largest job takes 66 beats, so every job fits
with 46 addresses to spare, and no unit is ever cut because of its window. An
affine 16x16 region with any spread up to the window clamp is one job.

Tile order
----------

Every 8x8 quadrant gives six tiles: its four luma 4x4 tiles in raster order
(top left, top right, bottom left, bottom right), then its Cb tile, then its
Cr tile. A unit's tiles leave in the order of its 16x16 regions in raster
order, and within each region the order of its 8x8 quadrants in raster order.
The order does not depend on how the unit was cut into jobs, so
reconstruction can place every tile from the unit's size alone.

As an example, a 32x16 unit gives 48 tiles. Tiles 0 to 5 are the luma tiles
at (0,0), (4,0), (0,4) and (4,4), then the Cb and Cr tiles at chroma (0,0).
Tiles 6 to 11 cover the quadrant at luma (8,0), tiles 12 to 23 the quadrants
at (0,8) and (8,8), and tiles 24 to 47 the region at (16,0) in the same way.
A uni-predicted affine 16x16 unit with S = 4 is four 8x8 jobs and gives the
same 24 tiles in the same order as a single 16x16 job.

Refinement
==========

Refinement runs only on translational, bi-predicted 16x16 jobs of units whose
descriptor asks for it, and only while ``CTRL.refine_en`` is set. The top
marks these jobs on the job bus. A unit larger than 16x16 is refined in each
of its 16x16 jobs separately. A unit that asks for refinement but is
narrower or shorter than 16 is predicted without it.

The search compares integer samples of the two windows. With (fx0, fy0) and
(fx1, fy1) the footprint origins of subblock 0 in the two lists,
``A(c, r)`` is the list 0 luma window sample at column fx0 + 3 + c and row
fy0 + 3 + r, and ``B(c, r)`` the list 1 sample at fx1 + 3 + c, fy1 + 3 + r.
For each of the 25 offsets with dx and dy in -2 to 2::

    cost(dx, dy) = sum over r in {0, 2, 4, ..., 14} and c in 0..15 of
                   |A(c + dx, r + dy) - B(c - dx, r - dy)|

Every cost is a sum of 128 differences and at most 130,944.

The decision is taken in this order. When ``cfg_et_en`` is set and
cost(0, 0) is below 128, the offset is zero and the job counts as terminated
early. Otherwise the best offset starts at (0, 0), and the other 24 offsets
are visited with dy from -2 to 2 in the outer loop and dx from -2 to 2 in the
inner loop. An offset replaces the best only when its cost is strictly
lower. Then, for each axis separately, a sub-sample correction ``q`` is taken
from the costs on either side of the best along that axis::

    if |best| < 2 on this axis:
        em  = cost one step below best on this axis
        e0  = cost(best)
        ep  = cost one step above best on this axis
        num = em - ep
        den = 2 * (em + ep - 2 * e0)
        if den == 0:      q = 0
        else:
            a = |num|
            q = 2 if 8*a >= 3*den, else 1 if 8*a >= den, else 0
            q = -q if num < 0
    else:
        q = 0
    delta = 4 * best + q        (quarter luma samples)

For example, with the best at dx = 1 and costs of 100, 60 and 80 at dx = 0,
1 and 2, num is 20 and den is 120. 8 x 20 = 160 is at least 120 but below
360, so q = 1 and delta_x = 5.

List 0 moves by +delta and list 1 by -delta. The move is applied to each
subblock's luma position ``4*fx + frac`` and each quadrant's chroma position
``8*fx + frac``, in x and y alike, and the new integer part and fraction are
taken from the result. The refined reads then clamp every luma column and row
to 0 to 22 and every chroma column and row to 0 to 10 of the window, taking
the nearest edge sample. Unrefined jobs never read outside their boxes.

The search needs window rows 1 to 19 of both lists, which are 19 rows of four
words each. The engine reads each row once, for both lists in the same cycle,
and keeps its partial sums, so it never returns to a row.

Refinement engine
-----------------

A cost term pairs list 0 row a with list 1 row b, where a - b = 2*dy and the
centre row (a + b)/2 is window row 3 + r. Offsets dy = 0 and +-2 therefore
pair odd rows with themselves and with odd rows four apart, and dy = +-1 pairs
even rows two apart. The engine ``evc_part_refine`` reads the rows in three
chains that follow those pairings:

#. rows 1, 5, 9, 13, 17
#. rows 19, 15, 11, 7, 3
#. rows 2, 4, 6, ..., 18

Within a chain each new row pairs only with itself and with the row read
before it. Two row slots per list hold all that a cycle needs, where reading
the rows in order 1 to 19 would need a store of five rows per list. A slot
holds the 20 search columns of a row (200 bits) and turns by four samples a
cycle, so the lanes read a fixed window of eight samples from it.

Twenty SAD lanes cover the five x offsets at four columns a cycle. Each
pairing of two rows takes five cycles, four of them with the lanes busy. The
lane sums go into the 25 running sums, which are kept in rings per x offset,
a two-entry ring for dy = -1 and +1 and a three-entry ring for dy = -2, 0
and +2. A ring turns every cycle, and a sum is updated while it is at the
head. After the second chain the sums for dy = -2, 0 and +2 are complete and
are streamed through the compare, starting with the ring of dx = 0, so
cost(0, 0) is compared within the first three cycles. After the third chain
the sums for dy = -1 and +1 follow.

The compare and select of the running best takes one cycle. Every offset
carries a rank, (0, 0) first and then dy and dx in raster order, and the best
is the lowest cost and rank together. The result is therefore the offset
that the strict less-than raster scan keeps, whatever order the costs arrive
in. The early-termination decision is registered in the cycle in which
cost(0, 0) is compared. A job that terminates early skips the reads of the
third chain, and the engine ends once the rows already granted have arrived.
Otherwise a third pass reads the rings beside the best offset, captures the
costs next to it, and computes the sub-sample correction for x and then for
y.

The engine asks for one row at a time. After the first grant every request
goes out a whole number of five-cycle rounds after the previous grant, so that
each row lands just as its slot falls free. A request after the first that is
not granted in its cycle is withdrawn and asked again five cycles later. With
every request granted at once and the partition's read latency of 3 cycles,
the ``done`` pulse comes 245 cycles after the ``start`` pulse for a searched
job and 141 cycles after it for a job that terminates early. Refused requests
stretch that time, and the engine has no bound of its own under heavy traffic
of higher priority. In the partition workload run the lower-priority reads
still fit, and the job rate is given under `Verification`_.

Costs are 17 bits wide. Synthesized alone, the engine takes 7,985 cells with
1,761 flip-flops (run record *H_COLS Trial Synthesis*).

Partition ``evc_part``
======================

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - fill writer
     - registers each beat at the pins, forms the bank address from the beat
       index, and writes all eight SRAMs in one cycle from a write register
       beside them
   * - job control
     - accepts jobs, owns the two window buffers and tile slots, sequences
       refinement, interpolation and output, and pulses ``buf_free`` when a
       window buffer is released
   * - window banks
     - eight ``evc_sram_256x64`` wrappers with the port arbiter
       ``u_arbiter`` and the bank mux into the filters and the refinement
       engine
   * - refinement engine
     - ``evc_part_refine``, the 25 costs from 19 row reads, the running best
       with its compare and select in one cycle together with the
       early-termination decision, then the sub-sample correction
   * - interpolator
     - per list ``H_COLS`` horizontal filter columns, a store and one
       vertical column, working on strips four columns wide, 8-tap for luma
       and 4-tap for chroma
   * - averager and tiles
     - bi-prediction average or uni-prediction scaling, 4x4 tile assembly and
       the tile writes into the banks

Both lists run in lockstep through the same control. The horizontal work of a
job is cut into runs. A run is a strip four output columns wide and 4, 8 or 16
rows high, of one luma subblock or of one chroma component. In a job 16 rows
high the two chroma quadrants of a column share one run when their footprints
lie exactly four rows apart with the same fractions, as in every translational
job. Each row of a run is read once, three consecutive words of each list in
one cycle, into a row queue per list that feeds the ``H_COLS`` columns (one
row deep for ``H_COLS`` = 2, four for 3). The horizontal results are biased by
6144 so that they fit 15 unsigned bits, and go into the store. The vertical
column takes one output a cycle from the store, and its result P is 17 bits
wide.

Memory organisation
-------------------

Banks 0 to 3 hold list 0 and banks 4 to 7 hold list 1, so the two lists never
compete for a port. Word w of a list's window image is in bank 4L + (w mod 4)
at address base + (w div 4), with base 0 for buffer 0 and 128 for buffer 1.
Fill beat b therefore writes address base + b in all eight banks at once. Any
three consecutive words lie in three different banks, so the nine samples
that two neighbouring horizontal columns need are read in one cycle. A
refined job's window row r is address base + r of the four banks of a list,
which is why the refinement engine can read a row of both lists in one cycle.

.. list-table:: Bank addresses
   :header-rows: 1

   * - addresses
     - use
   * - 0 to 111
     - window buffer 0
   * - 112 to 127
     - tile slot 0
   * - 128 to 239
     - window buffer 1
   * - 240 to 255
     - tile slot 1

A tile is four rows of four 10-bit samples. Tile t (0 to 23) of the job in
slot s is stored in bank group g = t mod 2, which is banks 4g to 4g+3, with
row i in bank 4g + i, at address 112 + 128*s + (t div 2). Each row takes bits
39:0 of the word, and bits 63:40 are zero. A 16x16 job uses 12 of the 16
addresses of its slot in each group. A tile write goes to the four banks of
one group, one tile per cycle, 24 writes for a 16x16 job. Tiles 2m and 2m+1
share address m in the two groups, so a tile read takes all eight banks and
returns a pair, 12 reads for a 16x16 job.

The fill writer registers the beat at the pins at edge k. The write register
beside the banks takes it at k+1, and the SRAMs write it at k+2. The beat
index stops at 112, and beats beyond it are not written, so a window whose
``fill_last`` never comes cannot reach the tile slot.

The SRAM's clock-to-output is 218 ps in the kit's model, so its output is
registered beside the macro and the bank mux gets a cycle of its own. The
arbiter registers the bank inputs at the edge after the grant, the SRAM
reads at the next edge, and the output register takes the word at the one
after, so read data is in the bank output registers 3 cycles after the
grant. The SRAM model is typical-only, so every timing figure that rests on
it is an estimate.

Buffers and slots
-----------------

Jobs take buffers 0, 1, 0, 1 in the order in which they are accepted, and
fill beats go to the buffers in the same order, the buffer changing after
each ``fill_last``. A job's tile slot has the same index as its buffer. The
window buffer is released at the grant of the job's last horizontal read,
and ``buf_free`` is high in the next cycle. A job claims its tile slot with
its first tile write, which waits until the slot is free, and the slot is
freed at the grant of the job's last pair read. The top keeps two credits per
partition, returned by ``buf_free``, so a fill only ever targets a free
buffer.

Bank port schedule
------------------

Every bank has one port, and in each cycle the arbiter gives the ports of
all eight banks to one user, in this order of priority: fill write, tile
read, horizontal read, tile write, refinement read. A fill write is never
refused. The table counts the cycles in which each user holds the ports for
a refined bi-predicted 16x16 job. The measured column is the mean over the
steady-state jobs of the partition workload, counted from the arbiter's
grants by ``scripts/bank_occupancy.sh``.

.. list-table:: Bank port use per job
   :header-rows: 1

   * - user
     - cycles
     - measured
     - priority
   * - fill writes for the next job, one per beat
     - 34
     - 31.7
     - 1
   * - tile reads for the collector, one per pair of tiles
     - 12
     - 12
     - 2
   * - horizontal reads for the current job, one per row of a strip, both
       lists at once
     - 136
     - 135.5
     - 3
   * - tile writes, one per tile
     - 24
     - 24
     - 4
   * - refinement reads for the next job, both lists at once
     - 19, or 10 when terminated early
     - 17.5
     - 5
   * - total
     - 225 of 420
     - 220.6 of 399
     -

The measured jobs took 399 cycles on average, so the ports were busy in 55%
of the cycles, and no cycle had two grants. The horizontal reads are four luma
strips of 23 rows and, for each chroma component, two strips of 11 rows,
92 + 44 = 136.

The horizontal columns of one list produce 16 x 23 = 368 luma and
2 x 8 x 11 = 176 chroma intermediate samples for the vertical pass, 544 in
all, at two a cycle with ``H_COLS`` = 2, which is 272 cycles. That count
assumes that a translational job's chroma, whose four quadrants share one
vector, is filtered as one 8x8 block per component. Filtering it per 4x4
quadrant costs 2 x 4 x 4 x 7 = 224 chroma samples instead, 24 cycles more.
With two columns a row read feeds the columns for two cycles, so the
horizontal reads are granted at most every other cycle, and the horizontal
pass holds the ports in only half of its 272 cycles.

The horizontal reads stop whenever the store between the horizontal and
vertical columns is full. The vertical column needs 384 cycles for a job, so
the lower-priority users find their cycles in the horizontal column's pauses.
Fill and tile reads can delay the horizontal pass by at most 34 + 12 = 46
cycles, so it ends within 318 cycles, and the ports are still free in the
cycles between its reads.

The store between the columns must keep the vertical column busy while a
fill burst holds the banks. It works on one strip at a time, so each of its
rows holds four values rather than a whole row of the block. The vertical
column walks a run row by row, one output a cycle, so each row of the store
beyond the working set is four cycles of vertical work. The store holds 18
rows of four 15-bit values per list, 72 values:

* the 8-row working sets of the two runs that meet at a run boundary, 16
  rows,
* a row still owed at the top, because a column moves up by two rows at a
  time, and
* one row for fill bursts.

In the middle of a run the 10 rows beyond the working set are 40 cycles of
vertical work, more than a 34-cycle fill burst. An earlier derivation asked
for at least 177 values per list, which assumed rows 16 samples wide and does
not apply to strips. Shallower stores were tried on the partition workload
run: 17 rows gave 418 cycles per job and 16 rows 431, against 399.6 with 18
rows, so 18 rows were kept.

The refinement of the next job must be done before the current job's
interpolation ends. After a buffer is released the next job's 34 beats
arrive with the 5-cycle fill latency, and the engine takes 245 cycles when
its reads are granted at once, so 34 + 5 + 245 = 284 cycles plus the credit
return fit within the 384 cycles of the vertical pass. Its reads have the
lowest priority and are stretched by the other users, so the partition
workload run, with refinement on every job, is the test that it still fits.

Top ``evc_inter``
=================

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - descriptor intake
     - registers descriptors at the south end, decodes them, derives and
       clips the vectors, and expands affine units into subblock vectors
   * - dispatcher
     - cuts units into jobs, computes each job's window boxes, beat count
       and job bus fields, sends each job to a partition against one of
       its two buffer credits, and steers the fill beats
   * - job bus and fill spine
     - carry each job and each accepted beat north through at most three
       register stages, without backpressure
   * - output collector
     - takes tiles from one partition at a time in dispatch order, through
       one register stage per row, and drives the north port
   * - registers
     - AXI4-Lite slave in the ``aclk`` domain, register file and
       configuration in the ``clk`` domain

Dispatch and collection
-----------------------

The dispatcher sends each job to one partition that holds a buffer credit.
It prefers a partition with both buffers free, and among those that qualify
it takes the next after its previous choice in round-robin order. The choice
spends the credit, and the job then sits for one cycle in the dispatcher's
job register J0 with its partition's ``job_valid`` bit set. In that cycle it
counts as taken. It is entered in two queues: the order queue of 32 entries,
which the collector follows, and the fill queue of 8 entries with its head
register, which steers the fill beats. At most one job is sent every two cycles. Dispatch waits
while either queue is full. The order queue fills only under long
back-pressure on the prediction port, and eight windows waiting in the fill
queue are already over 130 beats of work.

From release 1.1 the register ``PART_EN`` can leave partitions out of
dispatch. The dispatcher then counts a partition's credits only while its
bit is set, so the preference and the round-robin order run over the enabled
partitions alone. A partition left out still finishes the jobs it holds, and
its credits keep counting until both are back. From then on its ``buf_free``,
``stat_busy`` and ``stat_et`` are masked: a quiet flag per partition (bit
clear and two credits) gates them ahead of the credit counter, the idle flag
and the early-termination count, so a partition that fails with an output
stuck active changes nothing. With n partitions enabled the unit delivers a
refined bi-predicted 16x16 job every 420/n cycles or faster, a figure that is
reported and not a target. The register's rules are in the *Junagadh-MC
Interface Specification*, section Partition enable.

The collector takes one job at a time, from the partition at the head of the
order queue, and the job ends when its last tile leaves the row-4 stage.
Tiles land in a three-entry queue in front of the prediction port. The row
stages move only when a tile that they take is sure to find room, so
back-pressure on ``pred_ready`` never loses a tile. ``pred_ready`` reaches
only the queue's clock-gate enables and its few control flip-flops: which
source an entry loads (the arriving tile or the next entry) follows from the
count alone, because an entry whose choice would depend on ``pred_ready``
holds no tile after the edge. As a select of the 320 data flip-flops,
``pred_ready`` missed setup by 9.1 ps at SS (run *Top Level: Third
Layout*). The latencies through the
top are given in the *Junagadh-MC Interface Specification*, section
Latencies.

Job bus
-------

Like the fill, the job word travels north through registers on the spine,
one hop of at most about 265 um with five loads or fewer per cycle. Row 1
takes it from J0, rows 2 and 3 from stage J1 between rows 2 and 3, and row 4
from stage J2 between rows 3 and 4. Each stage holds ``job_data`` and the
``job_valid`` bits of every partition at or beyond it.

.. list-table::
   :header-rows: 1

   * - stage
     - place
     - ``job_valid`` bits held
     - feeds
     - a job sent at edge s reaches its partition at
   * - J0
     - dispatcher, south end
     - all eight
     - row 1 (``u_part_0``, ``u_part_1``) and J1
     - s
   * - J1 (``u_job_j1``)
     - between rows 2 and 3
     - rows 2 to 4 (``u_part_2`` to ``u_part_7``)
     - rows 2 and 3 and J2
     - s+1
   * - J2 (``u_job_j2``)
     - between rows 3 and 4
     - row 4 (``u_part_6``, ``u_part_7``)
     - row 4
     - s+2

Here s is the edge at which the job leaves J0. A valid bit is high for one
cycle per job, and the partition takes the job at the edge that samples it.
Outside reset, J1 and J2 load their job word only at an edge at which they
take a job, so the ``job_data`` pins of rows 2 to 4 change only then and
hold their last job between jobs. Row 1 sees J0, which changes only while
the dispatcher forms the next job.

The job bus has no back-pressure, and none is needed, because a job is only
sent against a credit. A partition's job queue holds one job per window
buffer and frees an entry in the cycle that releases the buffer, which is
the edge after which ``buf_free`` is high. The fields that the vertical
pass, the averaging and the tile writes need later are held outside the
queue. The top registers ``buf_free`` and adds the credit one edge later, so
a job sent against that credit reaches row 1 at least four edges after the
entry was freed, and later rows later still. ``job_ready`` stays on the
partition's port as its queue's not-full flag, and the top leaves it
unconnected. It is high whenever a job arrives, which the partition
testbench asserts. A job reaches row 4 two cycles later than row 1, far
inside the 52.5 cycles between jobs. The partition takes a job and its
window in either order, although with these latencies the job always arrives
first.

Fill spine
----------

``fill_ready`` is high only while a job that has been sent awaits its beats,
and that job's buffer is already free, so a beat accepted at the port always
has a place. The dispatcher counts the job's beats and checks
``fill_last`` against its own count. A mismatch sets ``STATUS.fill_err`` with
the job's number in ``ERR_JOB``, and the count wins, so the writer never
leaves its own buffer.

``fill_valid`` arrives 450 ps into the cycle, so little is left for logic
behind it. The dispatcher therefore forms the fill head's next state, the
fill queue's pop and ``fill_ready`` twice from registers alone, once for
``fill_valid`` low and once for it high, and the port only selects between
the two. The fill queue compares its pointers for empty and full and keeps
no count, so a pop only enables its read pointer.

The port register S0 at the south end feeds row 1. Stage S1, between rows 2
and 3 and south of the keep-out, feeds rows 2 and 3, and stage S2, between
rows 3 and 4, feeds row 4. For row 4 the beat accepted at edge k is in S0 at
k, in S1 at k+1, in S2 at k+2, in the partition's input register at k+3 and
in its write register at k+4, and the SRAM captures it at k+5. The
port-to-SRAM latency is therefore 5 cycles in the farthest partition, and 3
and 4 cycles in rows 1 to 3, within the limit of 5 to which the fetch unit's
credit pool is sized.

Configuration
-------------

Configuration registers are in the ``clk`` domain and are cleared only by
``rst_n``, except ``PART_EN`` (release 1.1), which returns to 0xFF while
``rst_n`` and ``aresetn`` are low together, and also from 0, which only
power-up can leave. Its reset term takes ``rst_n`` from ``reset_top_q`` and
``aresetn`` through one register on ``aclk``, because the ``aresetn`` port
leaves only half of the ``aclk`` period after its input delay and so cannot
reach a ``clk`` register directly. Picture size and the refinement enable are
taken into each unit at intake, and the early-termination enable reaches the
partitions through the spine registers. Configuration, apart from ``CTRL.enable``, can be written
only while the unit is idle, so all partitions see one value for the whole of
a stream and no timing exception is needed. The register map and its rules
are in the *Junagadh-MC Interface Specification*, section Registers.

Throughput
==========

An 8K picture holds 7680 x 4320 / 256 = 129,600 blocks of 16x16. At 120
pictures per second that is 15.55 M blocks per second, one every 64.3 cycles
at 1.0 GHz, so the top must deliver a refined bi-predicted 16x16 block at
least every 64 cycles. A partition that takes at most 420 cycles per block
gives one every 420 / 8 = 52.5 cycles over eight partitions. Put another way,
the eight partitions would meet 8K120 at 15.55 M x 52.5 = 816 MHz, and the
difference to 1.0 GHz is the margin for gaps in the descriptor stream.

In a partition the vertical column is the bottleneck. It produces one sample
a cycle, so the 256 luma and 2 x 64 chroma samples of a job take 384 cycles.
The fixed overhead of a job must stay below 420 - 384 = 36 cycles. We plan
for 400 cycles, which is 16 cycles of overhead and 20 of margin.

At 52.5 cycles per job the fill port carries 34 beats in every 52.5 cycles
and is 65% busy. At the 8K120 rate it is 53% busy. The prediction port
carries 24 tiles per job and is 46% busy at full rate.

Other unit kinds are measured and reported without a target. The table gives
their demand per 16x16 area from the largest windows above. The fill port
carries at most one beat a cycle, so the beats per area bound the top's
cycles per area from below, whatever the partitions do. The bank-port column
adds fill, 24 tile reads and writes and the horizontal reads at two and at
three columns per list, and bounds one partition's cycles per area. It
counts one port cycle for every two or three horizontal samples, as the
original port budget did. As built, a row read feeds the columns for two
cycles or more, so the ports are held for fewer cycles than the column
counts, 225 rather than 349 for a refined 16x16 job (see
`Bank port schedule`_).

.. list-table:: Demand per 16x16 area
   :header-rows: 1

   * - units
     - jobs
     - fill beats
     - horizontal samples per list
     - bank port cycles, H_COLS 2
     - bank port cycles, H_COLS 3
   * - translational 16x16 and larger, refined
     - 1
     - 34
     - 544
     - 349
     - 259
   * - translational 8x8
     - 4
     - 68
     - 704
     - 444
     - 327
   * - affine, S = 8, largest window
     - 1
     - 66
     - 704
     - 442
     - 325
   * - affine, S = 4, uni, largest window
     - 4
     - 116
     - 928
     - 604
     - 450
   * - affine, S = 4, uni, smallest window
     - 4
     - 68
     - 928
     - 556
     - 402

Note that 8x8 units and affine units with a large spread are limited by the
fill port at 66 to 116 cycles per area, above the 64 of 8K120. A uni-predicted
job sends its window in its own list's half of each beat and zeros in the
other, so its beats carry half the data. Three horizontal columns bring the
partition to at most 420 cycles per 16x16 area for every kind except
uni-predicted affine units with S = 4 and wide windows, and affine jobs with
S = 8 and wide windows. An affine job with S = 8 takes about 375 cycles plus
one per fill beat if it is 16x16, and about 183 plus one per beat if it is
16x8 or 8x16, bi- or uni-predicted alike, so it exceeds 420 per area from 46
and from 28 beats (441 and 440 with the largest windows). The run record *H_COLS
Trial Synthesis* gives the partition testbench's cycles per job for its uni,
affine and mixed cases at ``H_COLS`` 2 and 3.

Resets
======

Both resets are synchronous and active low. The SoC's reset controller
asserts and releases each on a rising edge of its own clock. The kit's scan
flip-flops have no asynchronous reset, so no register of the design has one.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - every ``clk``-domain register of the top and the partitions that
       takes a reset, among them the configuration, status and counters
     - the AXI slave
   * - ``aresetn``
     - ``aclk``
     - 2 ``aclk`` cycles
     - the AXI slave and its handshake with the ``clk`` domain
     - the core, its configuration and its traffic

At power-on, ``rst_n`` and ``aresetn`` must be low together for at least two
``aclk`` cycles, so that ``PART_EN`` starts at 0xFF.

Reset chain
-----------

``rst_n`` reaches every ``clk``-domain flip-flop that takes a reset through
two registers in series. The first, ``reset_south_q``, sits beside the pin at
the south end of the spine and feeds six registers. Four of them, one beside
the partition pins of each row, drive the ``rst_n`` pins of the two partitions
of that row. ``reset_top_q`` drives the top's own logic in the south and
middle of the spine, and ``reset_north_q`` drives the top's stages in the
northern half. No net has to cross the whole spine to eight partitions and the
top's logic in one cycle, and apart from the port handshakes described below,
every flip-flop of the core enters and leaves reset on the same edge. With
``reset_top_q`` alone, the reset ran the length of the spine into the
clock-gate enables of J1, J2 and S2 and missed setup by 17.3 ps at SS (run
*Top Level: Third Layout*), which is why the north stages have a register of
their own.

.. list-table::
   :header-rows: 1

   * - register
     - place
     - drives
   * - ``reset_south_q``
     - south end, beside the ``rst_n`` pin
     - the six registers below, and the port handshakes and the core-up
       register together with ``reset_top_q``
   * - ``reset_row1_q``
     - beside the pins of row 1
     - ``u_part_0`` and ``u_part_1``
   * - ``reset_row2_q``
     - beside the pins of row 2
     - ``u_part_2`` and ``u_part_3``
   * - ``reset_row3_q``
     - beside the pins of row 3
     - ``u_part_4`` and ``u_part_5``
   * - ``reset_row4_q``
     - beside the pins of row 4
     - ``u_part_6`` and ``u_part_7``
   * - ``reset_north_q``
     - beside the pins of row 4, next to ``reset_row4_q``
     - the job stages J1 and J2, the spine stage S2, the collector and its
       row 3 and row 4 stages
   * - ``reset_top_q``
     - spine, placed freely
     - every other ``clk``-domain register of the top (intake, expander,
       dispatcher, J0, S0, S1, the order queue, the collector's row 1 and
       row 2 stages, the registers), and the port handshakes together with
       ``reset_south_q``

With edge e the first rising edge of ``clk`` at which ``rst_n`` is sampled
low, and L the reset's length in cycles, every flip-flop behind the chain
takes its reset value at edges e+2 to e+L+1. The chain delays the reset by two
cycles but does not shorten it, whatever the chain registers held before, so
every flip-flop sees the length at the pin. The registers of the port
handshakes (``desc_ready``, ``fill_ready``, ``pred_valid`` and ``pred_last``)
are reset while ``reset_south_q`` or ``reset_top_q`` is low (``port_rst_n``,
the AND of the two), and the core-up register that the AXI slave reads samples
the same signal. The handshakes therefore clear at edge e+1, one edge before
the rest of the unit, so no port takes a transfer after edge e+1, and they are
released at the same edge as the logic behind them. Transfers at edges e and
e+1 are lost with the rest of the state in flight. The handshakes take the
reset from the chain rather than from the pin, so that no path runs from the
``rst_n`` pin across the die. Taken from the pin, that path missed setup by
58.4 ps at SS (run *Top Level: Staged RTL to Global Route*).

The release counts in the same way. With edge 0 the first edge at which
``rst_n`` is sampled high:

.. list-table::
   :header-rows: 1

   * - edge
     - what happens
   * - 0
     - ``reset_south_q`` rises
   * - 1
     - ``reset_top_q``, ``reset_north_q`` and the four row registers rise,
       the last edge at which any flip-flop of the unit is held in reset
   * - 2
     - every flip-flop of the unit runs, the core-in-reset flag of the AXI
       slave clears, and ``desc_ready`` and ``fill_ready`` can rise
   * - 3
     - first edge at which a descriptor or fill beat can be taken
   * - third ``aclk`` edge after edge 0
     - first edge at which the AXI slave takes an access, which is ``clk``
       edge 5 when ``rst_n`` rises between two ``aclk`` edges and ``clk``
       edge 6 when it rises on an ``aclk`` edge

``rst_n`` alone
---------------

``rst_n`` alone clears the whole core, and the configuration returns to its
reset values, except ``PART_EN`` in release 1.1, so that a partition mapped
out by software takes no job when the fetch unit restarts. Jobs, windows and tiles in flight are lost, and the window
banks keep stale data that no valid state refers to. The descriptor, fill
and prediction ports take no transfer after the second edge at which it is
sampled low, until the chain releases the core. The fetch unit is reset with
``rst_n`` and restarts its stream at a job boundary.

Minimum length
--------------

A reset of 4 ``clk`` cycles at the pin holds every flip-flop in reset for 4
edges, two cycles later, so the two stages of the chain add nothing to the
minimum length, although they add two cycles to the time for which the unit
is unavailable. Inside a partition ``rst_n`` goes straight to the control
registers, so one edge clears them. The length is set by the AXI slave. Four
``clk`` cycles contain two ``aclk`` edges, so the slave sees the core in
reset on at least two of its own edges, which is what it needs to end a
transfer in progress cleanly. The slave's core-in-reset flag is in fact set
for longer, from edge e to edge 2 after the release, L + 3 cycles.

AXI slave during a core reset
-----------------------------

The AXI slave stays out of reset and takes a core-in-reset flag from the
chain. The flag is set while the ``rst_n`` pin is low or the core-up register
``core_up_q`` is low. That register sits in the register file and samples
``port_rst_n``, so it falls at edge e+1 and rises at edge 2 after the release,
when the register file has left reset. The pin covers the edges before it
falls, so the flag is set from the first edge at which ``rst_n`` is sampled
low. While the flag is set the slave holds ``axi_awready``, ``axi_wready`` and
``axi_arready`` low, so an access offered then waits, and none reaches a
``clk``-domain register. An access that the slave accepts at the first
``aclk`` edge at which ``rst_n`` is low, or that it holds when ``rst_n``
falls, ends with SLVERR and is not performed. A read then returns 0. Without
the flag from the chain, an access taken in the first cycle after the release
would reach the register file while it is still held in reset, be written and
then cleared, or read reset values.

The slave raises its ready signals at the first ``aclk`` edge after edge 2,
so an access offered in the first cycle after the release is taken at the
third ``aclk`` edge after edge 0 and completes normally, with the latency
given in the *Junagadh-MC Interface Specification*, section Latencies.

``aresetn`` alone
-----------------

``aresetn`` alone clears the AXI slave and its handshake with the register
file, and nothing else. In release 1.1 ``PART_EN`` keeps its value, like every
configuration register. Jobs keep running with the configuration they had. Two
``aclk`` cycles let the slave's registers clear at the first edge, and the
register file, which samples the slave's request at every ``clk`` edge, drops
its acknowledge one ``clk`` edge later, before the slave leaves reset. The
slave raises its ready signals at the first ``aclk`` edge at which ``aresetn``
is sampled high, while the core is out of reset, and takes an access at the
next.

Both resets
-----------

Both together clear everything, ``PART_EN`` included, and the two may be
released in either order.
When they are released on the same edge, the release of ``rst_n`` sets the
first accepted access, at ``clk`` edge 6. In the top, every clock gate is also
enabled while its chain register is low, so the gated data registers, which
take no reset, load during the reset. The partition's gated registers hold
data only and take no reset either. What each port does during and after each
reset is given in the *Junagadh-MC Interface Specification*, section Resets at
the ports.

Clocking
========

``clk`` is the 1.0 GHz core clock. ``aclk`` is the 500 MHz AXI4-Lite clock,
divided from ``clk`` by the SoC, with its rising edges aligned to rising edges
of ``clk`` at the pins. The constraints create both clocks on their ports with
aligned waveforms and time them together. Every ``aclk`` edge is also a
``clk`` edge, so paths between the domains are ordinary synchronous paths with
a window of 1 ns, and no synchronizer is used. The partition has ``clk``
only.

Each level builds its own clock tree. The top balances its own flip-flops
against the partitions' internal clock latency, taken from their timing
views. ``aclk`` gets the same insertion target as the top's ``clk``
flip-flops, with at most 30 ps between the two at the registers where the
domains meet. Without that, the top's ``clk`` flip-flops, about 350 ps after
the pin, would need 160 ps of hold delay on every ``aclk`` to ``clk`` path at
FF and lose 270 ps on every path back. SRAM clock pins join the register tree
rather than a separate macro tree. Clock gates are ``evc_clock_gate``
wrappers around the kit's ICG cell, with ``scan_en`` on their test enable.

.. list-table:: Port timing budgets (outside the block)
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
     - left inside
   * - ``fill_*``
     - ``clk``
     - 450 ps
     - 450 ps
     - 520 ps
   * - ``desc_*``
     - ``clk``
     - 400 ps
     - 400 ps
     - 570 ps
   * - ``pred_*``
     - ``clk``
     - 500 ps
     - 500 ps
     - 470 ps
   * - ``axi_*``
     - ``aclk``
     - 1.0 ns
     - 1.0 ns
     - 970 ps
   * - ``rst_n``, ``aresetn`` and other functional ports
     - own clock
     - 50% of the period
     - 50% of the period
     - half the period less 30 ps
   * - every port in ``shift``
     - 10 ns
     - 3 ns
     - 3 ns
     - 6.97 ns

The time left inside is the period less the budget and the 30 ps setup
uncertainty. Hold uncertainty is 8 ps. The output paths are the tight ones,
because clock insertion delay adds to them. The ``pred_`` registers sit at
the north pins and take the shortest branch of the tree to meet 470 ps.
Every partition output comes from a register, and every partition input goes
to a register, through at most one mux level, within 10 um of its pin. The
partition's own port budgets therefore leave most of each cycle to the top,
and they are recorded with the constraint set.

Scan
====

The design is full scan, with clock gating throughout. Each partition has
four chains and the top four of its own, 36 in all on ``scan_in[35:0]`` and
``scan_out[35:0]``. Partition p uses bits 4p to 4p+3, and the top uses bits
32 to 35. ``scan_en`` selects shift and drives the test enable of every clock
gate, so gated registers shift. Every scan output passes through an
``evc_scan_gate`` and is the chain tail ANDed with ``scan_mode``, so it is
constant in the ``func`` mode. Shift runs at 100 MHz on both clock ports.
The SRAMs are not in the chains, and the registers beside them are. The
flow cuts each level's scan flip-flops into four chains of equal length
(run *Partition First Layout* gives four chains of 2,333 in the
partition). The lengths of the delivered layouts are handed over with them,
as given in the *Junagadh-MC Integration Notes*, section Test modes and
scan.

Power
=====

Each SRAM is counted at 3.5 mW. The kit's model of ``fakeram_256x64`` gives
1.345 pJ for each clock transition, 0.013 pJ for each input transition and
129 uW of leakage. At one access per 1 ns cycle the clock alone draws
2.69 mW, and 3.5 mW allows 52 of the 74 inputs (64 data, 8 address, chip and
write enable) to switch in every cycle, more than random data would. The 64
SRAMs draw 224 mW, which is 1.03 W/mm2 over the top's outline. The model is
typical-only, so this figure is an estimate. Sign-off adds the 3.5 mW to the
Liberty view's own figure for each SRAM (2.83 mW on the workload in run
*Partition Fifth Layout*), so its power and IR drop figures count about
6.3 mW per SRAM and lie above this budget. The whole unit's power is
measured by sign-off on the activity of the top's workload run. It was
630.6 mW at TT in run *Top Level: Second Layout*, of which one partition
draws 77.0 mW in run *Partition Fourth Layout*. The delivered pair gives
634.6 mW and 77.3 mW (runs *Top Level: Fourth Layout* and *Partition Fifth
Layout*). These are estimates for the same reason.

The static drop is at most 3% per rail. The drop inside a partition and the
drop in the top's grid down to the partition add, so the limit is shared. A
partition is fed over its own M6 straps from the top's mesh and carries
one eighth of the unit's SRAM current over short distances. The top carries
the whole unit's current on M8 and M9 from the bumps. We therefore give
1.0% to the partition and 2.0% to the top. At the SS supply of 0.63 V these
are 6.3 mV and 12.6 mV. The planned drops are 0.5% and 1.5%, which leaves
0.5% of margin at each level. The top is fed at bump sites on a 50 um pitch
for each rail, about 80 per rail over the planned outline.

LVT is the main threshold flavour. SLVT is used on critical paths only, for
at most 25% of the cells at each level.

Floorplan
=========

Partition
---------

The partition is a rectangle of about 1.4:1 with its short side on the
spine. One ``fakeram_256x64`` is 16.72 x 42.0 um, 702 um2, with every signal
pin on one long edge on M4. Eight macros take 5,618 um2. With an estimated
5,400 um2 of cells, 53% utilization needs 20,789 um2, which at 1.4:1 is
about 171 x 122 um. The outline was set from the first synthesis at
181.872 x 130.140 um (run *Partition Fourth Layout*).

The list 0 banks sit in a row along the north edge and the list 1 banks along
the south edge, at the end away from the spine. Each macro stands with its
pin edge facing the spine and an 8 um channel on that side, so a row of four
is 4 x (16.72 + 8) = 99 um long and 42 um deep. That leaves a 38 um band
between the rows and the 72 um at the spine end for logic.

The partition has 1,001 signal pins. The wide ports are on the spine edge in
its upper and lower thirds, 81 um in all, which hold 1,694 M4 and 1,270 M6
tracks, so the pins take about a third of them. The middle 30 um of that edge
holds only the clock, the reset and quasi-static signals, because in row 3
the keep-out faces it. The partition routes on M1 to M6.

Top
---

Partitions are placed in four rows, the west copy as drawn and the east copy
mirrored about the vertical axis, with 10 um between rows and a 60 um spine
between the columns. That is 2 x 171 + 60 = 402 um by 4 x 122 + 3 x 10 = 518
um, and the top is about 410 x 530 um. With the larger partition the top's
outline is 426.0 x 552.4 um (run *First Placement, Both Levels*). Partitions 0
and 1 form row 1 at the south end and partitions 6 and 7 row 4 at the north
end. Even partitions are on the west side. Fill, descriptors, AXI4-Lite,
clocks, resets and scan enter at the south end of the spine, and the
prediction port leaves at the north end.

The SoC's keep-out is 25 x 25 um, centred on row 3, with its east side 5 um
inside the spine's east edge. It blocks every signal layer. With the
partitions centred in the planned outline it spans x = 205 to 230 um and y =
318.5 to 343.5 um, with the spine from x = 175 to 235 um. In the built outline
it spans x = 212.952 to 237.952 um and y = 333.658 to 358.658 um (run *Top
Level: Second Layout*). The 30 um of spine west of it hold 833 M3, 625 M5 and
468 M7 vertical tracks. The through traffic at that latitude is the fill beat
from S1 to S2 (514 wires), the job word from J1 to J2 (306 bits and two valid
bits) and the tile path from the lower rows (163 wires), about 1,000 wires.
That would fill over half the vertical tracks, so the top also crosses the
partitions on M7, above their M6, which is how the buses pass the keep-out.
The top routes signals on M1 to M7, and M8 and M9 carry its power mesh, which
lands on the partitions' M6 straps. Channels between partitions hold no cells
and are at most 10 um wide.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - limit
     - result
   * - partition cells (``H_COLS`` = 2)
     - 26,000
     - 52,000
     - 42,959 after synthesis (run record *H_COLS Trial Synthesis*)
   * - top cells
     - 14,000
     - 28,000
     - 17,521 after the first synthesis (same record)
   * - cycles per refined bi-predicted 16x16 job, partition
     - 400
     - 420
     - 399.6 (partition testbench, run workload)
   * - cycles per job at the top, back-to-back refined 16x16 jobs
     - 52.5
     - 64
     - 50.5 (top testbench, run workload)
   * - fill latency, port to SRAM write in row 4
     - 5
     - 5
     - 5 over 544 row-4 beats (project check in run *Top Level: Second
       Layout*), and 5 on the revised RTL (fill-latency testbench)
   * - static drop, partition and top
     - 0.5% and 1.5%
     - 1.0% and 2.0%
     - partition 0.63% on VDD and 0.60% on VSS (run *Partition Fourth
       Layout*), top 1.74% and 1.40% (run *Top Level: Second Layout*),
       delivered pair 0.82% and 0.56% in the partition (run *Partition
       Fifth Layout*) and 1.75% and 1.41% at the top (run *Top Level:
       Fourth Layout*)
   * - SLVT share of cells, each level
     -
     - 25%
     - partition 8.3% after synthesis (run *H_COLS Trial Synthesis*),
       2.7% in the partition and 6.0% in the top on the netlists of run
       *Top Level: Second Layout*, 3.0% and 5.7% on the final netlists
       (run *Top Level: Fourth Layout*)
   * - worst setup slack at SS, every mode
     -
     - 0 ps
     - partition +31.9 ps at sign-off (run *Partition Fourth Layout*), top
       -20.5 ps on the RTL before the revision (run *Top Level: Second
       Layout*), delivered pair +26.8 ps in the partition (run *Partition
       Fifth Layout*) and +7.6 ps at the top (run *Top Level: Fourth
       Layout*)

The delivered pair is the partition's fifth layout and the top's fourth,
both on the revised RTL, and its figures close each row. The top's earlier
figures come from its layout on the RTL before the job bus stages and the
reset chain. Flat timing of the delivered pair passes in all eight contexts,
in both modes at SS and FF (run *Fourth Flat Timing*).

The cell limits are twice each level's estimate, because synthesis settings
alone move the count by half. The first synthesis is compared with the
estimates and ``H_COLS`` is set to come nearest. The whole unit is
8 x 26,000 + 14,000 = 222,000 cells and 64 SRAMs as planned. The
testbenches print the cycle figures as ``FIGURE block_cycles N``.

Neither setting of ``H_COLS`` comes near the partition's estimate. At
``H_COLS`` = 2, which comes nearest, the partition has 42,959 cells and the
whole unit 8 x 42,959 + 17,521 = 361,193 cells, within both levels' limits.
Every flip-flop costs two cells in this flow, because the kit's usable
flip-flops have an inverted output only. The run record *H_COLS Trial
Synthesis* shows where the cells go.

Verification
============

The testbenches ``tb/evc_part_tb.sv`` and ``tb/evc_inter_tb.sv`` play the
case files that the reference model writes under ``tests/cases/`` and compare
every tile with the model's. They also check the handshake rules of every
port, the outputs during and after each reset, and, at the top, the counters
and the register responses. The runs are named in the design files
``designs/evc_part.json`` and ``designs/evc_inter.json``.

.. list-table:: Partition runs
   :header-rows: 1

   * - run
     - what it does
   * - workload
     - refined bi-predicted 16x16 jobs with every best position, early
       exits and sub-sample steps, each window sent at the earliest cycle
       after ``buf_free``, and ``FIGURE block_cycles``
   * - uni
     - uni-predicted jobs of every shape
   * - affine
     - affine jobs, four- and six-parameter, 4x4 subblocks included
   * - edges
     - refined jobs whose refined reads reach two samples past the window on
       each side and at each corner, and two early exits
   * - edges_et_off
     - the same kind of jobs with ``cfg_et_en`` low, some of them with
       cost(0, 0) below 128, then the edges case with it high
   * - mixed
     - jobs of every kind and shape
   * - stalls
     - the mixed case with random ``tile_ready``, gaps in the fill and on
       the job bus, then long bursts of ``tile_ready`` low
   * - stalls_refined
     - the same on the workload case
   * - reset
     - ``rst_n`` in mid-window, in mid-job and while a tile is held, each
       followed by a job taken in the first cycle after the release
   * - early_job
     - a job sent at the earliest cycle after a ``buf_free`` pulse, while
       the job that released the buffer is still in its vertical pass, with
       the assertion that ``job_valid`` never arrives while ``job_ready`` is
       low
   * - long_window
     - a 130-beat window without ``fill_last`` while another job's tiles
       wait in the slot that it would reach

.. list-table:: Top runs
   :header-rows: 1

   * - run
     - what it does
   * - workload
     - refined bi-predicted 16x16 and 32x32 units, and
       ``FIGURE block_cycles`` per 16x16 job
   * - units8
     - bi-predicted 8x8 units, and ``FIGURE units8_cycles`` per 8x8 job
   * - uni
     - uni-predicted units from 8x8 to 64x64, 128x16 and 16x128
   * - affine
     - affine units from 8x8 to 32x32, four- and six-parameter
   * - mixed, mixed_seed5
     - units of every kind, with fields that the top must ignore, random gaps
       on the descriptor and fill ports, random ``pred_ready`` and AXI ready
       signals, refused configuration writes while busy, and intake paused by
       ``CTRL.enable``
   * - picsize
     - two streams at two picture sizes, with refused writes of
       ``PIC_SIZE`` and ``CTRL`` while busy
   * - backpressure
     - the workload case under long bursts of ``pred_ready`` low
   * - errors
     - missing and extra ``fill_last`` with ``ERR_JOB`` and the W1C clear,
       then invalid descriptors (pred 0, a width above 128)
   * - resets
     - each reset alone in mid-traffic and across AXI reads and writes in
       each cycle, with the edge of the SLVERR of each read cut by
       ``rst_n``, transfers offered while ``rst_n`` is low, an access in
       the first cycle after the release, and both resets together at
       minimum length, released in either order
   * - registers
     - reset values, unmapped and read-only addresses, byte strobes, address
       and data apart, and a read and a write of one register at one
       ``aclk`` edge, then a stream
   * - reset_access
     - an AXI write and a read offered in the first cycle after each reset
       ends, for ``rst_n`` alone, ``aresetn`` alone and both together, each
       taken at the edge given under `AXI slave during a core reset`_ and
       completed normally

.. list-table:: Results
   :header-rows: 1

   * - check
     - partition
     - top
   * - testbench runs (``signoff run --only design,bench``)
     - every run passes, ``block_cycles`` 399.6 (limit 420)
     - every run passes, ``block_cycles`` 50.5 (limit 64),
       ``units8_cycles`` 17.0 (no target)
   * - coverage (``signoff run --only coverage``)
     - 99.9% of lines, 99.8% of branches
     - 100% of lines, 99.9% of branches (791 of 792)
   * - mutants (``signoff run --only mutants``), caught of those over all
       modules and of those in control logic
     - 28 of 30, 20 of 20
     - 28 of 30, 19 of 20

The top's figures come from runs on the RTL with the job bus stages, the
credit-only dispatch and the reset chain. The partition's RTL did not change
with that revision, and its benches were run again with the same results.
Later changes to the top took the port handshakes' reset from the chain
instead of the pin, gave the north stages their own reset register
(``reset_north_q``) and took ``pred_ready`` out of the collector's data
selects. The top's sign-off on that RTL gives the same bench and coverage
figures and 93.3% of the mutants caught (run *Top Level: Fourth Layout*).
The ``resets`` run then gained a check of the edge at which the SLVERR of a
read cut by ``rst_n`` comes, which catches one more control mutant. The
top's mutant figures in the table come from that bench, with coverage
unchanged (run *Findings Bench*).
The partition's half-sequencer now registers only the three upper bits of a
run's row count and ties the two low bits to 1, which they always are.
Synthesis had turned those two registers into flip-flops with a synchronous
set, which the equivalence check could not match
(``u_hseq.rows_left[1:0]``). The partition's coverage and mutant figures
were taken before that change, and its sign-off on the changed RTL passes
with every bench run (run *Partition Fifth Layout*).

The partition's ``long_window`` run, and the turns of the top's ``affine``
run that send the largest window (66 beats) and replay single-job units on
every partition, were added for mutants that had survived.

Surviving mutants that remain, and why:

* The scan-out gate, because every functional run holds ``scan_mode`` at 0.
  A bench check of ``scan_out`` against ``scan_in`` would be wrong on the
  stitched netlist, so the project's scan shift check covers the gate.
* The fill writer's stop at beat 112 in a partition of the top, which no
  input of the top can reach. The partition's ``long_window`` run covers it.
* The clock-gate enable of J1 held on (bit 3 of ``valid_in`` stuck at 1 in
  ``evc_inter_job_stage``). J1 then loads its job word in every cycle, which
  costs power only, because every partition takes ``job_data`` with its own
  ``job_valid``. A check that the ``job_data`` pins of rows 2 to 4 hold
  between jobs, as stated under `Job bus`_, catches it. That check is in
  the fill-latency testbench, which looks inside the unit. The mutant count
  runs the top testbench, which the sign-off command holds to the unit's
  ports, so the check cannot move there.
* Two mutants of ``evc_part_hseq`` (``started`` and ``job_start``) that no
  job sequence reaches, because a buffer is released before the next job's
  last run is set up. The sign-off command's proof gives up at this size, so
  they stay survivors.

Release 1.1 bench
-----------------

The partition enable is tested on the patched copy of the RTL, with the top
bench and its patch (``eco/part_enable/tb.patch``), in the design file
``designs/evc_inter_part_enable.json``. The bench sees only the unit's ports,
so it finds where a lone job went from the latency of its first tile, which
is one cycle longer from rows 1 and 2 than from rows 3 and 4, and counts the
jobs sent while the fill port is held. An exact check of each partition's
``job_valid`` and the forced outputs of a left-out partition are in the
project's own check ``scripts/check_part_quiet.sh``, because the sign-off
command refuses a bench that reaches inside the unit.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - workload, units8
     - the released runs with ``PART_EN`` at its reset value
   * - leave_out
     - each partition left out alone from the start of a stream, with the
       tiles in decode order, the counters and the row of each lone job
   * - part_alone
     - one partition enabled alone, then another
   * - midstream, midstream_gaps
     - ``PART_EN`` changed within a stream while left-out partitions hold
       jobs and windows, re-enabling, random masks and refused zeros, with
       random gaps and AXI ready in the second
   * - part_en_writes
     - reset value, reserved bits, a write of 0 refused as a whole word and
       by strobes, a write with ``axi_wstrb[0]`` low, writes while busy
   * - dispatch_edge
     - a write moved one cycle at a time across a dispatch
   * - part_resets
     - ``rst_n`` alone and ``aresetn`` alone in mid-traffic with partitions
       left out, accesses cut by ``rst_n``, both resets together
   * - ctrl_words
     - whole-word ``CTRL`` writes while partitions are left out
   * - part7
     - the workload three times with seven partitions enabled, printing
       ``part7_cycles`` (no target)
   * - affine_part
     - an affine stream with two partitions left out, then lone jobs and the
       largest window on every enabled partition

Every run passes. The twelve released runs also run on the patched copy,
with the patched bench, from a design file of their own
(``designs/evc_inter_part_enable_released.json``), because a design file
holds twelve runs at most. CI and ``make signoff`` both run them. All twelve
pass, ``registers`` included. The patch moves that run's probe of an
unmapped address from 0x024, which is now ``PART_EN``, to 0x028, and adds
``PART_EN`` at its reset value 0xFF to the reset values that the bench
reads. Design and bench pass (16 of 16 bench items, ``block_cycles`` 50.5,
``units8_cycles`` 17) in ``signoff run signoff/evc_inter_part_enable.toml -D
design=designs/evc_inter_part_enable_released.json --only
lock,design,bench`` at commit e77aeef. The bench as released, without the
patch, fails ``registers`` on the patched RTL at that probe (``read 024:
000000ff``, expected 0), while ``reset_access`` and ``workload`` pass, in a
run of those three at the same commit. Mutants and coverage on the patched
copy give 28 of 30 and 19 of 20 caught, with the survivors
listed below, and 99.8% of lines and 99.6% of branches. No mutant of that
draw falls in the partition-enable logic, so each new run was also seen to
fail on a copy of the RTL with one fault planted (``part_en`` ignored, a
write of 0 taken, ``part_en`` cleared by either reset alone, a left-out
partition's ``buf_free`` or ``stat_et`` ignored at once). These figures come
from the working checkout's runs on the patched copy, recorded in run
*Partition Enable ECO*.

A power-on in which the two resets are never low together has a bench of
its own, ``tb/evc_inter_power_on_tb.sv``, in the design file
``designs/evc_inter_part_enable_power_on.json`` (and
``designs/evc_inter_1100_power_on.json`` on the grade's copy). Its runs start
from a random power-up state (``+verilator+rand+reset+2`` with a fixed seed),
since a start of zeros holds the reset chain and the ``aresetn`` register in
reset at the first edges, which acts as both resets together. The seeds are
chosen so that ``part_en`` powers up at 0.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - power_on_apart, power_on_apart_aresetn_first
     - ``rst_n`` alone for 4 ``clk`` cycles, then 3 cycles later ``aresetn``
       alone for 2 ``aclk`` cycles (or the other order), ``PART_EN`` not 0
       when read 8 cycles later, then the ``mixed`` case at full rate with
       every tile checked in decode order, ``STATUS`` and the counters at
       the end
   * - power_on_together
     - the same stream after both resets low together, with ``PART_EN`` at
       0xFF

CI runs this design file's bench on the sources, and ``make signoff`` runs
it on the synthesis and the ECO's final netlist as well (``gatesim``).

Known deviations from the standard
==================================

The unit differs from a conforming EVC decoder in these points.

* Affine subblocks are predicted with the separable 8-tap and 4-tap filters
  at their own vectors. The standard's per-sample filter for small affine
  subblocks is not part of this unit, so an affine unit whose subblock
  vectors differ predicts differently.
* Every vector is carried and applied in quarter luma samples with the filter
  tables under `Sample arithmetic`_. Where the standard keeps a finer vector
  or uses other coefficients, the prediction differs.
* Affine subblock vectors are clamped to within 16 quarter samples of the
  job's first subblock, as given under `Window clamp`_. Units whose subblock
  vectors spread further are predicted from the clamped vectors.
* The affine subblock size is chosen by the spread rule under
  `Affine units`_ rather than by the standard's derivation.
* Units narrower or shorter than 8 luma samples are not supported.

1100 MHz grade
==============

Release 1.2 is a faster grade of release 1.1. It has release 1.1's function,
``PART_EN`` included, and runs ``clk`` at 1.1 GHz (0.909 ns) and ``aclk`` at
550 MHz (1.818 ns). ``aclk`` is still ``clk`` divided by two, with its rising
edges aligned to rising edges of ``clk`` at the pins, so the paths between the
two domains stay ordinary synchronous paths, now with a window of 909 ps. The
grade drops into the same SoC floorplan as releases 1.0 and 1.1, and both
releases stay as they are.

Rate and targets
----------------

The grade is meant for 8K at 144 pictures per second. That is 129,600 x 144 =
18.66 M refined bi-predicted 16x16 blocks per second, about 18.7 M. At the
partition's 420 cycles per job, eight partitions give one block every 52.5
cycles, so they would need 18.66 M x 52.5 = 980 MHz. At 1.1 GHz the 8K144
rate is one block every 1,100 / 18.66 = 58.9 cycles, so the top must deliver a
refined bi-predicted 16x16 block at least every 58 cycles. The partition's
limit stays at 420 cycles. The step from 980 MHz to 1.1 GHz, 12%, is the
margin for gaps in the descriptor stream, where release 1.0 had 22% at 8K120.

These figures change with the grade:

.. list-table::
   :header-rows: 1

   * - figure
     - releases 1.0 and 1.1
     - grade
   * - ``clk`` period
     - 1.000 ns
     - 0.909 ns
   * - ``aclk`` period
     - 2.000 ns
     - 1.818 ns
   * - cycles per job at the top, back-to-back refined 16x16 jobs
     - 64
     - 58
   * - cycles per refined bi-predicted 16x16 job, partition
     - 420
     - 420
   * - power of one SRAM at full access rate
     - 3.5 mW
     - 3.85 mW
   * - registers on port paths, from the mean clock arrival
     - 50 ps
     - 45.5 ps
   * - reset and scan ports in ``func``, outside the block
     - 500 ps (``aresetn`` 1,000 ps)
     - 455 ps (``aresetn`` 909 ps)

The 3.5 mW per SRAM is for one access in every 1.0 ns cycle, so at 1.1 GHz
each SRAM counts 3.5 x 1.1 = 3.85 mW, and the 64 SRAMs 246 mW. Sign-off holds
every register on a port path within 5% of the period of the mean clock
arrival of its level, which at 0.909 ns is 45.5 ps. The resets and the scan
ports keep half of their clock's period outside, as before.

Every other target stays in the units in which it was given, so it does not
scale with the clock:

* port delays outside the block: fill 450 ps, descriptors 400 ps, prediction
  500 ps and AXI4-Lite 1.0 ns, in and out,
* setup uncertainty 30 ps and hold uncertainty 8 ps, 5% OCV, setup at SS
  and hold also at FF,
* scan shift at 100 MHz on both clock ports,
* a fill latency of 5 cycles from the port to the SRAM write in row 4,
* at most 25% SLVT cells at each level,
* a static drop of 1.0% in the partition and 2.0% at the top,
* M1 to M6 in the partition, M1 to M7 for the top's signals and M8 and M9
  for its power,
* both outlines, 181.872 x 130.140 um and 425.952 x 552.420 um, and the cell
  ceilings of 52,000 and 28,000.

The grade's locked limits carry those that sign-off checks, and both grade
configurations include them.

The grade's RTL
---------------

The grade has the function of release 1.1, but ``PART_EN`` is synthesized
into the netlist instead of being added to a routed top by an ECO. The
grade's RTL is built, not kept. ``make grade-copy`` copies
``rtl/``, ``tb/`` and ``tests/`` to ``build/grade_1100``, applies release
1.1's patches from ``eco/part_enable/``, then the grade's own patches from
``grade/1100/`` in name order, and stops when a patch does not apply. Both
grade levels are synthesized from ``build/grade_1100/rtl``. ``rtl/``, ``tb/``,
``eco/`` and ``tests/cases`` stay exactly as released, so ``make`` still
rebuilds releases 1.0 and 1.1 byte for byte.

A change for the grade keeps every cycle behaviour that the *Junagadh-MC
Interface Specification* states. That includes the first descriptor and the
first AXI access accepted after each reset, the SLVERR of a read cut by
``rst_n`` and the fill latency of 5 cycles. No stage is therefore added to
the credit loop, the descriptor intake, the reset chain or the AXI slave. A
long cone in the dispatcher is shortened by deciding from eligibility that is
precomputed from the next-state credits and ``part_en``, and never by acting
on a credit count that is a cycle old. Such a count can still show a credit
that the previous job has spent, and a job sent against it meets a full job
queue and is lost (see `Job bus`_). Elsewhere a change may add pipeline
latency inside the datapath, as long as both throughput limits hold.

Levels and files
----------------

The grade has two levels of its own. Their top modules, clocks, modes,
resets, ports and port prefixes are those of the releases.

.. list-table::
   :header-rows: 1

   * - item
     - partition
     - top
   * - level
     - ``evc_part_1100``
     - ``evc_inter_1100``
   * - top module
     - ``evc_part``
     - ``evc_inter``
   * - sign-off configuration
     - ``signoff/evc_part_1100.toml``
     - ``signoff/evc_inter_1100.toml``
   * - locked limits
     - ``signoff/evc_part_1100.limits.toml``
     - ``signoff/evc_inter_1100.limits.toml``
   * - flow settings
     - ``flow/evc_part_1100_config.tcl``
     - ``flow/evc_inter_1100_config.tcl``
   * - constraints
     - ``constraints/evc_part_1100_func.sdc`` and ``_shift.sdc``
     - ``constraints/evc_inter_1100_func.sdc`` and ``_shift.sdc``
   * - design files
     - ``designs/evc_part_1100.json``
     - ``designs/evc_inter_1100.json`` (release 1.1's runs) and
       ``designs/evc_inter_1100_released.json`` (the released runs)
   * - build folder
     - ``build/evc_part_1100``
     - ``build/evc_inter_1100``

Each grade settings file sources the released one and then changes the RTL
files, the constraints and the synthesis period. The partition's also keeps
delay cells away from its clock gates, as given under `Timing at 0.909 ns`_. The top's
``evc_part`` macro is the grade partition, with its views and its sign-off
report. The configuration of the top reads ``designs/evc_inter_1100.json``,
and ``-D design=designs/evc_inter_1100_released.json`` selects the other
design file.

``make signoff-1100`` builds both grade levels, with what they need of
release 1.0 (the top's floorplan database for the ``[frozen]`` start, and
through it the released partition's views). It then runs the sign-off of
both levels, the released runs on the grade's copy, flat timing of the
grade's pair with its per-bit table (``make flat-1100``) and the project's
own checks on the grade. ``make signoff`` builds the grade after releases
1.0 and 1.1, and ``make handoff-1100`` writes the grade's hand-off views.

Floorplan of the grade
----------------------

The grade keeps release 1.0's floorplan as the SoC sees it. The top keeps its
outline, its ports, their pin shapes and their order. The ``[frozen]`` table
of its sign-off configuration checks them against release 1.0's top
floorplan database, which ``make`` rebuilds. The partition keeps its
outline, and the eight copies, the four rows, the channels between them, the
spine and the keep-out stay where they are. Inside the two outlines anything
may change where a report calls for it: macro and pin placement in the
partition, the fences, the power grid and both clock trees. The top's
power mesh is still fed at the same bump sites.

Timing at 0.909 ns
------------------

Every ``clk`` path loses 91 ps and every ``aclk`` path 182 ps, and the
budgets outside the block stay in ps, so the port paths lose the same. The
released layouts show where this bites. Slacks are at SS in ``func``. The
top's come from the flow's report on the release 1.1 top (run *Release 1.1:
Clean Build*), the partition's from its sign-off (run *Partition Fifth
Layout*) and that of ``tile_valid`` from flat timing of the release 1.1 top
(run *Release 1.1: Clean Build*).

.. list-table::
   :header-rows: 1

   * - path
     - slack at 1.0 ns
     - less 91 ps
     - what the grade does
   * - top, ``u_expand.state_q`` into ``u_expand.small16_q``
     - +13.6 ps
     - -77 ps
     - RTL change, the operands registered a cycle ahead and the
       differences registered before the bound checks
   * - top, ``u_expand.state_q`` into ``u_expand.small4_q``
     - +15.8 ps
     - -75 ps
     - the same change
   * - top, the dispatcher's credits into ``job_j0_valid`` (22 levels)
     - +23.6 ps
     - -67 ps
     - RTL change, deciding from precomputed eligibility
   * - partition, list 0's ``push_offset[0]`` into the horizontal source
       mux
     - +26.8 ps
     - -64 ps
     - +68.4 ps after the grade's trial tree, with the builder's
       balancing kept (run *Grade Trial Placement*), then RTL change, the
       row tag in copies
   * - ``tile_valid`` of ``u_part_5`` across both levels
     - +93.1 ps
     - +2.1 ps
     - partition budgets derived again from the grade's first flat run

The ``u_expand`` cone carries 907 ps of data, less than the period but more
than the roughly 830 ps that remain after uncertainty, setup time and skew at
0.909 ns. The descriptor and prediction port paths lose the same 91 ps while
their outside delays stay fixed, so ``desc_valid`` and ``pred_ready`` must end
in a register beside their pins with no logic ahead of it. Each of these
changes at the top must find 70 to 80 ps. The changes that the grade has
made are listed under `RTL changes of the grade`_.

The grade's first trial placement, on the released RTL with ``PART_EN``
synthesized in, shows the same cones at the top before repair
(``job_j0_valid`` -66.7 ps and ``u_expand.small4_q`` -58.7 ps after global
placement). Placement repair closes both levels with ideal clocks (partition
+6.3 ps, top +1.3 ps), but the routed release 1.1 top lost 70 to 90 ps on
these cones to the clock tree's OCV and to extraction, so placement alone
does not show them closed (run *Grade Trial Placement*).

The partition's path runs from one register through three buffers to 128
loads and a source mux, 827 ps of data, and its capture clock arrives 86 ps
before its launch clock. The released tree put the free registers behind a
chain of delay buffers at the root to match the gated branches, and the
capturing branch is gated. The grade's trial took those delay buffers out
after the tree was built. The port registers then spread from -127 to +75 ps
about the mean, and hold repair crowded the job pins' corner until global
routing overflowed (run *Grade Trial Placement*). The builder's balancing
therefore stays, and with it that trial's tree left the path at +68.4 ps
before routing. What the grade drops is the delay step ahead of clock gates
(``cts_gate_delay`` 0), which is for the port registers. The released
partition's tile queue registers sit 49.0 ps from the mean (run *Partition
Fifth Layout*), above the grade's 45.5 ps, because the tree put three delay
buffers ahead of their clock gate, whose enable comes from ``tile_ready``.
The grade gives ``tile_ready`` 330 ps outside, so that the enable has room
without them (*Junagadh-MC Partition Constraints*, section 1100 MHz
grade).

Paths between the levels pay for the clock too. The top's registers are
delayed to 673 ps at SS to match the partitions' 655 ps (run *Top Level:
Fourth Layout*). Such a path shares only the root, so 5% OCV acts on about
650 ps of clock on each side and costs 65 to 90 ps. Shorter insertion at both
levels gives part of that back. The spine stages stay where they are, because
the fill latency counts them.

Power rises by about a tenth with the clock and the SRAM's 3.85 mW. Scaled
from the delivered pair (runs *Partition Fifth Layout* and *Top Level: Fourth
Layout*), the top's drop of 1.75% would become about 1.93% of its 2.0%, the
partition's 0.82% about 0.90%, and their sum about 2.83% of 3%. We therefore
plan to strengthen the top's M8 and M9 mesh under the same bump sites. The
grade partition's first pass measured 0.98% on VDD, the thinnest margin of
that pass (run *Grade First Pass*).

RTL changes of the grade
------------------------

The grade's RTL changes are patches in ``grade/1100/``, applied in name order
after release 1.1's, one for the partition (``part.patch``) and one for the
top (``top.patch``). Each change names the placed path that called for it, by
run and endpoint, and the table gives one row per change. The top's paths are
those of the flow's report on the release 1.1 top at 1.0 ns (run *Release
1.1: Clean Build*). The partition's come from its first grade hardening at
0.909 ns. Its sign-off gives the ``tile_ready`` path (run *Grade First
Pass*). The row tag's path comes from its global route, which has no record
of its own, so that path is named without a figure.

.. list-table::
   :header-rows: 1

   * - change
     - path that called for it
     - latency added
     - cycle behaviour at the ports
   * - ``u_expand`` selects its control-point operands a cycle ahead,
       with the list and component selects of the next state, and
       registers them (``point0_q`` to ``cross1_q``, ``list_used_q``), so
       the subtraction starts from flip-flops. It also registers the
       differences (``diff_a_q``, ``diff_b_q``) and bounds them in the next
       cycle. The check of the last pair (state ``LIST1Y``) therefore joins
       the size flags in state ``SIZE``, on their way into ``size_q``
       (``grade/1100/top.patch``).
     - ``u_expand.state_q[2]`` into ``u_expand.small16_q`` (+13.6 ps, 26
       levels) and into ``u_expand.small4_q`` (+15.8 ps, 25 levels), where
       the state decode and the buffer tree of the selects, which drove
       about 180 operand mux inputs, came ahead of the subtraction and the
       bound checks
     - none, since the unit's fields hold still while intake holds the
       unit, so the registered operands equal the released selection, and
       ``SIZE`` always follows ``LIST1Y``
     - unchanged
   * - The dispatcher chooses from registered flags of every enabled
       partition, ``free_q`` (both credits) and ``open_q`` (a credit),
       which are formed from the next-state credits and the next
       ``part_en``, and from ``later_q``, the partitions after the previous
       choice. Each credit register selects between its kept and its spent
       value, both formed from flip-flops. The register file gives
       ``part_en_next`` for this (``grade/1100/top.patch``).
     - ``u_dispatch.credit_q[5][1]`` into ``job_j0_valid[1]`` (+23.6 ps,
       22 levels), through the credit compares and the rotating search
       from the previous choice
     - none, the credit loop keeps its one cycle and never acts on an old
       count
     - unchanged, with the same preference for a partition with both
       buffers free and the same round-robin order
   * - Descriptor intake registers ``desc_valid`` beside its pin
       (``valid_q``). The intake's state and ``desc_ready`` after each edge
       are selected by ``valid_q`` and the last ``desc_ready`` between
       registers prepared for both outcomes, ``hold_state_q`` and
       ``hold_ready_q`` when no beat was taken, and ``SECOND`` or ``CHECK``
       when one was, with the affine bit read from ``first_q``
       (``grade/1100/top.patch``).
     - ``desc_valid`` and ``desc_data[0]`` into ``desc_ready`` through the
       intake's next-state logic, behind the port's fixed 400 ps
     - none, the state and ``desc_ready`` are those of a state register
       updated from ``desc_valid`` in the cycle before
     - unchanged
   * - The collector registers ``pred_ready`` beside its pin
       (``ready_q``). A tile taken at an edge leaves the output queue one
       edge later, and in the cycle after the transfer ``pred_data`` and
       ``pred_last`` already select entry 1 (from ``ready_q`` and
       ``shown_q``). These two registers come in ten copies that synthesis
       keeps apart, one for the queue, one for ``pred_valid`` and
       ``pred_last`` and one for each 20 bits of ``pred_data``. The tile
       counter's event is that registered pop, so the register file drops
       its own event register ``tile_event_q`` (``grade/1100/top.patch``).
     - ``pred_ready`` into ``pred_last``, ``pred_valid``, the queue count,
       the entries' clock-gate enables and the tile counter, behind the
       port's fixed 500 ps
     - none at the ports, the tile counter steps at the same edge as
       before
     - unchanged
   * - The expander's window step takes its list select (``phase_q[1]``)
       from four copies that synthesis keeps apart, one for each
       subblock's vectors (``bound_list_q``), loaded from ``phase_q[0]``
       (``grade/1100/top.patch``).
     - ``u_expand.u_window.bound_list`` into
       ``u_expand.u_window.chroma_range_x_q`` and ``chroma_range_y_q``, a
       cone that the plan did not list, at -83.3 ps after global placement
       in the grade's first trial (run *Grade Trial Placement*)
     - none
     - unchanged
   * - The partition's tile queue takes ``tile_ready`` only at the last
       gate of each entry's load enable, and its entry selects no longer
       depend on it (``grade/1100/part.patch``).
     - ``tile_ready`` into the clock gate of the first entry
       (``u_tileout.entry[0].u_gate.u_icg/ENA``, -3.6 ps at SS), which it
       reached nine levels deep through the push index
     - none
     - unchanged
   * - The partition's horizontal control registers the bank mux's
       selects decoded one-hot from the rotation, in nine copies per list,
       and the offset and chroma tag of the extraction in six copies per
       list. Synthesis keeps the copies apart, and each feeds one group of
       their loads. The copies load from the stage before the row tag, so
       they hold what the row tag holds (``grade/1100/part.patch``).
     - ``lists[1].u_hlist.rotate[1]`` into
       ``lists[1].u_hlist.column[0].source[108]``, the fan-out of one row
       tag register through the rotation's decode into the bank mux and
       the extraction of a whole list (the ``push_offset[0]`` path above)
     - none
     - unchanged

The grade's second trial placement put the top with the patch of commit
a817bda, which had the expander's selects registered but not yet its
operands, on views of the grade partition's global route (run *Grade Trial
Placement*). With
ideal clocks the cones read +483.7 ps into ``u_expand.small16_q``,
+470.6 ps into ``small4_q`` and +260.7 ps into ``job_j0_valid``, against
+7.2, +5.5 and +8.7 ps without the changes. ``desc_valid`` into its port
register reads +353.7 ps and ``pred_ready`` +244.8 ps. The worst path is
now the tile counter's increment in the register file, -4.7 ps from
``u_regs.tile_step_q`` over 23 levels, which the collector's registered pop
now feeds. No change shortens it yet. The expander's window cone read
+1.9 ps there, and its change came after that trial.

Testbenches on the grade
------------------------

Every locked testbench run must pass unchanged on the grade's copy. The
partition's runs are those listed under `Verification`_, in
``designs/evc_part_1100.json``. A design file holds twelve runs at most, so
the top's runs are split over two. ``designs/evc_inter_1100.json`` has
release 1.1's runs (see `Release 1.1 bench`_), and
``designs/evc_inter_1100_released.json`` has the released runs on the
patched bench, as ``designs/evc_inter_part_enable_released.json`` does for
release 1.1. ``make signoff-1100`` and the grade's CI run both. The
``workload`` run's ``FIGURE block_cycles`` is held to 58 cycles at the top
and to 420 in the partition. New tests for the grade, such as those for a
mutant that survives in a changed module, go into new files under
``grade/1100/``.

One mutant of the grade top's draw survives in a module that the grade
changed: ``part_quiet[3]`` held at 0 in the dispatcher's ``buf_free`` mask
for returned credits. It changes the design only when u_part_3 pulses
``buf_free`` while it is left out and holds both of its credits. A working
partition pulses ``buf_free`` once for each job it took, so its credits and
its unreturned jobs always add up to two, and no sequence at the unit's
ports reaches that state. A bench would have to force the partition's
output, which the sign-off command does not allow. The mask is covered by
``make own-checks-1100-quiet``, which drives a partition's outputs inside
the unit, and by the dispatcher's proof in ``make equiv-1100``, which fails
on exactly this change (its self-test).

The extra bench ``grade/1100/tb/evc_inter_cycles_tb.sv`` of the grade's top
checks two behaviours at the ports that every locked run lets through. Its
``latency`` run measures from a unit's first descriptor beat to its first
job sent, with the top idle, which must be the 22 and 35 cycles that the
*Junagadh-MC Interface Specification* gives (section Latencies). Its two
``preference`` runs enable two partitions (``PART_EN`` 0x11 and 0xC0) and
check that a short job goes to the partition with both buffers free, even
when the other one is next in turn. The bench counts for mutants and
coverage of ``evc_inter_1100``. ``make ci-1100`` runs the grade's CI steps
(``scripts/ci_grade.sh``): the benches of both levels and both top design
files, mutants, coverage, the grade partition through global placement with
its checks, early runs of both levels and the own checks that need no
layout.

The changed modules are also proved equal to release 1.1's by two checks
that run after ``make grade-copy``. ``grade/1100/tb/equiv/check_equiv.sh``
covers the top. Its proofs start from zeros, hold the reset pin low for three
cycles and then leave every input free, resets included. The intake,
the collector, the dispatcher and the window step are proved outright (SBY
with abc pdr). The expander is proved under a lemma, itself proved, that its
registered operands equal the released selection while intake holds a
unit, and that proof is bounded at 40 cycles from reset (smtbmc).
``grade/1100/tb/part_equiv/check_part_equiv.sh`` proves the partition's tile
queue, horizontal control and both lists' horizontal datapaths, every output
in every cycle, from zeros with every input free (abc pdr). With ``--selftest`` each check plants
one fault in each module and expects every proof to fail.
``make equiv-1100`` runs both checks side by side (three solvers at most)
and prints one PASS or FAIL line for each, and CI's grade lane runs it
(251 s and 138 s at three threads on a loaded machine). A missing tool, a
proof that does not report or a check still running after 15 minutes
fails. ``make equiv-1100-selftest`` runs each check on a scratch copy in
which one module is changed (u_part_3's quiet mask dropped in the
dispatcher, ``tile_ready`` taken off the tile queue's entry load) and
passes only when that module's proof alone fails.

The grade's records so far are the trial placement and three passes. The
partition's second hardening failed only the static drop on VDD (1.081% of
1.0%) at a clock buffer in a channel row between SRAMs, which takes its
rails from one strap (run *Grade Second Pass*). Its ECO round now moves
that buffer into the full rows below the channel, and the partition passes
sign-off with ``--record`` at 0.805% (run *Grade Third Pass*). The top's
register tree takes each cluster on its nearest H-tree branch, which brings
the top's registers to 624 ps at SS after the clock tree (682 ps in the
second pass). That top, routed on the signed-off partition, fails sign-off
on setup (-26.3 ps, collector row 4 behind ``u_part_7/tile_valid``) and on
port-register skew (63.1 ps at the spine's north end), and flat timing of
the pair fails in three of its four runs.
