Grade Third Pass
================

The third pass of the 1100 MHz grade: the partition's ECO round run again
with a clock buffer moved out of the spot where the power grid dropped
1.08%, and the top built by ``make`` from its synthesis with a register
tree whose H-tree branches take their nearest sinks. Built in the working
checkout, the partition at commit 8b5adeb with its back end at eight
threads, the top at 74b9912 with its back end at twelve.

The top was first built on a copy of the second hardening's views while
the partition's ECO round ran (``GPART_VIEW_DIR`` names the copy), and
then again from its floorplan on the partition's final views once they
were written. Only the second build is reported below as the top's.

Partition drop
--------------

Sign-off of the second hardening read 1.081% of drop on VDD and 0.972% on
VSS, both at ``clkbuf_5_14_0_clk_regs`` (48.5, 91.0 um). The next worst
point on either rail was 0.60%. The cell sits in the 5.8 um of rows between
SRAMs 1 and 2 of the north row. Those rows end at the SRAMs' halos, so
their M1 and M2 rails reach only the one M5 strap pair at the channel's
west end (44.5 um). The next pair, at 49.9 um, lies over the halo, where
there is no rail. The buffer is a BUFx16f at the rail's far end that drives
ten leaf buffers over up to 27 um, the largest current in that channel.

The partition's ECO round now moves it ahead of the timing repair
(``flow/evc_part_1100_ir_eco.tcl``, read by ``flow/eco.tcl`` through
``ECO_MOVES``) to (44.6, 85.9 um), in the full rows below the SRAM row,
where straps feed the rails every 5.4 um from both sides. The round then
routes the block again from its kept guides, as before.

The ECO round's detailed route took 63 minutes this time against 134 in
the second pass, and ended with no violation. Sign-off with ``--record``
(``make gpart-signoff``, four jobs) then passed with 28 checks. Its status
lines are in ``runs/excerpts/grade_third_part_signoff.txt``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1373 s
   SIGNOFF PASS evc_part_1100: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition sign-off, second hardening and its ECO round again
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - static drop, VDD and VSS
     - 1.081% (fails), 0.972%
     - 0.805%, 0.734% (next row of the same channel)
   * - setup at SS, worst mode
     - +12.4 ps
     - +10.4 ps (``rst_n`` into ``slot_written[16]``)
   * - hold at FF, ``shift`` and ``func``
     - +2.0 ps, +7.7 ps
     - +2.2 ps (``rst_n`` into ``fill_write_valid``), +7.9 ps
   * - port registers against the mean, clock-pin slew at TT
     - 37.7 ps, 59.5 ps
     - 37.8 ps, 59.4 ps (limits 45.5 ps and 60 ps)
   * - mean clock arrival at SS, clock skew
     - 305.2 ps, 85.9 ps
     - 305.3 ps, 84.9 ps
   * - power at TT on the workload, clock power
     - 85.3 mW, 9.29 mW
     - 85.3 mW, 9.28 mW
   * - cell area
     - 8,301.1 um2
     - 8,301.1 um2

The worst drop now sits one row up in the same channel, at
``fill_write_data[67]``, where the second pass read 0.816%. The channels
still take their rails from one side, which the next full hardening's grid
should change. The hold margin in ``shift`` (+2.2 ps) is below the 4 to
6 ps that flat timing has cost a block's inside paths elsewhere. Flat
timing of the pair (below) misses hold only on two inputs of ``u_part_7``
that the top drives.

.. image:: img/evc_part_1100_third_layout.png
   :width: 600
   :alt: evc_part_1100, third pass

A first try kept the other nets' wires and routed only the 43 nets at the
old and new sites, but the router stopped twice in its third iteration on
scan inputs far from the change that had lost their access points
(DRT-1231), 27 minutes into each try, and that approach was dropped.

Top clock tree
--------------

In the second pass the register tree's 99.5th percentile, which the
branch balancing takes as its target, was 663 ps at SS, while most
registers came at 395 to 580 ps. The latest registers were those beside the
north half of the spine (``spine_s1_valid``, ``job_j0_valid``,
``collect_go``, ``u_collect.shown_q``). Their clusters hung on an H-tree
branch whose buffers ran from the root (y 262 um) south to 143 um and then
north again through nine repeaters to 434 um. The tree builder had put them
there because its default lets one branch take at most 60% of a region's
sinks, and the registers crowd the north half of the spine. Every other
branch was then delayed to match, by 294 delay buffers in all.

