Top Level: Third Layout
=======================

The third layout of ``evc_inter`` is the first routed top on the staged RTL
(job bus J0, J1 and J2, the ``rst_n`` chain, the AXI core-in-reset flag and
the short ``fill_valid`` path). It was built in a worktree of commit a367f48
to 222e703 with the partition's fourth-layout views, because the fifth
layout was being built at the same time. The layout stages ran as ``make
top-final`` (front end at 4 threads, back end at 6), and the ECO stage and
the finish were run again at commit 2339885 on the routed database. The
partition's views are the only input that differs between the fourth and
fifth layouts at the top: the outline, the pins and the LEF are the same.

.. image:: img/evc_inter_third_layout.png
   :width: 500

The picture is drawn from the final database by ``make pictures``: the eight
partitions with their window banks, the spine between them with the
pipeline fences, the keep-out beside row 3, and the pins at the spine's
north and south ends.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - before
     - cause
     - change
   * - setup at SS from ``rst_n``
     - -58.4 ps into ``desc_ready`` and ``core_up`` (*Top Level: Staged RTL
       to Global Route*)
     - the port handshakes took ``rst_n`` from the pin, across the die
     - the handshakes reset from ``reset_south_q && reset_top_q`` (commit
       9830436), and ``reset_south_q`` is placed above the ``rst_n`` pin,
       where the placer had put it 466 um north (commit a367f48)
   * - fence overlap
     - S0 (9.1 to 26.1 um) over the collector's row-1 stage (16.8 to
       28.8 um), DPL-0017
     - both fences were placed from the south end without a check
     - the row-1 stage moves 9 um north; S0 cut to 7.5 um instead made the
       global placer diverge (GPL-0305). The floorplan check now fails on
       overlapping fences (commits 9830436, 64128ab).
   * - setup at SS from ``pred_ready``
     - -10.8 ps into ``u_regs.tile_event_q`` at the clock tree, 480 um from
       the pin; -48.2 ps from that register into ``TILE_COUNT`` once it was
       moved to the collector
     - one register stood between a north port and a south counter
     - the event register sits in the collector's fence and a second
       register, ``tile_step_q``, feeds the counter (commit 222e703)
   * - global route did not converge
     - still overflowing after 60 of 100 rip-up iterations, in the 14 um
       below S1's fence and below the keep-out
     - 758 placement repair buffers lay in the 14 um below S1's fence.
       The placement stage did not add new cells to the fences, so
       legalization kept them outside the exclusive regions.
     - placement repair buffers join the fence that they land in (2,783
       cells, commit fc61091). Global route then needed 4 rip-up
       iterations, with no overflow.
   * - setup and hold after routing
     - -38.6 ps at SS (``reset_top_q`` into the data clock gates of J1, J2
       and S2), hold -16.4 ps at FF
     - extracted wires on the reset tree to the north end were 53 ps
       slower than global route estimated
     - an ECO stage on the routed database, as at the partition, with the
       wires of untouched nets kept (commits b08cc8f, 2339885). The
       partition's scan-shift hold repair is left out at the top, because
       it resized cells on functional paths and left setup at -68.7 ps.

Results
-------

.. list-table:: Timing by stage (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - cells
   * - placement
     - +2.9
     - 0
     - +0.8
     - 32,682
   * - clock tree
     - -9.9 (``fill_valid`` into the fill queue)
     - -26.1
     - -1.7
     - 37,594
   * - global route, no overflow
     - +14.9
     - 0
     - +9.4
     - 38,445
   * - routed and extracted
     - -38.6
     - -175.8
     - -16.4
     - 38,445
   * - ECO repair (estimates)
     - +5.6
     - 0
     - +0.2
     - 38,467
   * - ECO routed and extracted, final
     - -17.3
     - -61.6
     - +0.3
     - 38,493

The ECO's route kept the wires of untouched nets. It stopped once on a pin
without access (DRT-1231 at ``job_j0_data[249]``), whose nets the retry
freed, and a second try was killed by the memory limit while the
partition's ECO ran beside it, so the third try was started by hand.

The sign-off run (``signoff run signoff/evc_inter.toml -j 12 --record``)
was made in the working checkout at commit 2339885, with the pending list emptied, the top's databases
copied in and the partition's fifth layout in place. It fails:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``slack``
     - setup -17.3 ps at SS, 8 endpoints (-72.8 ps in all); hold passes
   * - ``electrical``
     - 89 partition input pins over the views' 100 ps at SS (worst 170 ps
       at ``u_part_3/fill_data[32]``), 13 at TT, 2 at FF
   * - ``clocks``
     - port skew 66.7 ps at SS against 50 (``u_collect.entry_last_q[2]``,
       2 of 1,099 port registers)
   * - ``macros``
     - the partition's fifth LEF differs from the fourth, with which the top
       was routed: obstructions, and nine scan pins in other places

Bench (50.5 cycles a job), routing, coverage, mutants, equivalence, ``rtl``,
gate-level simulation, crossings, structure, placement, grid, power, LVS,
corners, parasitics, SDC, constraints and exceptions pass. The worst setup
and hold paths are in ``runs/excerpts/evc_inter_third_paths.txt``. Static IR drop is
1.75% on VDD and 1.41% on VSS against the top's 2%; with the partition's
0.82% and 0.56% the sum is 2.57% and 1.97% against 3%, which
``scripts/check_ir_sum.py`` passes. DRC passes on 482 of the die's 2,408
windows, and ``levels`` passes, since the partition's run says PASS on the
GDS that was merged. Power is 634.5 mW at TT on the workload. The verdict is
SIGNOFF FAIL with 25 checks passing.

The own checks on the top's final netlist pass: Vt mix 6.1% SLVT, scan
shift through its 36 chains with the partitions' 32 modelled (1,308 stages
on each top chain), the floorplan at placement and final (every fence
present, none overlapping), four-state reset on the synthesized netlists
of both levels (4 runs), and fill latency 5 cycles.

Stage times
-----------

At 6 threads, beside the partition's routing: synthesis 18 s, floorplan
11 s, power grid 3:20, global placement 2:40, placement 0:53, clock tree
9:12, global route 20:03, detailed route 1:40:14, finish 2:16, ECO
extraction about 1 minute, ECO repair 2:24, ECO route 19 minutes (third
try), and finish again about 3 minutes.

Open
----

* The top has to be placed and routed again on the partition's fifth
  views (the LEF and the scan pins above).
* Setup from ``reset_top_q`` into the north clock gates. The enables of
  the J1, J2 and S2 data gates and of the collector's entry gates see the
  reset tree, which spans the die from one register. Giving the north
  stages their own register of the chain, beside row 4, shortens the path
  without changing when anything leaves reset.
* ``pred_ready`` into the collector: setup -9.1 ps at SS and hold -5.1 ps
  at FF in flat timing leave no window, because the collector's entry
  registers are clocked up to 66.7 ps after the mean (the port-skew miss).
  The north edge needs its clock at the mean.
* The partition input transition: 89 pins over 100 ps at SS once routed,
  although global route read at most 75.4 ps. The ECO's slew repair has to
  work on extracted parasitics for these nets.
