Partition Fourth Layout
=======================

The fourth layout of ``evc_part`` takes the third layout's misses to their
causes. It is built from the synthesis without FSM re-encoding (commit
b6daa43) and with the port budgets derived once from the per-bit table of
run *Second Flat Timing*. It ran as ``make part-final`` and then
``make part-signoff part-views`` in the working checkout at commits c319fda
to 087d169 (the sign-off run at f594089), with the outline kept at 181.872 x 130.140 um.

.. image:: img/evc_part_fourth_layout.png
   :width: 600

The picture is drawn from the final database: the eight window banks on the
west, standard cells in grey, and the pins on the spine (east) edge by group.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - third layout
     - cause
     - change
   * - setup at SS on ``job_data``
     - -16.1 ps
     - the budget gave the partition 320 ps of a path whose top side was
       one 450 um net with eight loads
     - 550 ps outside for the staged job bus, 420 inside (commit c319fda)
   * - hold at FF and TT on ``fill_data``
     - -6.0 ps, -1.6 ps
     - a minimum input delay of 0, where the top's S2 register gives at
       least 26.8 ps in every context
     - 20 ps minimum on the fill, configuration and ``tile_ready`` inputs
       in both modes (commits c319fda, 02944df)
   * - slew at SS
     - 6 pins, 364 ps
     - the last global routes of the repair stage were never repaired for
       slew, and the port nets grew when routed
     - slew repair on the final global routes and a flow limit of 280 ps
       (commit c319fda)
   * - clock-pin slew at TT
     - 65.2 ps on ``u_tileout.entry[0].last``
     - the tree builder hung a flop that lies apart from its cluster
       straight on an upper branch, 55 um from the driver
     - flops more than 35 um from their clock driver get a buffer halfway
       (14 in this layout; commit c319fda)
   * - ``rtl``
     - 121 registers differ
     - Yosys's FSM pass re-encoded the half-sequencer's ``setup_state``
     - synthesis with ``-nofsm`` (commit b6daa43)

The data inputs are now driven by a BUFx2 whose own input has the 100 ps
edge that the top holds on its nets, in place of an ideal edge. The sign-off
command wants a driving cell on every input, so the edge is given at the
driver's input and not at the pin. That is a weaker assumption than 100 ps at
the pin, because the BUFx2 sharpens the edge into the short net beside the
pin. The views carry the 100 ps as ``max_transition`` on every data input,
so the top's repair and its sign-off hold the nets to it.

Stage times
-----------

Synthesis and placement ran at six threads, the ECO stage that finished at
eight, on a machine shared with other runs. The first start stopped in the
clock tree on a script error (commit 02944df fixed it), and the block was
synthesized once and placed again from the floorplan after the constraints'
driving cells changed.

.. list-table::
   :header-rows: 1

   * - stage
     - end
     - time
   * - synthesis (42,842 cells, 40,033 without buffers)
     - 03:30:47
     - 38 s
   * - floorplan, scan flops
     - 03:45:05
     - 9 s
   * - power grid
     - 03:45:48
     - 43 s
   * - global placement, scan stitching
     - 03:49:03
     - 3 min 15 s
   * - placement repair and legalization
     - 03:49:58
     - 55 s
   * - clock tree (14 far flops buffered)
     - 03:52:55
     - 2 min 57 s
   * - global route with repair (no overflow, setup +11.9 ps, hold -2.3 ps)
     - 04:12:23
     - 19 min 28 s
   * - detailed route (0 violations)
     - 05:34:40
     - 82 min 17 s
   * - ECO, first try: repair stopped on a net whose guides missed a pin
       (RSZ-0074)
     - 05:37:23
     - 3 min
   * - ECO, second try, keeping untouched wires: stopped at pass 1 on
       pins without access (DRT-1231)
     - 06:24
     - 43 min
   * - ECO at eight threads: extraction, repair, detailed route on the kept
       guides
     - 07:25:38
     - 60 min 41 s
   * - finish (fill, extraction, final report)
     - 07:27:21
     - 1 min 43 s
   * - GDS, views (LEF, SS, TT, FF, each in its own session)
     - 07:30:35
     - 3 min


ECO stage
---------