With ``-clustering_unbalance_ratio 1.0`` each branch takes the sinks nearest
to it. A scratch run on the second pass's placement and the same script
otherwise gave a target of 537 ps. The partitions' registers (620 ps, with
the trunk's pins at 359 to 372 ps and 255 ps inside) are now the latest, so
the register tree gets three delay stages at its root instead of the
partition trunk getting three.

.. list-table:: Clock at SS after the clock tree (estimated parasitics)
   :header-rows: 1

   * - figure
     - second pass
     - third pass
   * - register tree before balancing
     - 394.9 to 721.0 ps
     - 352.7 to 557.6 ps
   * - balancing target, delay stages
     - 663.0 ps, 294
     - 552.7 ps, 346
   * - partition clock pins
     - 415.6 to 428.2 ps
     - 359.3 to 371.9 ps
   * - partition registers (pin + view)
     - 675.3 ps
     - 620.2 ps
   * - top ``clk`` registers, mean
     - 682.3 ps
     - 623.7 ps
   * - top ``aclk`` registers, mean
     - 712.4 ps
     - 655.5 ps
   * - setup WNS / hold WNS after the tree
     - -0.1 / -2.4 ps
     - +4.5 / +5.0 ps

The second pass's column is the scratch run on the second hardening's
views (run *Grade Second Pass*); the third pass's is the build by ``make``.

Top layout
----------

The top was built by ``make gtop-final`` from its synthesis. Its figures
by stage, on the flow's own reports (setup at SS, hold at FF):

.. list-table:: Top by stage, third pass
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - parasitics
   * - placement
     - +2.7 ps
     - +2.3 ps
     - estimated, ideal clocks
   * - clock tree
     - +4.5 ps
     - +5.0 ps
     - estimated
   * - global route
     - +4.2 ps
     - +8.6 ps
     - global routes
   * - detailed route (34 min)
     - -39.5 ps
     - -4.9 ps
     - extracted
   * - first ECO round, after repair
     - +5.2 ps
     - +5.1 ps
     - extracted, repaired nets estimated

The hold relief found no hold cell on a path within 10 ps of setup, so the
global route stayed as it was. The routed top lost 44 ps of setup against
its global route, on paths from the partitions' ``tile_valid`` outputs into
the collector rows (worst ``u_part_7/tile_valid`` into ``row_data[147]``).
There a BUFx2 and a BUFx6f from the global route's repair drove 24 fF and
62 fF (37 loads) at 141 and 121 ps of slew, and a NOR2x1 after them took
130 ps. Paths from ``rst_n`` into the AXI slave were at -14.9 ps. The first ECO round's repair sized these up and
put 171 delay cells on scan inputs in shift mode. Its detailed route, which
keeps the wires of untouched nets, stopped once on a pin without access
(``u_collect.entry2_data_q[3]``) and was started again with that cell's nets
freed. It read 10,355 violations after its first iteration and took about
ten minutes an iteration.

The first build of this pass, on the copied views, stopped in its first
ECO round's repair on GRT-0703 (no routing segment at a pin's position).
Its relief step had routed the block globally a second time, which the
relief step no longer does when it removes nothing. Whether that second
global route caused the stop was not tested.

The first round's route ended with no violation at setup -33.4 ps (TNS
-421.5 ps) and hold +3.5 ps once extracted, against the +5.2 ps that its
repair had estimated. All 34 failing endpoints are collector-row data
registers (``row_data``), the worst of them behind ``u_part_7/tile_valid``. The repair
times the nets that it changes on placement estimates and the rest on the
extracted route, and the two disagree on these paths. On the worst one
(``u_part_7/tile_valid`` into ``row_data[140]`` after the round) the same
database reads +58.9 ps with every net estimated and -33.4 ps extracted:
23 ps of it in the clock to the partition pin, 28 ps in a NOR2x2 that
drives the first of two repeaters towards the register, 30 ps in the
repeaters and the rest spread over the path.

