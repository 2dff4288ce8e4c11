Top Level: Fourth Layout
========================

The fourth layout of ``evc_inter`` is the top rebuilt on the partition's
fifth-layout views (run *Partition Fifth Layout*), with the RTL, floorplan
and clock-tree changes below. It was built with ``make top-final top-gds``
in the working checkout at commit c35fc4f (front end at 4 threads, back end
at 12), and the ECO stage and the finish were run again at commit
88c5b69 on the routed database, which the changes to the ECO stage
left as it was.

.. image:: img/evc_inter_fourth_layout.png
   :width: 500

The picture is drawn from the final database by ``make pictures``: the eight
partitions, the spine between them with the pipeline fences, the keep-out
beside row 3, and the pins at the spine's north and south ends.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - third layout
     - cause
     - change
   * - setup at SS from the reset
     - -17.3 ps from ``reset_top_q`` into the data clock-gate enables of
       J2, S2 and J1
     - one reset register for every top flip-flop, its tree spanning the
       spine; the route read that tree 53 ps slower than global route
     - ``reset_north_q``, a sixth chain register beside ``reset_row4_q``,
       resets J1, J2, S2, the collector and its row 3 and row 4 stages
       (commit c35fc4f); no reset path is among the worst 50 setup
       endpoints at any stage of this layout
   * - setup at SS from ``pred_ready``
     - -9.1 ps into ``u_collect.entry1_data_q``
     - ``pred_ready`` selected the source of all 320 data flip-flops of
       the collector's queue
     - the select follows from the count alone, because an entry whose
       choice would depend on ``pred_ready`` holds no tile after the edge;
       ``pred_ready`` now reaches the two clock-gate enables and six control
       flip-flops (commit c35fc4f). Its worst path is +14.8 ps at global
       route.
   * - port skew
     - 66.7 ps at SS on ``u_collect.entry_last_q[2]`` (limit 50)
     - the routed tree reached the north edge 21 ps later against the mean
       than the clock tree's estimates
     - the rest of the tree is balanced 25 ps after the north edge
       (``cts_north_lead`` -25): the north edge sits -14.5 ps from the mean
       at the clock tree, -7.5 ps at global route and +3.1 ps once routed
       (SS), and the worst port register is 16.6 ps from the mean
   * - partition input transition
     - 89 pins over 100 ps at SS
     - the top was repaired against the fourth partition's views, whose
       input capacitances differ from the fifth's (``fill_data[32]``:
       1.4 fF in the fourth, 15.5 fF in the fifth); its BUFx2 drivers met
       the limit only on the smaller load
     - built on the fifth views, the top's repair sees the real loads;
       the worst partition input reads 84.7 ps at SS at sign-off
   * - ``macros``
     - the fifth partition's LEF differs from the fourth: obstructions, and
       nine scan pins in other places
     - the pin script sorted the partition's ports by the addresses of
       their handles in memory, which change from one session to the next
     - the script sorts by name, and the partition's middle pins are written
       out in the fifth layout's order; a floorplan run of the partition
       from a copy of the checkout placed every signal pin exactly where
       the fifth layout has it (commit c35fc4f)
   * - hold in shift mode at FF
     - (first routed ECO of this layout) -2.2 ps at
       ``spine_s2_valid[0]/SI`` from ``spine_s2_data[478]``, the only miss
       of its sign-off run
     - a scan path with no cell between two neighbouring flops; the
       functional repair brought it to +5.0 ps on estimates and the ECO's
       route left it at -2.2 ps, and the broad shift-mode repair is left
       out at the top because it resized functional paths (third layout)
     - the ECO gives every SI pin under 12 ps in shift mode a delay cell
       of its own (HB1xp67); 217 cells in one round (commits 271a4be and cf6ebf0)

Results
-------

.. list-table:: Timing by stage (ps; setup at SS, hold at FF, the flow's own reports)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
   * - placement
     - +6.5
     - 0
     - +0.4
     - 32,632
   * - clock tree
     - +7.5
     - 0
     - +5.0
     - 37,531
   * - global route, no overflow
     - +2.2
     - 0
     - +9.5
     - 38,331
   * - routed and extracted
     - -10.7
     - -13.2
     - -11.3
     - 38,331
   * - first ECO round, functional repair only, routed
     - +2.3
     - 0
     - -2.2 (shift-mode SI path)
     - 38,361
   * - first ECO round with the SI delay cells, routed
     - -0.1 (``desc_valid`` into ``desc_ready``)
     - -0.1
     - +7.5
     - 38,578
   * - second ECO round (``eco_fix``), routed, final
     - +7.6
     - 0
     - +8.0
     - 38,605

The first ECO round was run twice on the same routed database. Its first
run, without the SI delay cells, went through the finish and a sign-off run
(``--record``) that failed on one check only: hold at FF in ``func`` and
``shift``, -2.2 ps on ``spine_s2_valid[0]/SI``, one of 16,941 endpoints.
Every other check passed, among them ``clocks`` (worst port register 16.6 ps
from the mean at SS), ``electrical``, ``macros``, DRC and LVS. Its second
run added 217 delay cells at SI pins. Their routing moved the neighbours'
wires and took 2.4 ps from ``desc_valid`` into ``desc_ready``, which the
round's estimates had read at +10.2 ps. The second round repaired that path
by resizing on the first round's extracted route (28 cells changed, the
wires of 588 nets redrawn, every other wire kept). It also gave 27 SI pins
between 8.5 and 12 ps a delay cell each. In both rounds the router stopped
once on a pin without access (DRT-1231, at ``pred_data[43]/SI`` and
``spine_s1_data[23]/SE``), and the retry with that instance's nets freed
routed clean.

