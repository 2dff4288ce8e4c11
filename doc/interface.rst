===================================
Junagadh-MC Interface Specification
===================================

The top level ``evc_inter`` takes coding-unit descriptors from
motion-vector derivation and reference windows from the frame fetch unit at
the south end of its spine, and returns predicted tiles to reconstruction at
the north end. Software reaches its registers over AXI4-Lite. Inside, the
top drives eight copies of the prediction partition ``evc_part`` over the
job bus, the fill spine and the tile ports. This document gives what is
seen at the ports of both levels and at the registers. The behaviour behind
the ports (vector derivation, cutting into jobs, window boxes, refinement,
filtering, tile order) is defined in the *Junagadh-MC Specification*, and
the timing budgets of the ports in its section Clocking.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 500 MHz, divided from ``clk`` with aligned rising
       edges
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - AXI4-Lite reset, synchronous, active low
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - a descriptor beat is offered
   * - ``desc_ready``
     - out
     - 1
     - ``clk``
     - the beat is taken
   * - ``desc_data``
     - in
     - 128
     - ``clk``
     - descriptor beat (see `Descriptor`_)
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - a fill beat is offered
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - the beat is taken
   * - ``fill_data``
     - in
     - 512
     - ``clk``
     - fill beat (see `Fill beat and window image`_)
   * - ``fill_last``
     - in
     - 1
     - ``clk``
     - last beat of a job's window
   * - ``pred_valid``
     - out
     - 1
     - ``clk``
     - a predicted tile is offered
   * - ``pred_ready``
     - in
     - 1
     - ``clk``
     - reconstruction takes the tile
   * - ``pred_data``
     - out
     - 160
     - ``clk``
     - tile (see `Tiles`_)
   * - ``pred_last``
     - out
     - 1
     - ``clk``
     - last tile of a unit
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - write address channel
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``aclk``
     - write data channel
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``
     - out, in, out
     - 1, 1, 2
     - ``aclk``
     - write response channel
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[11:0]``
     - in, out, in
     - 1, 1, 12
     - ``aclk``
     - read address channel
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata[31:0]``, ``axi_rresp[1:0]``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``aclk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, enables the scan outputs
   * - ``scan_in``
     - in
     - 36
     -
     - chain inputs, bits 4p to 4p+3 for partition p, 32 to 35 for the top
   * - ``scan_out``
     - out
     - 36
     -
     - chain outputs, each the chain tail ANDed with ``scan_mode``

Partition ports
===============

Partition p is instance ``u_part_p``. Every output comes from a register
(``scan_out`` from the scan gate), and every input goes to a register,
through at most one mux level, near its pin.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``fill_valid``
     - in
     - 1
     - a fill beat for this partition in this cycle, without backpressure
   * - ``fill_data``
     - in
     - 512
     - fill beat
   * - ``fill_last``
     - in
     - 1
     - last beat of a window, from the dispatcher's own count
   * - ``job_valid``
     - in
     - 1
     - a job for this partition, high for one cycle per job
   * - ``job_ready``
     - out
     - 1
     - registered, high while the job queue has a free entry. A job is taken
       when valid and ready are high at an edge. The top leaves it
       unconnected
   * - ``job_data``
     - in
     - 306
     - job (see `Job bus`_)
   * - ``buf_free``
     - out
     - 1
     - one-cycle pulse each time a window buffer is released
   * - ``tile_valid``
     - out
     - 1
     - registered, a tile is offered
   * - ``tile_ready``
     - in
     - 1
     - the top takes the tile, drives only register enables and muxes
   * - ``tile_data``
     - out
     - 160
     - tile (see `Tiles`_)
   * - ``tile_last``
     - out
     - 1
     - last tile of a job
   * - ``cfg_et_en``
     - in
     - 1
     - early termination enable, static while jobs are in flight
   * - ``stat_busy``
     - out
     - 1
     - registered, high while the partition holds a job or a tile, and
       is free while it holds only a window
   * - ``stat_et``
     - out
     - 1
     - one-cycle pulse when a job's refinement terminated early
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - scan mode
   * - ``scan_in``
     - in
     - 4
     - chain inputs
   * - ``scan_out``
     - out
     - 4
     - chain tails ANDed with ``scan_mode``

