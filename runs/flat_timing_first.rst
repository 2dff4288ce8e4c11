First Flat Timing
=================

The top is signed off with the partition's Liberty views, so a path that
crosses a partition edge is judged in two halves, each against the port
budget of its level. Flat timing reads both levels' final netlists together,
with the top's parasitics and the partition's parasitics read again at each
of the eight copies, and times the whole unit with the top's constraints.
``scripts/flat_timing.tcl`` does this in OpenSTA for one mode and corner, and
``make flat-timing`` runs func and shift at SS and FF.

Inputs
------

The run used copies of the databases as they stood at 10:51 on the day of
this record, taken to ``build/flat/inputs/``:

- the top's first layout (``build/evc_inter/final.v`` and ``final.spef``,
  flow at commit 64ffa5b), whose clock trunk was balanced against the views
  of the partition's first layout;
- the partition's second layout (``build/evc_part/final.v`` and
  ``final.spef``, routed at 09:00, see *Partition Second Layout*).

The pair is therefore not the one the top was built with. The partition's
clock latency and its port paths differ from those of the first layout's
views by a few tens of ps, so this record shows where the budgets stand, not
a sign-off figure.

Each copy had about 400 unannotated drivers, all of them SRAM outputs that
nothing reads and the clock tree's dummy loads. The script fails when a copy
has more than 2% of its cells unannotated. Its self-test (``make
flat-timing-test``) reads ``u_part_3`` without parasitics and fails with
54,435 unannotated drivers of 53,118 cells, as it must.

The functional SDC takes setup off the partitions' ``scan_in`` pins, which
are hierarchical pins in a flat read. The script sets the same exception
from ``scan_in[31:0]``, which reach only the partitions' chains. Without it
the scan inputs of rows 3 and 4 showed up to -570 ps in func at SS, on paths
that are not used in that mode.

Results
-------

Worst slack in ps over the whole unit and at the endpoints of each copy
(endpoints that a path from the top enters count with the copy):

.. list-table::
   :header-rows: 1

   * - endpoints
     - setup, func SS
     - hold, func SS
     - setup, func FF
     - hold, func FF
     - hold, shift FF
   * - top
     - -51.7 (28)
     - -100.3 (21)
     - +104.5
     - -84.5 (233)
     - -84.5 (233)
   * - ``u_part_0`` to ``u_part_3`` (rows 1 and 2)
     - +16.8
     - +25.3
     - +376.7 to +402.0
     - -1.1 to +2.9 (1 in ``u_part_3``)
     - the same as func
   * - ``u_part_4``, ``u_part_5`` (row 3)
     - -53.1 (5), -45.9 (4)
     - +25.3
     - +249.6, +255.7
     - +2.9, -1.4 (1)
     - the same as func
   * - ``u_part_6``, ``u_part_7`` (row 4)
     - -206.4 (125), -195.4 (108)
     - +25.3
     - +108.1, +111.8
     - +2.3, -1.0 (1)
     - the same as func

Numbers in parentheses count the endpoints that miss. Shift mode meets
setup everywhere (at least +5,930 ps of the 10 ns period) and has the same
hold misses as func.

The setup misses inside rows 3 and 4 are the ``job_data`` inputs. The job
bus runs from the dispatcher's register over about 450 um of spine to row 4,
and the partition's own constraints allow 650 ps outside. Flat, the worst path through a row-4 copy's ``job_data``
pins misses by 206 ps at SS, so the outside share is about 200 ps over its
budget there, and the job queue's entry registers inside sit far from the
pins as well (the partition alone reads -29.2 ps on them). The top's own
misses are the ``pred_ready`` paths of the top's sign-off run (-34 ps setup,
-92 ps hold), here -51.7 and -100.3 ps. Hold inside the copies reads -1.4 to
+2.9 ps at FF flat, against -4.3 ps for the partition alone in its flow
report, so on this pair flat hold is not worse than the partition's own.

Through the partition ports, the worst path of each group over the eight
copies, setup at SS and hold at FF, against the outside share that the
partition's own constraints assume (the "before" table of the budget
work):

.. list-table::
   :header-rows: 1

   * - port group
     - direction
     - outside budget (ps)
     - worst setup at SS (ps)
     - worst hold at FF (ps)
     - setup at SS, row 1 (ps)
   * - ``fill_valid``, ``fill_last``, ``fill_data``
     - in
     - 600
     - +222.2 (``u_part_0``)
     - +35.0 (``u_part_3``)
     - +222.2
   * - ``cfg_*``
     - in
     - 600
     - +412.7 (``u_part_2``)
     - +108.7 (``u_part_5``)
     - +488.9
   * - ``job_valid``, ``job_data``
     - in
     - 650
     - -206.4 (``u_part_6``)
     - +6.3 (``u_part_1``)
     - +328.4
   * - ``job_ready``
     - out
     - 650
     - +3.5 (``u_part_5``)
     - +76.1 (``u_part_2``)
     - +98.5
   * - ``buf_free``
     - out
     - 650
     - +454.4 (``u_part_6``)
     - +11.3 (``u_part_5``)
     - +608.3
   * - ``stat_*``
     - out
     - 650
     - +306.7 (``u_part_7``)
     - -23.1 (``u_part_5``)
     - +528.4
   * - ``tile_valid``, ``tile_last``, ``tile_data``
     - out
     - 450
     - -51.7 (``u_part_3``)
     - -9.0 (``u_part_6``)
     - +255.9
   * - ``tile_ready``
     - in
     - 450
     - +218.1 (``u_part_6``)
     - +39.3 (``u_part_3``)
     - +285.8
   * - ``rst_n``
     - in
     - 500
     - +63.7 (``u_part_0``)
     - +147.3 (``u_part_5``)
     - +63.7

Only the job bus into rows 3 and 4 misses setup by much. ``job_ready`` has
3.5 ps left in row 3, and the tile outputs miss by 51.7 ps into the
collector, on the ``pred_ready`` paths that the top's sign-off run also
shows. The hold misses at FF through ``stat_*`` (-23.1 ps) and the tile
outputs (-9.0 ps) end in the top's registers, among the 233 hold misses of
the top. The row-1 column shows how much the budgets leave near the
dispatcher.

The summaries written by the script are in ``runs/excerpts/flat_*.txt``
(generated, one line a figure).

What this does not cover
------------------------

- The per-bit table of every port in every context is not written. The
  summary gives the worst path through each port group of each copy.
- The outside share that each path actually used is not split out. The
  slack through a group is compared with the budget that the partition's
  own constraints assume.
- The input and output delays of the top's own ports are referenced, as in
  the top's sign-off, to the mean clock arrival at the port registers. In a
  flat read that mean includes the partitions' registers, which moves the
  reference by about 10 ps at SS (668 ps flat against 678 ps for the top's
  registers alone).
