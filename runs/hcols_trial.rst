======================
H_COLS Trial Synthesis
======================

``H_COLS`` sets the number of horizontal filter columns per list in the
partition, 2 as planned or 3. We synthesized the partition with
``flow/synth.tcl`` at both settings and measured the cycles per job with the
partition testbench at each, to choose the setting from the cell count as
the Design Review asks (DR-5 and DR-11). The first synthesis of the top is
recorded here as well.

Cause
=====

The first synthesis at ``H_COLS`` = 2 gave 42,959 cells against the
partition's estimate of 26,000. The sign-off ceiling of 52,000 still holds,
but the estimate is far off, so we tried 3 to see which setting comes
nearer. From the partition report (``build/evc_part/reports/``)::

    cells                       42959
    cells without buffers       40175
    buffers                      2783
    ties                            1
    flip-flops                   9332
    clock gates                   161
    macros                          8
    SLVT                         3546   8.3%

       Chip area for module '\evc_part': 6067.933560
         of which used for sequential elements: 2721.211200 (44.85%)

The estimate misses at either setting, and the reason lies in a few large
parts. The refinement engine alone is about 8,000 cells (7,985 with 1,761
flip-flops when synthesized on its own). The registers that the architecture
asks for are about 5,000 cells, the six filters about 1,400 each and the two
stores between the columns about 5,000 each. Every flip-flop costs two cells
in this flow, because the kit's usable flip-flops have an inverted output
only, so the 9,332 flip-flops alone are about 18,700 cells. The cell area
without the SRAMs is 6,068 um2, where the floorplan estimate assumed 5,400.

The top's first synthesis gave 17,521 cells against its estimate of 14,000
and its ceiling of 28,000. From its report (``build/evc_inter/reports/``)::

    cells                       17521
    flip-flops                   4636
    clock gates                    14
    SLVT                         1698   9.7%

Results
=======

.. list-table:: Partition at both settings
   :header-rows: 1

   * - figure
     - plan
     - ``H_COLS`` = 2
     - ``H_COLS`` = 3
   * - cells
     - 26,000 (ceiling 52,000)
     - 42,959
     - 49,532
   * - cell area without SRAMs
     - 5,400 um2
     - 6,068 um2
     - 6,948 um2
   * - flip-flops
     -
     - 9,332
     - 10,349
   * - clock gates
     -
     - 161
     - 167
   * - SLVT share
     - at most 25%
     - 8.3%
     - not recorded
   * - cycles per job, workload case (refined bi-predicted 16x16)
     - 400 (limit 420)
     - 399.6
     - 398.5
   * - cycles per job, uni case
     -
     - 197.9
     - 191.3
   * - cycles per job, affine case (4x4-subblock jobs included)
     -
     - 196.4
     - 180.3
   * - cycles per job, mixed case
     -
     - 307.1
     - 298.1

Decision
========

We keep ``H_COLS`` = 2, because it comes nearest the estimate of 26,000
cells. The third column adds 6,573 cells and 880 um2 and leaves only 2,468
cells below the ceiling. It gains 1.1 cycles on the refined workload, which
already meets 420 at 2, and 16.1 cycles (8%) on the affine case, whose rate
has no target. Neither setting comes near the estimate, and the estimates in
the specification stay as planned, with these results entered beside them.

Figures in the specification from other streams
===============================================

The specification's Throughput section, in the paragraph after the table
Demand per 16x16 area, gives the cycles per job of affine jobs with S = 8 and
of uni-predicted affine units with S = 4 at three columns. Those figures come
from streams of 40 jobs of one kind, counted between the 10th and the 30th
job to finish, with the fill and tile ports always ready; they are not runs
of this record and were not repeated for it.

Not run or not checked
======================

* No floorplan, placement or timing was run at ``H_COLS`` = 3, so the
  comparison rests on synthesis alone.
* The SLVT share at ``H_COLS`` = 3 was not recorded.
* The committed runs of the partition testbench print a cycle figure for the
  workload case only, so the uni, affine and mixed figures above are not
  repeated by ``signoff run --only design,bench``.
* ``flow/synth.tcl`` flattens the partition and reports its totals only, so
  the shares of the engine, registers, filters and stores given above are
  approximate.

The partition at ``H_COLS`` = 2 and the top are rebuilt with
``make part-synth`` and ``make top-synth``. ``H_COLS`` = 3 uses the same
script with the parameter's default in ``rtl/evc_part.sv`` set to 3.