Handshakes
==========

The descriptor, fill and prediction ports at the top, the job and tile ports
of the partition, and the five AXI4-Lite channels are valid/ready ports. A
transfer happens on a rising edge of the port's clock at which valid and
ready are both high. The sender raises valid without waiting for ready and
then holds valid and every data and last signal unchanged until the transfer.
The receiver may raise and lower ready in any cycle. The block keeps these
rules on its own outputs and expects them of its neighbours.

The ports differ in these points.

* ``desc_ready`` is low while ``CTRL.enable`` is 0, except for the second
  beat of an affine unit whose first beat was taken, which the enable does
  not hold back.
* ``fill_ready`` is high only while a job that has been sent awaits its
  beats. The beats of one job follow each other, and the first beat of the
  next job is taken only after that job has been sent.
* The partition's ``fill_valid`` has no ready. The top raises it for one
  cycle per beat, only for beats of this partition and only into a free
  buffer.
* The partition's ``job_valid`` has no ready in the top. A partition holds
  at most one job per window buffer, and the top sends a job only against a
  credit for that partition, so ``job_ready`` is high whenever ``job_valid``
  is. The top raises ``job_valid`` for one cycle per job and counts the job
  as taken when it sends it. Fill beats for a buffer may arrive before, with
  or after the job that uses it. The partition pairs jobs and windows by
  order, buffers 0, 1, 0, 1 for both.
* ``buf_free`` pulses once for each release, and each pulse returns one
  credit. Two pulses may come in consecutive cycles. The partition frees the
  job queue entry of the released buffer at the same edge that sets
  ``buf_free``.
* The top changes ``cfg_et_en`` only while every partition's ``stat_busy``
  is low.

Latencies
=========

The table gives the latencies through the block when nothing else holds it
up. Each figure counts rising edges of the clock named, from the edge at
which the first transfer happens to the edge at which the second can happen
or the output rises. The fill latency to row 4 is the one to which the fetch
unit's credit pool is sized.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - latency
   * - a unit's descriptor beat taken, with the top idle and a partition
       free
     - its first job sent, the edge at which it leaves J0
     - 22 ``clk`` cycles for a translational bi-predicted 16x16 unit and 20
       for a translational uni-predicted unit, 35 from the first beat for an
       affine bi-predicted 16x16 unit with S = 8
   * - a job sent
     - the job taken by its partition
     - 0 ``clk`` cycles in row 1, 1 in rows 2 and 3, 2 in row 4
   * - a job sent
     - the first beat of its window taken at ``fill_*``
     - 2 ``clk`` cycles
   * - a fill beat taken at the top
     - its SRAM write
     - 3 ``clk`` cycles in row 1, 4 in rows 2 and 3, 5 in row 4
   * - a fill beat at the partition's pins
     - its SRAM write
     - 2 ``clk`` cycles
   * - a tile taken from a partition
     - ``pred_valid`` rising, with the collector's queue empty
     - 1 ``clk`` cycle from row 4 to 4 from row 1
   * - a read address, or the later of write address and data, taken
     - ``axi_rvalid`` or ``axi_bvalid`` rising, with the core out of reset
       and no other access in progress
     - 2 ``aclk`` cycles

Descriptor
==========

A unit takes one beat, or two when it is affine. Reserved bits are ignored.