.. code-block:: text

   extracted                                        estimated on placement
   37   65.0   69.1   89.6 1181.8 ^ place23828/Y    37   63.4   77.2   83.2 1146.7
    1    4.9   71.3  117.5 1299.3 v _20644_/Y        1    5.5   60.7   89.8 1236.5
    1   15.3   31.7   41.4 1340.8 v wire35272/Y      1   10.3   24.3   40.2 1276.8
    1   11.0   27.5   61.6 1402.4 v wire35271/Y      1   10.3   22.7   41.2 1318.0
    1    0.7   13.1   52.8 1455.2 v place23338/Y     1    0.7   11.9   42.4 1360.4
                             -33.4   slack                               58.9   slack

The second round (``eco_fix``) repaired on the first round's extracted
route and estimated +9.2 ps, changed 65 cells (1,286 nets routed again) and
added 32 delay cells on scan inputs. Routed and extracted it read
-26.3 ps setup (TNS -307.9 ps) and +4.6 ps hold, which the finished
database keeps (``reports/final.txt``):

.. code-block:: text

   setup WNS ps (SS)                 -26.3
   setup TNS ps (SS)                -307.9
   hold WNS ps (FF)                    4.6
      slack levels bufs  unit                                 endpoint                                     startpoint
      -26.3      7    3  (top)                                row_data[41]$_DFF_P_/D                       u_part_7/tile_valid
      -23.1      9    5  (top)                                row_data[140]$_DFF_P_/D                      u_part_7/tile_valid
       -0.6     11    2  (top)                                axi_wready$_SDFF_PN0_/D                      rst_n

The ten worst of the 23 failing endpoints are data registers of
collector row 4 behind ``u_part_7/tile_valid``. The row-4 register ``row_data[140]`` (218,
448 um) loads either the partitions' tile data or the value of a row-3
register, ``row_data[300]`` (210, 301 um), and the NOR2 that gates that
value sits beside ``row_data[300]``. So the select from ``tile_valid`` (pin
at 243, 422 um) runs south through its buffer tree (206, 334 um) to the
NOR2 at 301 um, and the result comes back north 135 um through two
repeaters to the row-4 register. The gate belongs beside its load, where
only the row-3 value, which has a whole cycle, would take the long way.
Sizing cannot recover this, and each round's repair judges its own new
nets on placement estimates, which read these paths 90 ps better than the
extracted route. A third round, run in a scratch folder with the committed
``flow/eco.tcl`` on the finished round's database and parasitics (not part
of the flow, so not in the sign-off above), changed 20 cells, routed 391
nets again in 23 minutes and read -2.7 ps setup (TNS -2.7 ps, ``rst_n``
into ``axi_rdata[23]``) and +4.7 ps hold; the collector paths then had
+1.6 ps and more. So the rounds converge, slowly. Two fixes are open for the next pass. The
collector rows' fences hold only their registers, so the gates of each
row's data inputs could join their register's fence after synthesis and be
placed inside it, which means a new placement of the top. Or the ECO round
could move such gates beside their loads ahead of its repair (its
``ECO_MOVES`` step), but its repair would then still read the moved cells'
nets from the old extraction, because the round reads the extracted
parasitics again after the moves.

Top sign-off
------------

``make gtop-signoff`` (twelve jobs, without ``--record``) ran on this
database in 44 minutes and failed on ``slack`` and ``clocks``; the other 28
checks passed, drop, DRC and LVS among them. The status lines are in
``runs/excerpts/grade_third_top_signoff.txt``.

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 1002 s
           fail setup/func/SS: -0.026281 ns (at least 0), u_part_7/tile_valid to row_data[41]$_DFF_P_/D; 23 of 17251 endpoints miss, by 0.3076 ns in all
   PASS  ir           2 of 2 items passed, 1089 s
   FAIL  clocks       14 of 16 items passed, 1353 s
           fail port_skew/func/SS/clk: 0.063081 ns (at most 0.04545), u_collect.count_q[0]$_SDFF_PN0_/CLK at 0.5767, mean 0.6398; 12 of 1116 port registers over
           fail port_skew/func/TT/clk: 0.046127 ns (at most 0.04545), u_collect.count_q[0]$_SDFF_PN0_/CLK at 0.4559, mean 0.502; 7 of 1116 port registers over
   PASS  drc          3 of 3 items passed, 2613 s
   SIGNOFF FAIL evc_inter_1100 (not signed off): 28 passed; failed: slack, clocks, record; not applicable: antenna, rebuilt, faults

