Partition Third Layout
======================

The third layout of ``evc_part`` is the first one built by ``make`` from a
clean clone, and the first from the synthesis that maps arrays per element
(commit 44622dd). It ran as ``make part-signoff part-views THREADS=6
BACKEND_THREADS=6`` in a fresh clone of commit c2e032b with an empty HOME.
The ECO stage stopped once (see below), and the build went on from that
stage at commit 7418bbe. The outline stays at 181.872 x 130.140 um, the size
that the top is floorplanned around.

.. image:: img/evc_part_third.png
   :width: 600

Stage times
-----------

All stages ran at six threads, on a machine shared with other runs.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - synthesis
     - 19:50:19
     - 41 s
   * - floorplan, scan flops
     - 19:51:00
     - 13 s
   * - power grid
     - 19:51:13
     - 46 s
   * - global placement, scan stitching
     - 19:51:59
     - 2 min 25 s
   * - placement repair and legalization
     - 19:54:24
     - 52 s
   * - clock tree
     - 19:55:16
     - 2 min 50 s
   * - global route with repair
     - 19:58:06
     - 21 min 42 s
   * - detailed route (0 violations after 7 stubborn-tile passes)
     - 20:19:48
     - 75 min 16 s
   * - ECO, first try (stopped in the incremental global route, GRT-0116)
     - 21:35:04
     - 3 min 31 s
   * - ECO at commit 7418bbe: extraction, repair, detailed route
     - 21:48:08
     - 83 min 26 s
   * - finish (fill, extraction, final report)
     - 23:11:34
     - 1 min 44 s
   * - GDS
     - 23:13:18
     - 9 s
   * - sign-off run, every group, both modes
     - 23:13:27
     - 16 min 51 s

The partition's views (LEF and one Liberty view per corner, each in a
session of its own) were written by the top's build at commit e56b11d from
the same final database, at 23:13:55 to 23:15:59. Since commit 026aecd the
views keep the scan arcs.

ECO stage
---------

The first try stopped because the incremental global route after the repair
ended with overflow (GRT-0116) where about 40 new cells had gone in at the
pin edge. Commit 7418bbe routes the block globally afresh instead, and the
stage removes every signal wire and routes the block again. The repair
itself worked on the extracted parasitics, but routing the whole block
again moved setup by 25 ps and undid it
(``runs/excerpts/evc_part_third_eco.txt``):

.. list-table::
   :header-rows: 1

   * - flow report
     - setup WNS at SS
     - hold WNS at FF
     - slew pins over 320 ps
   * - routed, before the ECO
     - +0.3 ps
     - -6.4 ps
     - 4
   * - after repair (extracted parasitics, new nets estimated)
     - +8.4 ps
     - +3.3 ps
     - 0
   * - after the ECO's routing, extracted
     - -16.1 ps
     - -6.0 ps
     - 6

A second try that keeps the wires of every net that the repair did not
touch (``ECO_KEEP_WIRES=1`` in ``flow/eco.tcl``) was run on a copy of the
routed database. Its repair matched the first. The detailed router then
stopped with DRT-1231 on an untouched scan flop's ``SE`` pin, which had no
access point left next to the old wires. With the wires of that cell's nets
removed, the next try stopped on two more scan flops' ``SE`` pins. With
theirs removed too, the third try got past that point but had 906
violations at 70% of its first pass after 12 minutes, and it was stopped to
leave the machine to the top's routing. So the stage keeps routing the whole
block, and this layout keeps the misses below.

Sign-off
--------

``SIGNOFF FAIL``, 23 checks passed (``runs/excerpts/evc_part_third_signoff.txt``).
DRC and LVS pass, and so do IR drop (0.93% on VDD and 0.59% on VSS against
1%), power (76.78 mW on the workload at TT, 50.68 mW of it in the SRAMs),
mutants, gate-level simulation, coverage and crossings. Each miss has a row
in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - setup at SS
     - -16.1 ps, 4 endpoints
     - ``job_data[198]`` and ``job_data[201]`` into the job queue's entry
       registers, three levels and one buffer from the pin
   * - hold at FF (TT)
     - -6.0 ps, 3 endpoints (-1.6 ps, 2)
     - ``fill_data[392]`` into the fill write register
   * - clock slew at TT
     - 65.2 ps on one pin (at most 60)
     - ``u_tileout.entry[0].last``
   * - slew at SS
     - 6 pins, worst 364 ps (at most 320)
     - a tile output port buffer and a fill write register input
   * - rtl
     - 121 of 9,521 registers differ
     - Yosys's fsm pass re-encodes the half-sequencer's ``setup_state``
       from two bits to three, so it and the registers that read it no
       longer match the RTL. The array words, 2,807 registers in the first
       layout, all match now.
   * - record
     - no row
     - the run had no ``--record``. A second run of the same database with
       ``--record`` (23:30 to 23:47, the same figures) wrote the partition's
       rows of ``runs/signoff.csv``

What this run did not do: the ECO with kept wires did not route, and the
synthesis fix for ``rtl`` (Yosys ``synth -nofsm``, commit b6daa43) was not
run through a layout.
