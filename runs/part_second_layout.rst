Partition Second Layout
=======================

The second layout of ``evc_part`` repeats the first with the fixes of commit
6b8872e: port buffers on ``scan_out``, repair with 25 ps of slew margin and
15 ps of hold margin at global route, HB4 left out of hold repair and tighter
clock leaves. Its global route stage is the version of commit 538e5bf, which
routes afresh after the hold repair. It ran in ``build/evc_part`` at eight
threads from the synthesis netlist of the first layout: clock tree to
06:58, global route to 07:50, detailed route to 09:00 (67 minutes, 0
violations), and finish with extraction to 09:02.

Results
-------

The flow's final report (``runs/excerpts/evc_part_second_final.txt``) reads
on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - first layout (sign-off)
     - second layout (flow report)
   * - setup WNS at SS
     - -11.6 ps, 2 endpoints
     - -29.2 ps, 8 endpoints
   * - hold WNS at FF
     - -5.5 ps
     - -4.3 ps
   * - pins over the 320 ps slew limit at SS
     - 42 to 57
     - 47, worst 535 ps (``output5463/A``)

The setup misses are all on ``job_data`` inputs into the job queue's entry
registers, three levels and one buffer from the pin. The slew misses sit on
the output port buffers of ``tile_data`` and on the fill write register's
data inputs, whose nets run across the SRAM rows. The margins moved the
misses but did not remove them, so the fix has to come from an ECO on the
routed database with extracted parasitics. That stage was being written when
this record was made. It has not landed, so this layout has no GDS, no views
and no sign-off run, and the top still uses the views of the first layout.

Clean-clone build
-----------------

``make signoff THREADS=6 BACKEND_THREADS=6 TOP_THREADS=6`` was started from
a clean clone of commit 44622dd, the first with the per-element array
mapping in synthesis. It took the partition through synthesis (34 s),
floorplan (12 s), power grid (43 s), global placement (2 min 43 s), detailed
placement (57 s) and the clock tree (3 min 10 s). Global routing then
stopped after 36 minutes with a segmentation fault inside ``repair_timing``,
which ran in an incremental global route after the second routing from
scratch. Restoring that route from its guides had left pins uncovered
(GRT-0304) just before. Commit 7e096d1 replaces the incremental route there
by a third routing from scratch, which takes about 20 s on this block. The
build was not restarted before this record, so `make signoff` has not yet
run to the end, and the per-element synthesis has no layout.
