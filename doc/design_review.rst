=============
Design Review
=============

Before design work the architecture was given, with the requirements, to
reviewers who had no part in it. They worked concrete cases through it and
reported each fault together with the case that shows it. Every finding is
kept below with its fix and the testbench run or flow run that covers it.
Partition and top runs are the runs of the partition and top testbenches.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With back-to-back refined 16x16 jobs the collector drains one
       partition at a time in dispatch order. A partition with a small tile
       queue then stalls until its turn, and with a queue of 4 tiles the top
       delivers a job only every (24 - 4) x 16 = 320 cycles.
     - high
     - Fixed. Finished tiles go into tile slots in the window banks, two
       jobs per partition, and tile reads rank second at the bank ports.
     - top runs workload (``block_cycles`` 50.5, limit 64) and
       backpressure (long bursts of ``pred_ready`` low)
   * - DR-2
     - Refinement of the next job reads the same single-port banks. A search
       that re-reads rows needs 1,440 words per list per job, and with fill
       and filtering that exceeds the port cycles of a 420-cycle job.
     - high
     - Fixed. Refinement reads each of its 19 rows once, both lists in one
       cycle, and keeps running sums. The port schedule with priorities, one
       user of all eight banks per cycle, uses 225 of 420 cycles.
     - partition run workload (``block_cycles`` 399.6, limit 420) and
       ``scripts/bank_occupancy.sh`` on the same workload (220.6 busy cycles
       of 399 per job, no cycle with two grants)
   * - DR-3
     - The next job's fill holds all eight ports for its burst just after a
       buffer is released. With a store that holds only the 8-tap working
       set the vertical column starves, and a cycle model gives 449 cycles
       per job.
     - medium
     - Fixed. A buffer is released at its job's last horizontal read, and
       the store covers a 34-cycle burst beyond the working set. It holds 18
       rows of a strip four columns wide per list, where 17 and 16 rows gave
       418 and 431 cycles per job.
     - partition run workload, with every fill sent at the earliest cycle
       after ``buf_free`` (``block_cycles`` 399.6)
   * - DR-4
     - A picture of 8x8 bi-predicted units needs 17 beats per job, 68 per
       16x16 area, more than the 64 cycles that 8K120 allows per area.
     - medium
     - Fixed in the wording. The 8K120 rate counts 16x16 blocks, and small
       units are measured and reported without a target.
     - top run units8 (``units8_cycles`` 17.0 per 8x8 job, no target)
   * - DR-5
     - Affine 4x4 subblocks with three horizontal columns. Packing three
       outputs across two rows needs words of two rows in the same bank, so
       a subblock takes as long as with two columns.
     - medium
     - Fixed. For subblocks narrower than 16, each reference row is read
       once into a row register per list that feeds all columns.
     - run record *H_COLS Trial Synthesis*, with the partition testbench's
       affine case at ``H_COLS`` 2 and 3 (196.4 and 180.3 cycles per job)
   * - DR-6
     - An affine unit whose subblock vectors differ. The standard predicts
       small affine subblocks with a per-sample filter, while this unit
       filters each subblock separably at its own vector, so the samples
       differ from a conforming decoder's.
     - high
     - Not adopted. The requirements fix the datapath as separable
       columns with per-subblock vectors. The difference is listed as a
       known deviation in the specification and stays open.
     - partition and top runs affine against the reference model, with
       four- and six-parameter units
   * - DR-7
     - A refined block that ends at offset (+1, 0). A 27x27 window holds
       real samples where the standard pads the initial footprint by edge
       replication, so the block's edge column mismatches, and the fill
       grows to 50 beats.
     - high
     - Fixed. The window is the initial vector's footprint (23x23 luma and
       11x11 per chroma component), refined reads clamp to its edge, and a
       job takes 136 words per list and 34 beats.
     - partition runs edges and edges_et_off
   * - DR-8
     - A missing ``fill_last`` sends the next job's window to the wrong
       partition and shifts every later window by one job. Two in a row
       wrap into the live buffer. ``rst_n`` alone in mid-window does the
       same.
     - medium
     - Fixed. The dispatcher counts each job's beats and checks
       ``fill_last`` against the count, which wins. A mismatch sets
       ``fill_err`` with the job number. The fetch unit is reset with
       ``rst_n`` and restarts at a job boundary.
     - top runs errors (missing and extra ``fill_last``) and resets
       (``rst_n`` alone in mid-window)
   * - DR-9
     - Software changes the picture width with jobs in flight. Static
       configuration wires run 450 um to row 4, so they need stages or an
       exception, and the rows would switch at different cycles.
     - medium
     - Fixed. The picture size rides with each unit, and the rest of the
       configuration can be written only while idle and travels through
       the spine registers.
     - top runs picsize and mixed (configuration writes refused while
       busy, a new picture size between streams)
   * - DR-10
     - The top's ``clk`` flip-flops sit about 350 ps after the pin and a
       stock ``aclk`` tree reaches the AXI slave in about 60 ps. Every
       ``aclk`` to ``clk`` bit then needs 160 ps of hold delay at FF, and
       every ``clk`` to ``aclk`` bit loses 270 ps.
     - medium
     - Fixed. ``aclk``'s tree gets the insertion target of the top's
       ``clk`` flip-flops, with at most 30 ps between the two at the
       crossing registers.
     - run *Top Level: Second Layout*, whose final clock report puts the
       capture clock at most 27.5 ps after the launch clock between the
       domains at SS and 26.2 ps at FF, and whose sign-off timing at SS
       and FF has no miss on those paths, and run *Top Level: Fourth
       Layout*, whose sign-off passes setup and hold in both modes (its
       figures between the domains are in the *Junagadh-MC Integration
       Notes*, section Clocks)
   * - DR-11
     - The size check allows half again over the cell ceilings of 52,000
       and 28,000, so a level can reach three times its estimate before it
       fails.
     - medium
     - Not adopted. Each ceiling is twice the estimate, because synthesis
       settings alone move the count by half. The estimates stay 26,000 and
       14,000, ``H_COLS`` is set to come nearest, and the outline is locked
       at RTL freeze.
     - run record *H_COLS Trial Synthesis* (42,959 partition cells at
       ``H_COLS`` = 2 and 49,532 at 3 against 26,000, and 17,521 top cells
       against 14,000)
   * - DR-12
     - The partition is fed over its own M6 straps and drops little, while
       the top carries the whole unit's current (the SRAMs alone are
       1.03 W/mm2) on M8 and M9 from the bumps. An even split of the 3%
       leaves the top at or over its share.
     - medium
     - Fixed. The split is 1.0% for the partition and 2.0% for the top in
       both limits, and the top is fed at bump sites on a 50 um pitch.
     - sign-off ``ir`` at both levels, 0.82% and 0.56% in the partition
       (run *Partition Fifth Layout*) and 1.75% and 1.41% in the top (run
       *Top Level: Fourth Layout*), and the project's IR sum check, 2.571%
       and 1.968% (same top run)