.. list-table:: Beat 0
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - affine
     - affine unit, a second beat follows
   * - 1
     - affine6
     - six-parameter model, read only with affine
   * - 3:2
     - pred
     - 1 list 0 only, 2 list 1 only, 3 bi-prediction, 0 invalid
   * - 4
     - refine
     - eligible merge unit, decoder-side refinement requested
   * - 7:5
     - log2(w) - 3
     - 0 to 4 for widths 8 to 128
   * - 10:8
     - log2(h) - 3
     - 0 to 4 for heights 8 to 128
   * - 15:11
     - reserved
     - zero
   * - 28:16
     - x
     - luma position of the unit, a multiple of 8
   * - 31:29
     - reserved
     - zero
   * - 44:32
     - y
     - luma position of the unit, a multiple of 8
   * - 63:45
     - reserved
     - zero
   * - 79:64
     - list 0 mv x
     - signed quarter samples, control point 0 for affine
   * - 95:80
     - list 0 mv y
     -
   * - 111:96
     - list 1 mv x
     -
   * - 127:112
     - list 1 mv y
     -

.. list-table:: Beat 1 (affine only)
   :header-rows: 1

   * - bits
     - field
   * - 15:0, 31:16
     - list 0 control point 1, x and y
   * - 47:32, 63:48
     - list 1 control point 1, x and y
   * - 79:64, 95:80
     - list 0 control point 2, x and y
   * - 111:96, 127:112
     - list 1 control point 2, x and y

Control point 0 is the top-left corner, 1 the top-right and 2 the
bottom-left. Control point 2 is read only with affine6. The vectors of an
unused list are ignored.

A unit with pred = 0, or with either size field above 4, sets
``STATUS.desc_err`` and is dropped, so it produces no job and no tile. The
affine bit alone decides whether a second beat belongs to the unit, also for
a unit that is then dropped. A second beat that never comes stalls intake,
and the block cannot recover from it without ``rst_n``.

Fill beat and window image
==========================

A window image holds the luma box, row by row, and then the chroma box, row
by row, with Cb and Cr interleaved sample by sample (Cb0, Cr0, Cb1, Cr1 and
so on). Rows are packed six 10-bit samples to a 64-bit word, sample s at bits
10s+9 to 10s, and bits 63:60 are zero. Every row starts a new word, and
samples past its end in its last word are zero. For a luma box of bw x bh
and a chroma box of cbw x cbh per component::

    lw = ceil(bw / 6)          luma words per row,   lh = bh luma rows
    cw = ceil(2 * cbw / 6)     chroma words per row, ch = cbh chroma rows
    luma row r, word j     is word  r * lw + j
    chroma row r, word j   is word  lw * lh + r * cw + j
    words(list)            =        lw * lh + cw * ch

A job has ceil(max(words(L0), words(L1)) / 4) beats, at most 112, where an
unused list counts as 0 words.

.. list-table:: Fill beat b
   :header-rows: 1

   * - bits
     - content
   * - 64k+63 to 64k, k = 0 to 3
     - list 0 word 4b + k
   * - 256+64k+63 to 256+64k, k = 0 to 3
     - list 1 word 4b + k

Words past a list's image, and every word of an unused list, are zero.
``fill_last`` is high on the job's last beat only.

For example, a translational bi-predicted 16x16 job has a 23x23 luma box and
an 11x11 chroma box, so lw = 4, lh = 23, cw = 4 and ch = 11. Its 136 words
per list take 34 beats. Beats 0 to 22 carry the luma rows, one row of each
list per beat. Beat 23 carries chroma row 0, whose word 0 holds Cb0, Cr0,
Cb1, Cr1, Cb2 and Cr2, and beat 33 carries chroma row 10.

Job bus
=======

``job_data`` has 306 bits. The list 0 block starts at bit B = 16 and the list
1 block at B = 161, and each block has 145 bits.

.. list-table:: Job fields
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 0
     - job_w16
     - 1 for 16 wide, 0 for 8 wide
   * - 1
     - job_h16
     - 1 for 16 high, 0 for 8 high
   * - 3:2
     - subblock size
     - 0 for 4, 1 for 8, 2 for 16, then limited to the job's width and
       height
   * - 5:4
     - pred
     - 1 list 0, 2 list 1, 3 bi-prediction
   * - 6
     - refine
     - refine this job
   * - 13:7
     - beats - 1
     - beat count of the job's window, less one
   * - 15:14
     - zero
     -
   * - B+2 to B
     - lw
     - luma words per row
   * - B+8 to B+3
     - lh
     - luma rows
   * - B+11 to B+9
     - cw
     - chroma words per row
   * - B+16 to B+12
     - ch
     - chroma rows
   * - B+17+16k to B+32+16k
     - luma subblock k, k = 0 to 3
     - see the subblock table
   * - B+81+16q to B+96+16q
     - chroma quadrant q, q = 0 to 3
     - see the quadrant table