The static drop is 1.93% on VDD and 1.56% on VSS (limit 2.0%), so the two
levels sum to 2.73% and 2.29% per rail against 3% (``scripts/check_ir_sum.py``
passes). The port-register miss is new. Twelve registers of the collector
at the north end of the spine (``u_collect.count_q[0]`` the earliest) come
63 ps before the mean at SS once routed, where the clock tree had placed the
north edge's registers 15 ps before it on its estimates. Seven of them hang
on ``clkbuf_leaf_4_clk`` at 576.7 to 578.4 ps and five on two repeater nets
at 604 to 607 ps, all at the spine's north end (y 527 to 541 um), while the
mean moved from 623.7 ps at the clock tree to 639.8 ps routed. The branch
balancing gives the north edge's registers a 25 ps lead
(``cts_north_lead``), which the routed tree widened. The next pass has to
balance them on the mean, or delay that leaf in the ECO round.

.. image:: img/evc_inter_1100_third_layout.png
   :width: 450
   :alt: evc_inter_1100, third pass

Flat timing
-----------

Flat timing of this pair (``make flat-timing`` and ``make flat-port-table``
on the two final databases) passes in shift mode at SS and fails in the
other three runs. The verdicts and the summaries are in
``runs/excerpts/grade_third_flat.txt``, and the per-bit table is
``runs/flat_port_budget_grade_third.csv``.

.. list-table:: Flat timing, third pass (ps)
   :header-rows: 1

   * - run
     - setup
     - hold
     - worst place
   * - ``func`` SS
     - -43.1
     - +18.7
     - top, ``u_part_7`` ``tile_valid`` into collector row 4
   * - ``func`` FF
     - +99.8
     - -7.1
     - inside ``u_part_7``: ``et_enable`` and ``fill_write_valid``
   * - ``shift`` SS
     - passes
     - passes
     -
   * - ``shift`` FF
     - +6,508.8
     - -7.1
     - as ``func`` FF

Inside the copies setup has 17.4 ps at SS and hold 31.1 ps at SS in
``func``. At FF two inputs of ``u_part_7``, the north-east copy, miss hold
by 7.1 ps from top registers on the register tree's late branch
(``spine_s2_et`` and ``reset_row4_q``, clocked at 325 and 353 ps, against
a mean of 458 ps inside ``u_part_7``), while
the top's own sign-off, which times the partition through its view,
passed hold everywhere. The per-bit table puts ``u_part_7``'s
``cfg``, ``rst`` and ``tile`` inputs at -7.1, -6.9 and +6.8 ps of hold, and
its ``tile_valid`` at 590.7 ps outside against the 300 ps budget. The top's
hold repair needs more margin on the partitions' inputs than the view
shows, as the 4 to 6 ps that flat timing has cost inside a block elsewhere
suggested.

Own checks
----------

The commands of ``make own-checks-1100`` were run one by one on the two
final databases (the target itself was not run, since its prerequisites
would have rebuilt release steps in this build folder), and every one
passed:

.. list-table:: Own checks on the third pass
   :header-rows: 1

   * - check
     - result
   * - Vt mix
     - partition 2.7% SLVT, top 7.0% (limit 25%)
   * - scan shift
     - partition 4 chains, top 36 chains with the partitions' chains inside
   * - four-state reset
     - no control output unknown after its reset, in 4 runs
   * - fill latency
     - 5 cycles over 544 row-4 beats (limit 5)
   * - left-out partitions
     - 8 runs on the grade's RTL pass
   * - IR sum
     - 2.73% on VDD, 2.29% on VSS (limit 3%)
   * - floorplan and scan targets
     - both levels at placement and at the final database

Next
----

The partition stays as signed off. The top needs a fourth pass: the
collector rows' data gates placed beside their registers, the north edge's
port registers balanced on the mean, and more hold margin at the
partitions' inputs, then routing, both ECO rounds, sign-off with
``--record`` and flat timing again.