Later findings
==============

A second review of the corrected architecture found these cases.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-13
     - An affine 8x8 region with 4x4 subblocks and a wide spread was to be
       cut into four 4x4 jobs when its window did not fit. Each such job
       holds only 2x2 samples of each chroma component and may go to another
       partition, and the prediction port carries only whole tiles, so the
       region's Cb and Cr tiles would leave in four fragments each.
     - high
     - Fixed. No job is smaller than 8x8, so every job holds whole Cb and
       Cr tiles.
     - partition and top runs affine (uni-predicted units with 4x4
       subblocks)
   * - DR-14
     - Two affine 16x16 units, one sent as a single job and one cut into
       four 8x8 jobs, gave their tiles in two different orders. The
       prediction port has no position, so reconstruction would have to
       repeat the expansion and the window test, and a model built from the
       same text would make the same cuts and pass.
     - high
     - Fixed. A unit's tiles leave by 16x16 region and 8x8 quadrant, four
       luma tiles, Cb, then Cr, whatever the cut.
     - top runs affine and mixed
   * - DR-15
     - A bi-predicted affine 16x16 unit whose subblocks spread by one row
       needed 140 words per list, above the 136-word window, so it became
       four 8x8 jobs with at least 68 beats per area, below full rate even
       with three columns.
     - medium
     - Fixed. A window may take 112 addresses per bank, with tile slots at
       112 to 127 and 240 to 255. With the window clamp the largest affine
       16x16 job takes 66 beats, so such a region is always one job.
     - top run affine (one job per 16x16 region) and partition run affine
   * - DR-16
     - Configuration in the ``aclk`` domain returns to its defaults when
       ``aresetn`` alone is pulsed and reaches busy partitions in mid-job.
       In the ``clk`` domain, a write during ``rst_n`` alone is acknowledged
       by the slave and then lost.
     - medium
     - Fixed. Configuration is in the ``clk`` domain and cleared only by
       ``rst_n``. The slave holds off transfers while ``rst_n`` is low, and
       ``aresetn`` clears only the slave and its handshake.
     - top run resets (``aresetn`` alone keeps the configuration, and
       transfers offered while ``rst_n`` is low wait for its release)

