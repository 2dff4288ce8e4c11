Top level: first layout
=======================

The top level ``evc_inter`` holds about 17,500 cells in the 60 um spine and
eight copies of the hardened partition ``evc_part`` in four mirrored rows.
This run takes the placed top through its clock trees, global and detailed
routing, fill and GDS, timed by the partition's views of its final routed
database (``abstract_stage final``), and then through sign-off. It is the
first run of the top's back end.

Clock trees
-----------

The plan asks for the top's ``clk`` registers to be balanced against the
registers inside the partitions, and for ``aclk`` to reach the registers
that exchange data with ``clk`` within 30 ps of them. The tree builder puts
hardened blocks on a macro tree and balances their clock pins with the
flops, so the partitions' own registers would sit a whole internal tree
(274 ps at SS) after the top's. We take the eight clock pins off the clock
before the tree is built and feed them from an H-tree of our own up the
spine, west of the keep-out, which starts at the register tree's root
buffer. The tree builder cannot serve as the trunk, because a second
``clock_tree_synthesis`` in one session stops with CTS-0065.

The latency inside the partition is read from its timing view, as the mean
of the view's ``min_clock_tree_path`` and ``max_clock_tree_path`` (235 and
313 ps at SS, 153 and 211 ps at FF). The top's ``clk`` registers are then
delayed by a chain of ``BUFx16f`` in front of the tree's root until both
corners are as close as they get, and ``aclk`` by a chain of its own
towards the mean of the ``clk`` registers that cross. ``BUFx4f`` was tried
first: its delay scales from SS to FF by 0.60 against the tree's 0.65, and
it left ``aclk`` 35 ps off at one corner. ``BUFx16f`` scales as the tree does.

The views of the placed partition could not clock the top. Their clock is
ideal, so the clock pin carries the whole network's 2.57 pF and the view
states a clock tree path of 1.2 ns. Before the routed views came, the
scripts were tried on views written from the partition's clock tree
database in a scratch folder.

Clock gates
-----------

The registers behind the top's 14 clock gates sat 95 to 290 ps after the
free registers, because the tree builder balances gated against free
branches by buffer levels only. Moving each gate's clock pin up its branch
to an earlier buffer brought the groups together, but the unbuffered wire
from a far buffer left a gate's clock pin at 700 ps of slew. The move is now
limited to buffers within 40 um, which leaves most gates where they were.

Routing
-------

Global routing finished with no overflow. The router's grid shows the
spine at 51 to 62% use over M2 to M7, and the 5 um strip east of the
keep-out as the tightest place (M3 94%, M5 91%, M7 87%).

Sign-off
--------

The whole sign-off run (``signoff run signoff/evc_inter.toml -j 6``) read
the final database, its GDS and the partition's views. Twenty-one checks
passed, among them lvs, routing, equiv, gatesim, power and placement, and
five failed. The drc check had not reported when the run ended, about an
hour in, so the log has no verdict line and the layout's DRC is not known
from this run::

    FAIL  electrical   6 of 13 items passed, 611 s
        fail slew/func/SS: 123 pins over; worst place15869/A 0.4781 ns (at most 0.32)
        fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[32], ...
    FAIL  slack        23 of 30 items passed, 615 s
        fail setup/func/SS: -0.03436 ns (at least 0), pred_ready to u_regs.tile_event_q$_SDFF_PN0_/D
        fail hold/func/FF: -0.084152 ns (at least 0), pred_ready to u_collect.entry_last_q[1]$_SDFFE_PN0P_/D;
             228 of 15745 endpoints miss, by 2.473 ns in all
    FAIL  clocks       13 of 16 items passed, 1188 s
        fail port_skew/func/SS/clk: 0.1505 ns (at most 0.05), u_collect.entry1_data_q[28]$_DFF_P_/CLK
             at 0.8287, mean 0.6782; 377 of 1143 port registers over
    FAIL  constrained  17 of 19 items passed, 1188 s
        fail endpoints/func: 32 endpoints are unconstrained: scan_out[0], scan_out[10], ...
    FAIL  ir           0 of 2 items passed, 1310 s
        fail drop/VSS: 7.059 % (at most 2), 49.4 mV at u_part_7 (333.888, 485.12)
        fail drop/VDD: 7.9733 % (at most 2), 55.8 mV at u_part_7 (333.888, 484.736)

What the reports show for each miss:

* slack: the input ports are timed from the mean clock arrival at the
  port registers, and the collector's registers behind ``pred_ready`` are
  clocked up to 150 ps after that mean. Hold therefore misses by 92 ps at
  SS and 84 ps at FF, the same paths in both modes, which the clock tree
  stage's hold repair had left at -77.6 ps. Setup misses by 34 ps at SS
  from ``pred_ready`` to the tile counter in the register file, which sits
  far from the north port.
* clocks: 377 of the 1,143 port registers lie more than 50 ps from the
  mean arrival at SS, the collector's gated registers the latest.
* electrical: 123 pins over the 320 ps slew limit at SS, nearly all on nets of
  the placement's repair buffers (``place*``) and their loads, and the top's four
  ``scan_out`` ports driven straight from the scan-out gate.
* constrained: ``scan_out[31:0]``, which come from the partitions' own
  scan-out gates, have no output delay in either mode.
* ir: each partition draws 76.4 mW, and every partition reads a drop of
  6.7 to 8.0% on VDD and 5.8 to 7.1% on VSS, the north-east copy the
  worst. The spine's own cells drop at most 0.7%, and the cells in the
  channels between the partitions up to 3.9%, so the drop builds up in the
  grid over the partitions.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - setup TNS (ps)
     - hold WNS at FF (ps)
     - overflow
     - DRC
   * - clock tree
     - -2.3
     - -11.1
     - -77.4
     - not run
     - not run
   * - global route
     - +2.8
     - 0
     - -87.9
     - 0
     - not run
   * - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 (router)
   * - finish, extracted
     - -34.6
     - -195.5
     - -92.7
     - 0
     - not run
   * - sign-off
     - -34.4
     - -194.3
     - -84.2 (-92.7 at SS)
     - 0
     - not reported

Detailed routing converged from 12,647 violations to none in eight
iterations, in 44 minutes on six threads. The final database has 29,084
cells, 6.0% of them SLVT, and a standard-cell area of 39,290 um2 with the
partitions counted as macros. The clock reaches the top's ``clk``
registers at 678 ps on average at SS and the partitions' registers at
663 ps, with 95 ps of worst clock slew. The report excerpts are in
``runs/excerpts/evc_inter_cts.txt``, ``evc_inter_grt.txt``,
``evc_inter_route.txt`` and ``evc_inter_final.txt``, and the layout picture
is ``runs/img/evc_inter_final.png``.