.. list-table:: Luma subblock slot
   :header-rows: 1

   * - bits
     - field
   * - 5:0
     - fx, footprint column relative to the luma box
   * - 11:6
     - fy, footprint row relative to the luma box
   * - 13:12
     - fraction x, mvx & 3
   * - 15:14
     - fraction y, mvy & 3

.. list-table:: Chroma quadrant slot
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - fx, footprint column relative to the chroma box, in component samples
   * - 9:5
     - fy, footprint row relative to the chroma box
   * - 12:10
     - fraction x, mvcx & 7
   * - 15:13
     - fraction y, mvcy & 7

The footprint origin of subblock k is (px + (mvx >>> 2) - 3 - ox,
py + (mvy >>> 2) - 3 - oy) for a subblock at picture position (px, py) and a
luma box at (ox, oy), and likewise for the chroma quadrants. Unused subblock
and quadrant slots, and the whole block of an unused list, are zero. The top
sets refine only on bi-predicted translational 16x16 jobs of units that ask
for refinement, while ``CTRL.refine_en`` is 1.

Tiles
=====

``tile_data`` and ``pred_data`` carry one 4x4 tile of 10-bit samples. The
sample in row i and column j is at bits 10(4i+j)+9 to 10(4i+j), so bits 9:0
hold the top-left sample and bits 159:150 the bottom-right one. Tiles leave a
partition in the job's tile order and the top in the unit's tile order, both
as given in the *Junagadh-MC Specification*, section Tile order.
``tile_last`` marks the last tile of a job and ``pred_last`` the last tile of
a unit. The prediction port carries no position, so reconstruction places
tiles from the unit's size and that order.

Registers
=========

The registers are 32 bits wide at byte addresses, reached over AXI4-Lite on
``aclk`` and held in the ``clk`` domain. Address bits 1:0 are ignored.

.. list-table:: Register map
   :header-rows: 1

   * - address
     - name
     - access
     - reset value
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x45564331
     - identification, "EVC1" in ASCII
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000007
     - control fields, below
   * - 0x008
     - ``STATUS``
     - RO and W1C
     - 0x00000001
     - status fields, below
   * - 0x00C
     - ``ERR_JOB``
     - RO
     - 0x00000000
     - job number of the first ``fill_last`` mismatch since ``fill_err``
       was last clear
   * - 0x010
     - ``PIC_SIZE``
     - RW
     - 0x10E01E00
     - picture size, below
   * - 0x014
     - ``UNIT_COUNT``
     - RO
     - 0x00000000
     - units taken, dropped ones included, counted at their last beat
   * - 0x018
     - ``JOB_COUNT``
     - RO
     - 0x00000000
     - jobs dispatched on the job bus
   * - 0x01C
     - ``TILE_COUNT``
     - RO
     - 0x00000000
     - tiles delivered on the prediction port
   * - 0x020
     - ``ET_COUNT``
     - RO
     - 0x00000000
     - refinements terminated early
   * - 0x024
     - ``PART_EN``
     - RW
     - 0x000000FF
     - partitions that take jobs, below (release 1.1)

The counters wrap at 2^32. ``UNIT_COUNT`` and ``TILE_COUNT`` count a unit's
last beat and a tile's transfer from the second ``clk`` edge after it,
``JOB_COUNT`` counts a job by its first fill beat, and ``ET_COUNT`` counts an
early termination before the job's first tile. A job's number is its
position in dispatch order, counting from 0 after ``rst_n``, which is the
value of ``JOB_COUNT`` just before it is dispatched.