North edge and port registers at SS, from the clock reports:

.. list-table::
   :header-rows: 1

   * - stage
     - north edge mean
     - north edge latest
     - ``clk`` registers
   * - clock tree
     - -14.5 ps from the mean
     - -11.4 ps
     - 594.4 to 695.1 ps, mean 678.9 ps
   * - global route
     - -7.5 ps
     - -3.6 ps
     - 616.3 to 720.0 ps, mean 698.1 ps
   * - final
     - +3.8 ps
     - +7.4 ps
     - 604.5 to 710.7 ps, mean 673.5 ps

The sign-off run (``signoff run signoff/evc_inter.toml -j 12 --record``) was
made in the working checkout at commit 88c5b69, with the pending list
emptied and the partition's fifth layout in place. It gives **SIGNOFF PASS**
with 29 checks passing (frozen, antenna, rebuilt, faults and record do not
apply). Its console ends:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 561 s
   PASS  clocks       16 of 16 items passed, 1254 s
   PASS  electrical   13 of 13 items passed, 559 s
   PASS  macros       7 of 7 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1310 s
   PASS  drc          3 of 3 items passed, 2447 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS evc_inter: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - third layout
     - fourth layout
   * - setup at SS, ``func``
     - -17.3 ps (8 endpoints)
     - +7.6 ps (``u_expand.state_q[2]`` into ``u_expand.small16_q``)
   * - hold at FF, ``func`` and ``shift``
     - passes
     - +8.0 ps (``u_expand.u_vector.operand_size_q[5]`` into
       ``product_size_q[5]``)
   * - port registers from the mean, SS
     - 66.7 ps (limit 50)
     - 17.2 ps
   * - clock-pin slew at TT
     - 51.2 ps
     - 59.5 ps (limit 60), on ``spine_s1_valid[3]``
   * - partition inputs over 100 ps at SS
     - 89
     - none (worst 84.7 ps)
   * - static IR drop, VDD and VSS
     - 1.75% and 1.41%
     - 1.75% and 1.41% (limit 2%)
   * - power at TT on the workload
     - 634.5 mW
     - 634.6 mW
   * - cells after synthesis
     - 18,697
     - 18,764
   * - standard-cell area
     - 5,363.7 um2
     - 5,349.4 um2

The bench (50.5 cycles a job, 17 for 8x8 units), coverage (100% of lines,
99.9% of branches), mutants (93.3%, the survivors listed in the
specification), equivalence, gate-level simulation, crossings, LVS and DRC
pass, and ``levels`` passes on the partition's PASS for the merged GDS. The
worst setup and hold paths are in ``runs/excerpts/evc_inter_fourth_paths.txt``.
The clock-pin slew at TT passes with 0.5 ps to spare. It read 59.1 ps in the
run before the SI cells and 59.5 ps after the second round, whose rerouted
neighbour nets include some clock wires.

The own checks (``make own-checks`` at commit 88c5b69 with the floorplan
check's fix of this record) pass on both final netlists: Vt mix 5.7% SLVT
at the top and 3.0% in the partition, scan shift through the top's 36
chains with the partitions' 32 modelled (1,308 and 1,309 stages), four-state
reset in 4 runs, fill latency 5 cycles, the IR sum of both levels (2.571% on
VDD and 1.968% on VSS against 3%) and the floorplan at placement and at the
final database of both levels. The first try of the floorplan check failed
on the partition's scan pins, which it read as wide bus pins outside the
outer thirds: it matched the names that the partition's pin list now gives
bit by bit (``scan_in[1]``) as glob patterns, whose brackets are a character
class. It now takes such a name literally, and its self-test still fails on
every planted fault.

Stage times
-----------

At 12 threads in the working checkout (front end at 4), with a partition
route from a clean clone running beside it at low priority for part of the
time: synthesis 13 s, floorplan 11 s, power grid 3:00, global placement
2:33, placement 0:40, clock tree 7:51, global route 14:39, detailed route
32:45, first ECO round 26 minutes (extraction 0:33, repair 1:56, route
6:56 to the stop and 23:24 on the retry), finish 1:48, clock reports 1:42,
GDS 0:26: 99 minutes to GDS. The first round with the SI cells took 53
minutes and the second round 32, each with the finish and GDS after it.

Open
----

* The layout was built stage by stage in the working checkout. One
  clean-clone ``make signoff`` of both levels and ``signoff run --release``
  are still to be run for release 1.0.
* The top's margins are thin in two places: setup +7.6 ps at SS in the
  expander's control and clock-pin slew 59.5 ps at TT against 60.