Later changes
=============

Before the first flat timing the implementation changed the architecture in
one place. The change is kept here with its reason and the runs that cover
it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-17
     - The refinement engine as first specified read rows 1 to 19 in
       order into a five-row store per list. Every lane then chooses among
       five rows, and the store holds 5 x 200 bits of search columns per
       list.
     - low
     - Changed. Rows are read once each in three chains (1, 5 .. 17, then
       19, 15 .. 3, then 2, 4 .. 18), in which a row pairs only with itself
       and the row before it. Two row slots per list suffice, 400 bits
       instead of 1,000, and each lane chooses between two rows. cost(0, 0)
       is known after the second chain, so an early-terminated job skips the
       third chain's reads.
     - partition runs workload, edges and edges_et_off against the model's
       tiles and early terminations, and the engine's synthesis alone, 7,985
       cells (run record *H_COLS Trial Synthesis*)

Revision after the first flat timing
====================================

The first flat timing of a consistent pair of layouts (run records *First
Flat Timing* and *Second Flat Timing*) showed that the job bus, driven from
one register at the south end to all eight partitions, misses setup into rows
3 and 4 by up to 175.6 ps, and that ``rst_n`` into row 1 is over its outside
budget. The job bus was therefore staged like the fill spine (J0, J1 and J2),
dispatch now relies on the two buffer credits alone, and ``rst_n`` reaches
every flip-flop through a chain of two registers. The revision was given,
with the requirements and the whole architecture, to a reviewer who had no
part in it. The failing cases below are its findings, each with its fix and
the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-18
     - Both credits of a partition are spent. Job A's last horizontal read
       releases buffer 0 at edge r, and the dispatcher sends job C against
       the returned credit. If the partition freed a queue entry only at the
       end of a job, C would arrive at a full queue while A is still in its
       vertical pass. Without ``job_ready`` nothing pushes back, so C is
       lost and the collector waits for its tiles forever.
     - high
     - Already handled by the partition, which frees a queue entry at the
       edge that releases its buffer and holds the fields that later stages
       need outside the queue. The specification now states the rule, and a
       job sent against the returned credit reaches row 1 four edges after
       the entry was freed at the earliest.
     - partition run ``early_job`` (a job at the earliest cycle after a
       buffer release while the previous job is still in its vertical
       pass), and the assertion that no job arrives while ``job_ready`` is
       low, in the partition testbench and at each of the eight partitions
       in the top's fill-latency testbench (sign-off's design check keeps
       the top's own testbench at the ports)
   * - DR-19
     - Both resets end at edge b. ``aresetn`` reaches the AXI slave
       directly, while the staged ``rst_n`` keeps the configuration
       registers in reset for two more edges. An AXI write in the first
       cycle is accepted, written and then cleared, and a read returns
       reset values.
     - medium
     - Fixed. The slave takes a core-in-reset flag from the reset chain
       and the ``rst_n`` pin, and holds its ready signals low while it is
       set. The
       specification gives the first accepted access, at the third ``aclk``
       edge after the release of ``rst_n``.
     - top run ``reset_access``: an AXI write and read in the first cycle
       after each reset ends, for ``rst_n`` alone, ``aresetn`` alone and
       both together
   * - DR-20
     - As first written, J1 carried only the valid bits of rows 2 and 3, so
       a job for row 4 reached J2 without its valid bit and was never
       taken.
     - low
     - Fixed in the wording. Each stage carries the ``job_valid`` bits of
       every partition at or beyond it: J0 all eight, J1 rows 2 to 4, J2
       row 4.
     - top run workload, which sends jobs to every row (``block_cycles``
       50.5, limit 64), and the fill-latency testbench, which counts the
       jobs that each partition takes and finishes (8 and 8 each) and fails
       when one has none

These points were also checked and hold:

* Each staged hop of the job bus is at most about 265 um with five loads or
  fewer, which fits the top's 650 ps share in every row and orientation.