.. list-table:: ``CTRL``
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 0
     - enable
     - 1
     - descriptor intake enabled
   * - 1
     - refine_en
     - 1
     - refinement allowed on eligible jobs
   * - 2
     - et_en
     - 1
     - early termination of refinement allowed, drives ``cfg_et_en``
   * - 31:3
     - reserved
     - 0
     - read as 0

.. list-table:: ``STATUS``
   :header-rows: 1

   * - bits
     - field
     - access
     - meaning
   * - 0
     - idle
     - RO
     - intake empty with no unit in expansion, no job or fill outstanding,
       every partition's ``stat_busy`` low and the collector empty. It
       reads 1 from 8 ``clk`` cycles after the last tile leaves the
       prediction port, when nothing else is under way.
   * - 1
     - fill_err
     - W1C
     - a ``fill_last`` mismatch has occurred
   * - 2
     - desc_err
     - W1C
     - a descriptor was dropped
   * - 31:3
     - reserved
     - RO
     - read as 0

.. list-table:: ``PIC_SIZE``
   :header-rows: 1

   * - bits
     - field
     - reset
   * - 12:0
     - width in luma samples
     - 7680
   * - 15:13
     - reserved, read as 0
     - 0
   * - 28:16
     - height in luma samples
     - 4320
   * - 31:29
     - reserved, read as 0
     - 0

.. list-table:: ``PART_EN``
   :header-rows: 1

   * - bits
     - field
     - reset
     - meaning
   * - 7:0
     - part_en
     - 0xFF
     - bit p set: ``u_part_p`` takes jobs
   * - 31:8
     - reserved
     - 0
     - read as 0

``PART_EN`` exists from release 1.1 on. In release 1.0 the address 0x024 is
unmapped, so it reads as 0 and a write to it returns SLVERR.

A ``fill_last`` mismatch is a beat with ``fill_last`` high before the job's
last beat by the dispatcher's count, or a last beat without it. It sets
``fill_err``, and if ``fill_err`` was clear, ``ERR_JOB`` takes the job's
number. The count wins, so the job's window ends on the counted beat.

Access rules
------------

Every write that is performed returns OKAY (0b00), and every write that is
not performed returns SLVERR (0b10) and changes nothing. Bytes whose
``axi_wstrb`` bit is 0 are not written.

* Reads return OKAY. Unmapped addresses read as 0.
* Writes to unmapped addresses and to the read-only registers ``ID``,
  ``ERR_JOB`` and the counters are not performed.
* A write to ``STATUS`` clears each W1C bit that is written as 1 and is
  always performed.
* A write to ``PIC_SIZE`` while ``STATUS.idle`` is 0 is not performed.
* A write to ``CTRL`` while ``STATUS.idle`` is 0 is performed only when bits
  2:1 of the value after the strobes equal their present value, so that
  ``CTRL.enable`` alone can always be changed.
* A write to ``PART_EN`` is performed at any time unless ``part_en`` would be
  0 after the strobes, so at least one partition always takes jobs. A write
  with ``axi_wstrb[0]`` low leaves ``part_en`` as it is and is performed.

Partition enable
----------------

``PART_EN`` leaves partitions out of dispatch, to map out a partition that
failed production test, or to run a low-resolution stream on fewer
partitions. A partition left out keeps its clock, reset and scan chains, and
its clock gates stay off while it receives no job.

* A value written to ``PART_EN`` applies from the next dispatch decision, at
  the ``clk`` edge after the one at which the write is performed.
* The dispatcher counts a partition's credits only while its bit is set, and
  otherwise keeps its choice: a partition with both buffers free first, in
  round-robin order. A partition whose bit is clear takes no new job.
* Jobs that a partition already holds when its bit is cleared complete, and
  their tiles leave in decode order with the rest, because the collector
  follows the dispatch order.
* Once a left-out partition has returned both of its buffer credits, the top
  ignores its ``buf_free``, ``stat_busy`` and ``stat_et``. ``STATUS.idle``,
  ``ET_COUNT`` and its credit count then stay as they are whatever those
  outputs do, so a partition that fails with ``stat_busy`` stuck high cannot
  hold ``STATUS.idle`` at 0. Until then its outstanding jobs count as before.