The routed database met setup with margin but not hold and slew, so the ECO
stage was needed. Its repair on the extracted parasitics changed 23 cells:
repair_design split or resized the four slow nets, and hold repair at FF
then found the SRAM write-data inputs at +8.1 ps and added no cell (the
-9.5 ps before it was read ahead of its own timing update; the reason was
not looked into further). The shift-mode pass added
four hold buffers on scan-enable pins, which no sign-off mode times,
because ``scan_en`` is constant in both.

The first try of the stage stopped in the repair, since the estimate on the
routed database's guides found a net whose guides missed a pin (RSZ-0074).
Commit 1a68ce9 estimates the changed nets on placement instead. The second
try kept the wires of every untouched net and routed only the 431 nets of
the changed cells and their neighbours (commit cf82bba), but the detailed
router stopped again on scan-input pins of flops that stand beside no new
cell (DRT-1231), 37 minutes in. The stage that finished (commit 087d169)
removes every wire but keeps the guides, without the fresh global route of
the third layout, so the router follows the routes that the repair was
judged on. Setup moved by 2.9 ps and hold by 0.3 ps between the repair's
estimate and the routed block (``runs/excerpts/evc_part_fourth_eco.txt``):

.. list-table::
   :header-rows: 1

   * - database
     - setup WNS at SS
     - hold WNS at FF
     - slew pins over 280 ps
   * - routed, before the ECO
     - +29.0 ps
     - -9.5 ps
     - 4
   * - after repair (extracted parasitics, changed nets estimated)
     - +29.0 ps
     - +8.1 ps
     - 0
   * - ECO routed and extracted again
     - +31.9 ps
     - +7.8 ps
     - 0
   * - sign-off (every corner and mode)
     - +31.9 ps
     - +7.8 ps
     - 0 over 320 ps


Sign-off
--------

``make part-signoff SIGNOFF_ARGS=--record`` (``signoff run
signoff/evc_part.toml -j 8 --record``) took 10 min 44 s and ended with
SIGNOFF OPEN: 26 checks pass and the two that miss are listed in
``signoff/pending``. The run before it (11 min 46 s) differed only in
failing on the pending rows of the misses that this layout no longer has.
The figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - check
     - third layout
     - fourth layout
   * - setup at SS, every mode
     - -16.1 ps
     - +31.9 ps (``slot_release_index`` to ``refine_delta_y[3]``)
   * - hold at FF and TT, every mode
     - -6.0 ps, -1.6 ps
     - +7.8 ps (``fill_write_data[89]`` to ``bank_read[301]``)
   * - slew at SS
     - 6 pins over 320 ps
     - none
   * - clock-pin slew at TT (at most 60 ps)
     - 65.2 ps on one pin
     - 62.7 ps on 4 pins of one leaf (open)
   * - ``rtl``
     - 121 registers differ
     - 2 registers differ (open)
   * - static IR drop (at most 1.0%)
     - 0.93% VDD, 0.59% VSS
     - 0.63% VDD, 0.60% VSS
   * - power, workload at TT
     - 76.8 mW
     - 77.0 mW
   * - DRC, LVS, equivalence, gate-level simulation, mutants, coverage
     - pass
     - pass

The worst setup and hold paths are in
``runs/excerpts/evc_part_fourth_paths.txt``. Hold keeps 7.8 ps, which
covers the 4 to 6 ps that flat timing reads worse inside a copy.

Two misses stay open:

* Clock-pin slew at TT: ``clknet_leaf_24_clk_regs`` drives 20 flops, the
  cluster size, and once routed four of its pins read over 60 ps at TT, the
  worst 62.7 ps.
  The leaves are built for 40 ps at SS, which this leaf's routed wire
  exceeds. Smaller leaves at the tree stage are the fix for the next
  layout; no clock ECO was tried in this run.
* ``rtl``: Yosys maps ``u_hseq.rows_left[1:0]`` to flops with a synchronous
  set and clock enable, and the check finds those two registers unmatched.
  The cause inside synthesis was not looked into in this run.

Not run on this layout: flat timing (the top has no layout on the staged
RTL yet), and the project's own checks, which run on both levels' final
netlists together.