* The fill latency stays at 5 cycles (``scripts/check_fill_latency.sh``).
* A job sent in the cycle that a credit returns never writes a buffer
  earlier than four cycles after its release.
* Scan shift is unaffected.

Changes during closure
======================

Two later changes to the top altered the structure that the revision above
describes. Both come from run *Top Level: Fourth Layout*, where the third
layout's misses named them, and both were made in the RTL at commit c35fc4f.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - change
     - reason
     - covered by
   * - ``reset_north_q``, a register of the reset chain beside
       ``reset_row4_q``, resets J1, J2, S2, the collector and its row 3 and
       row 4 stages in place of ``reset_top_q``
     - from ``reset_top_q`` alone the reset crossed the spine into the
       clock-gate enables of J1, J2 and S2 and missed setup by 17.3 ps at
       SS (run *Top Level: Third Layout*)
     - top runs ``resets`` and ``reset_access``, the four-state reset check
       on the final netlist, and sign-off of the fourth layout with no
       reset path among the worst setup endpoints
   * - the collector's entry selects follow from the entry count alone, and
       ``pred_ready`` reaches only the two clock-gate enables and six control
       flip-flops
     - ``pred_ready`` selected the source of all 320 data flip-flops of the
       collector's queue and missed setup by 9.1 ps at SS (run *Top Level:
       Third Layout*)
     - top runs ``backpressure`` and ``workload`` against the model's tiles,
       and sign-off of the fourth layout

Release 1.1: partition enable
=============================