* Setting a bit again returns the partition to dispatch at the next
  decision, with the credits that it holds: both, once every job sent to it
  has released its buffer.
* ``part_en`` returns to 0xFF while ``rst_n`` and ``aresetn`` are low
  together, so a partition that software has mapped out stays out through
  either reset alone. It is set at every ``clk`` edge at which both are seen
  low: ``rst_n`` at the end of the core's reset chain, ``aresetn`` through a
  register on ``aclk``. Both resets low together for two ``aclk`` cycles are
  always enough.
* No write leaves ``part_en`` at 0, so it can hold 0 only after power-up. It
  is then set to 0xFF at the next ``clk`` edge, with or without a reset, so
  the unit always has a partition that takes jobs. Any other power-up value
  stays until both resets are low together or software writes ``PART_EN``.

With n partitions enabled, and the ports keeping up, the unit delivers a
refined bi-predicted 16x16 job every 420/n cycles or faster, because each
partition takes at most 420 cycles for one. This figure is reported, not a
target.

Where requests meet
===================

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - An AXI write and an AXI read of one register accepted on the same
       ``aclk`` edge (the write's later handshake of address and data, and
       the read's address)
     - The write is performed first and the read returns the written value.
       Transfers accepted on different edges take effect in the order of
       acceptance.
   * - A W1C write to ``STATUS`` and a new error of the same bit in the same
       ``clk`` cycle
     - The error wins and the bit stays set. For ``fill_err``, ``ERR_JOB``
       takes the new job's number.
   * - A counter read and a counted event in the same cycle
     - Order free. The value read is the count at one ``clk`` edge between
       the read's acceptance and its response.
   * - A write to ``PIC_SIZE``, or one to ``CTRL`` that changes bits 2:1,
       while ``STATUS.idle`` is 0
     - Not performed, SLVERR, as under `Access rules`_.
   * - A configuration write performed on the same edge at which a unit's
       first beat is taken
     - Order free. Software changes configuration only between streams,
       while no descriptor is offered, and the testbench does the same.
   * - ``CTRL.enable`` cleared while descriptors arrive
     - Every beat taken before ``desc_ready`` falls is processed, and the
       second beat of an affine unit is still taken.
   * - A fill write and a read of one bank in the same cycle
     - The fill write takes the port and the read waits. They never address
       the same word, because a fill only targets a free buffer.
   * - A tile read and a horizontal read of one bank group
     - The tile read goes first and the horizontal read waits.
   * - A horizontal read and a tile write of one bank group
     - The horizontal read goes first.
   * - A tile read and a tile write of one bank group
     - The tile read goes first. They never address the same tile, because
       a tile is offered only after it has been written.
   * - A refinement read and any other user of the bank ports
     - The refinement read waits.
   * - A fill beat for a buffer and the job that uses it
     - Order free, as under `Handshakes`_.
   * - A fill beat with ``fill_last`` that disagrees with the count
     - The count wins, as under `Registers`_.
   * - A ``PART_EN`` write performed at the ``clk`` edge at which a job is
       assigned to a partition that the write leaves out
     - The job goes to that partition and completes. The next decision uses
       the new value.
   * - A ``PART_EN`` write whose access ``rst_n`` cuts
     - The response is SLVERR, and the write may already have been
       performed, because ``rst_n`` alone does not clear ``PART_EN``.
       Software reads ``PART_EN`` back after the reset.

Resets at the ports
===================

No port takes a transfer while the logic behind it is in reset. The core and
the partitions see ``rst_n`` through a chain of two registers, so they clear
at the third edge at which ``rst_n`` is sampled low and leave reset two edges
after the release. The ready and valid registers of the descriptor, fill and
prediction ports are reset while either of the chain's first two registers
(``reset_south_q`` and ``reset_top_q``) is low. They clear at the second edge,
one edge before the logic behind them, and are released with it. A transfer on
the first or second edge at which ``rst_n`` is sampled low is lost, like every
other state in flight. The minimum lengths of the resets, what each clears and
the reset chain are in the *Junagadh-MC Specification*, section Resets.

.. list-table::
   :header-rows: 1

   * - ports
     - while ``rst_n`` is low
     - while ``aresetn`` is low
   * - ``desc_ready``, ``fill_ready``
     - low from the second edge at which ``rst_n`` is sampled low, and a
       transfer at the first or second edge is lost with the reset
     - unaffected
   * - ``pred_valid``, ``pred_last``
     - low from the second edge at which ``rst_n`` is sampled low, and
       tiles in flight are lost
     - unaffected
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - low
     - low
   * - ``axi_bvalid``, ``axi_rvalid``
     - an access taken at the first ``aclk`` edge at which ``rst_n`` is
       low, or held in the slave when it falls, completes with SLVERR and is
       not performed, and a read then returns 0 (a ``PART_EN`` write may
       already have been performed, as under `Where requests meet`_). A
       write of which only the address or only the data was taken counts
       as held, and ends with SLVERR once its other half is taken.
     - low, and the response of a transfer in progress is lost
   * - partition ``job_ready``, ``tile_valid``, ``buf_free``, ``stat_busy``,
       ``stat_et``
     - low from the third edge at which the top's ``rst_n`` is sampled low
     - unaffected

The SLVERR response of a read cut by ``rst_n`` comes at most one ``aclk``
cycle after the first ``aclk`` edge at which ``rst_n`` is low. A read that the
slave holds at that edge, waiting or already handed to the ``clk`` domain,
raises ``axi_rvalid`` at that edge. A read taken at that edge, or one waiting
behind a write in progress, raises it at the next ``aclk`` edge. An earlier
read response that still waits for ``axi_rready`` delays it to the ``aclk``
edge after that response is taken. A write cut by ``rst_n`` gets its SLVERR
at the same edges, with ``axi_bvalid`` and ``axi_bready`` in place of
``axi_rvalid`` and ``axi_rready``, and a read in progress in place of a
write.

``PART_EN`` keeps its value through ``rst_n`` alone and through ``aresetn``
alone, as described under `Partition enable`_.

A partition's ``rst_n`` goes straight to its control registers, so its
``job_ready`` can be high in the first cycle after its reset ends.

After ``rst_n`` is released the ready signals rise once the core and every
partition can take a transfer, and a transfer offered in the first cycle
after release is taken when its ready rises and completes normally. Counting
the first edge at which ``rst_n`` is sampled high as edge 0, every flip-flop
of the unit runs from edge 2, and the first transfers can be taken at these
edges:

.. list-table::
   :header-rows: 1

   * - ports
     - first edge of a transfer after ``rst_n``
   * - ``desc_*``, ``fill_*``
     - ``clk`` edge 3, when ``desc_ready`` or ``fill_ready`` has risen at
       edge 2
   * - AXI4-Lite address and write data channels
     - the third ``aclk`` edge after edge 0, which is ``clk`` edge 5 when
       ``rst_n`` rises between two ``aclk`` edges and edge 6 when it rises on
       an ``aclk`` edge, also when ``aresetn`` rises with it
   * - AXI4-Lite after ``aresetn`` alone
     - the second ``aclk`` edge at which ``aresetn`` is sampled high

When ``rst_n`` and ``aresetn`` are released on different edges, the later of
the two edges applies. Until then the AXI ready signals stay low, so an
access offered during the reset or just after it waits rather than being
refused. ``fill_ready`` rises only once a job has been sent, which takes at
least 20 cycles after a descriptor. After ``rst_n`` the configuration has its
reset values, so the unit takes descriptors at once with ``CTRL.enable`` set
and the picture size 7680 x 4320.

When ``aresetn`` is asserted during a write, the write is performed if the
slave had already handed it to the ``clk`` domain, and is dropped otherwise.
No response is given in either case, since the master is reset by the same
``aresetn``.