Chip integration asked, after release 1.0, for a way to leave partitions out
of dispatch, to map out a partition that fails production test and to run
low-resolution streams on fewer partitions. The change is a functional ECO
on the released top, with the partition untouched. The plan of the change
was given, with the requirements and the released design, to a reviewer who
had no part in it. The failing cases below are its findings, each with its
fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-21
     - With ``part_en`` in ``CTRL`` bits 15:8, a release 1.0 driver that
       writes ``CTRL = 0x00000006`` with every strobe set to stop intake
       puts 0 in ``part_en``. The write is refused, so ``CTRL.enable`` can
       no longer always be changed. The released bench writes ``CTRL`` this
       way.
     - high
     - Fixed. ``part_en`` moves to a register of its own, ``PART_EN`` at
       0x024, bits 7:0, and ``CTRL`` keeps its release 1.0 meaning.
     - the released top bench on the patched copy, where every run but
       ``registers`` passes unchanged (that run expects 0x024 to be
       unmapped; the ECO bench moves its probe to 0x028), and the ECO
       bench's run ``ctrl_words`` (whole-word ``CTRL`` writes while
       partitions are left out)
   * - DR-22
     - Bits 15:13 of the write data have no flip-flops in the released
       netlist (they are allowed as unread inputs), so an edit of eight
       flip-flops on ``CTRL`` cannot carry ``part_en[7:5]`` and fails
       ``equiv``.
     - medium
     - Fixed by DR-21. ``PART_EN`` bits 7:0 take the slave's write data
       bits 7:0, which have flip-flops.
     - ``equiv`` of the ECO netlist against the patched synthesis
   * - DR-23
     - Eight flip-flops appended to one scan chain make the top's chains
       1,308, 1,308, 1,308 and 1,317 long, which the floorplan and scan
       check fails (spread over one).
     - medium
     - Fixed. Two new flip-flops join each of the four chains where it
       passes nearest.
     - the floorplan and scan check and the scan shift simulation on the
       ECO top
   * - DR-24
     - ``u_part_0`` is mapped out and ``rst_n`` alone comes in mid-traffic.
       ``part_en`` returns to 0xFF, the fetch unit restarts, and the first
       job goes to ``u_part_0`` before software can write ``PART_EN``
       again.
     - medium
     - Fixed. ``part_en`` is cleared only while both resets are low
       together, so either reset alone keeps the map-out.
     - the ECO bench's run ``part_resets`` (``rst_n`` alone and ``aresetn``
       alone in mid-traffic with a partition left out, then both together),
       and the own check ``scripts/check_part_quiet.sh``, which watches each
       partition's ``job_valid``
   * - DR-25
     - A mapped-out partition with a fault that holds ``stat_busy`` high
       keeps ``STATUS.idle`` at 0, so every ``PIC_SIZE`` write is refused
       and software that waits for idle hangs. Its ``stat_et`` pulses still
       count, and spurious ``buf_free`` pulses wrap its credit counter.
     - medium
     - Fixed. Once a left-out partition's credits are back at two, the top
       ignores its ``buf_free``, ``stat_busy`` and ``stat_et``. Until then
       its outstanding jobs count.
     - the own check ``scripts/check_part_quiet.sh``, which forces a
       left-out partition's outputs active after its last job (the sign-off
       bench may not reach inside the unit), and the ECO bench's run
       ``midstream`` (a left-out partition's held job still counts)

Checked and held: a write at the edge of a dispatch (the job in J0
completes); a partition left out while it holds jobs, credits or a window
still being filled; re-enabling; a mask with one bit set; a write while
busy; the all-zero guard with byte strobes; the ``aclk`` to ``clk`` path of
the write; scan shift; fill latency and the ``fill_valid`` paths, which the
edit does not touch.

Changes during the ECO
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - change
     - reason
     - covered by
   * - ``aresetn`` reaches the reset term of ``PART_EN`` through one new
       flip-flop on ``aclk`` (``axi_reset_n``), so the edit adds nine
       flip-flops, and one chain takes three of them
     - the port's input delay is half of the ``aclk`` period, 1,000 ps, and
       the next ``clk`` edge comes 1,000 ps after the ``aclk`` edge, so a
       path from the pin into a ``clk`` register has no time left
     - sign-off timing of the ECO top, and the floorplan and scan check
       (chains of 1,310 and 1,311)
   * - the select between the released credit update and a left-out
       partition's own count sits at the D pin of each credit register
     - the released credit logic reads the qualified credits, which are 0
       for a left-out partition, so that partition's count is kept by
       separate logic that reads the register itself
     - ``equiv`` of the ECO netlist against the patched synthesis, and
       sign-off timing (the select lies on the dispatcher's longest path)
   * - a buffer on ``u_part_5``'s row-3 take net, which one AND gate drove
       to 25 loads over 97 um
     - ``tile_valid`` of ``u_part_5`` used 636.3 ps of its 620 ps outside
       share in run *Fourth Flat Timing*
     - flat timing of the ECO top: 564.4 ps (run *Release 1.1: Clean Build*)
   * - the ``PART_EN`` flip-flops are SDFHx4 on the leaf that clocks most
       credit registers, and the quiet partitions' status-mask inverters
       INVx2
     - as SDFHx1 the flip-flops missed setup into ``job_j0_valid`` by
       7.1 ps, and an INVx1 mask inverter's routed net reached 320.5 ps
       against the 320 ps slew limit (run *Partition Enable ECO*)
     - the release sign-off of the ECO top: setup +23.6 ps at that
       endpoint, ``electrical`` passes (run *Release 1.1: Clean Build*)

Release 1.2: 1100 MHz grade
===========================

Release 1.2 builds release 1.1's function for a 1.1 GHz core clock, for 8K at
144 pictures per second, in the same SoC floorplan. The grade's plan was
given, with the requirements, the whole architecture and the released run
records, to a reviewer who had no part in it. The failing cases below are its
findings, each with its fix and the test or run that covers it. Where the
covering run has not been recorded yet, the entry names the run that will
cover it and gives no result.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-26
     - At 0.909 ns three cones of the top go negative, not one. ``u_expand``
       into ``small16_q`` goes from +13.6 ps to -77 ps, ``u_expand`` into
       ``small4_q`` to -75 ps and the dispatcher's credit logic into
       ``job_j0_valid`` to -67 ps. The descriptor and prediction port paths
       lose the same 91 ps, because their outside delays are fixed in ps. A
       plan that names one RTL change stalls after it.
     - high
     - Fixed in the plan. It lists the three cones and the ``desc_valid``
       and ``pred_ready`` port paths as planned RTL changes, each with the
       70 to 80 ps that it must find. All four changes are made in the
       grade's RTL patch, with a fifth for a cone that the plan did not
       list, the expander's window step (*Junagadh-MC Specification*,
       section RTL changes of the grade).
     - the grade's trial placement, with the worst paths of each cone
       before and after its change (run record *Grade Trial Placement*,
       whose first trial, without the changes, puts ``job_j0_valid`` at
       -66.7 ps and ``u_expand.small4_q`` at -58.7 ps after global
       placement, and whose second, with them, leaves the cones at +260.7
       to +483.7 ps after placement with ideal clocks); the routed grade
       top of run *Grade Third Pass* misses setup at 23 top-level
       endpoints, the worst behind ``u_part_7/tile_valid``, and is not
       signed off
   * - DR-27
     - Sign-off holds port registers within 5% of the period of the mean
       clock arrival, 45.5 ps at 0.909 ns. The released partition's tile
       queue registers sit 49.0 ps from the mean, because the clock-gate step
       put three delay buffers ahead of the gate whose enable comes from
       ``tile_ready``, and at 0.909 ns that enable is shorter still.
     - high
     - Fixed. ``tile_ready`` gets 330 ps outside from release 1.1's flat
       table (323 ps used) before the first grade hardening, and the grade's
       tree puts no delay cell ahead of a clock gate. The specification
       states the 45.5 ps bar.
     - the port skew of the ``clocks`` check in the sign-off of
       ``evc_part_1100``, which passes at 41.3 ps in the first pass (run
       *Grade First Pass*) and at 37.8 ps in the partition's recorded
       sign-off (run *Grade Third Pass*, SIGNOFF PASS with ``--record``)
   * - DR-28
     - With ``PART_EN`` = 0x01, a pipeline stage added to the dispatcher's
       credit cone decides at e+2 from a count that does not yet hold job
       B's credit. Job C is then sent against a spent credit, meets a full
       queue and is lost, as in DR-18. Latency added to intake, the reset
       chain or the AXI slave also fails the locked bench, which checks the
       first accepted descriptor and AXI access after each reset and the
       edge of the SLVERR of a cut read.
     - high
     - Fixed in the plan and the specification. No stage is added to the
       credit loop, intake, the reset chain or the AXI slave. The grade's
       dispatcher decides from eligibility flags that it registers from the
       next-state credits and the next ``part_en``. Every cycle behaviour
       that the *Junagadh-MC Interface Specification* states stays.
     - the locked top bench on the grade's copy, above all release 1.1's
       run ``part_alone`` (one partition enabled) and the released runs
       ``resets`` and ``reset_access``, and the partition bench's assertion
       that no job arrives while ``job_ready`` is low (not yet recorded
       for the grade's RTL changes)
   * - DR-29
     - The 12 released runs and release 1.1's 10 new ones make 22, but a
       design file takes twelve runs at most, so the one top design file
       that the plan named could not hold the grade's bench.
     - medium
     - Fixed. The grade's top has two design files,
       ``designs/evc_inter_1100.json`` with release 1.1's runs and
       ``designs/evc_inter_1100_released.json`` with the released runs on
       the patched bench. ``make signoff-1100`` runs both, and so does
       the grade's CI (``make ci-1100``).
     - the bench steps of CI and of the release 1.2 build on both design
       files (not yet recorded)
   * - DR-30
     - ``make signoff-1100`` alone cannot reach the ``[frozen]`` start,
       because the release 1.0 top's floorplan database needs the release
       1.0 partition's views, hours of build. The plan's shortcut (the grade
       alone when no release input changed) can never apply, since adding
       the grade changes the Makefile that every release step reads, and the
       stamps read every file under ``flow/``, ``constraints/``,
       ``designs/``, ``signoff/`` and ``scripts/``. Under ``make -j2`` the
       grade's top route (about 27 GB) can start beside a release route or
       sign-off.
     - medium
     - Fixed. The shortcut is dropped, and the release 1.2 build is one
       clean clone's ``make signoff``, which resumes where it stopped. ``make signoff-1100`` builds the release 1.0 top's
       floorplan database, and through it the released partition's views,
       before the grade's top sign-off. The grade's sources are kept apart
       from what the release steps read, and the heavy steps are ordered
       so that no two of them overlap.
     - the release 1.2 build record, with each step's time and the stamps
       that a resumed build found current (run *Release 1.2: Clean Build*,
       which holds the plan and the order checked with stand-in tools; the
       build itself has not run)

The review also corrected four figures of the plan:

* 8K144 needs 980 MHz, not 983 MHz, and one block every 58.9 cycles at
  1.1 GHz, not 58.8.
* The ``u_expand`` cone's 907 ps of data is shorter than the period, but
  longer than the roughly 830 ps that remain after uncertainty, setup time
  and skew.
* ``aclk`` paths lose 182 ps, not 91 ps.
* On-chip variation costs a path between the levels 65 to 90 ps.

Checked and held: 18.7 M blocks per second, 3.85 mW per SRAM, and the static
drop at about 1.93% at the top, 0.90% in the partition and 2.83% in sum,
scaled from the delivered pair.
