Partition Enable ECO
====================

Release 1.1 adds the register ``PART_EN`` to the released top as a
functional ECO. The RTL change is a patch (``eco/part_enable/rtl.patch``) that
``make`` applies to a copy of ``rtl/`` under ``build/part_enable`` and
synthesizes with the released scripts. The edit itself is a script on the
released top's final database (``flow/evc_inter_part_enable_edit.tcl``),
followed by a detailed route of the touched nets, fill and GDS. This record
covers the builds in the working checkout, on the released databases of
runs *Partition Fifth Layout* and *Top Level: Fourth Layout* (the first two
routes at 8 threads, the third at 12), and the fourth edit as the release
build made it at 12 threads (run *Release 1.1: Clean Build*).

.. image:: img/evc_inter_part_enable_spine.png
   :width: 500

The spine around the edit, drawn from the ECO top's GDS, with every added
cell marked in red: the write logic beside the response registers at the
south end, the ``PART_EN`` registers, qualify gates and credit logic beside
the dispatcher, and the repeaters between them.

The edit
--------

Every object is found by name in the start database: the registers that
synthesis named (``request_address``, ``request_data``, ``acknowledge_data``,
``u_dispatch.credit_q`` and so on), the ports, and the partitions' pins. A
new cell starts on the start cell that it serves and is legalized into free
sites with every start cell locked. Only the nets that the edit touches lose
their wires.

.. list-table:: Cells that the edit adds, by function (the third route; the fourth edit adds 327, four fewer from local repair)
   :header-rows: 1

   * - function
     - cells
   * - ``PART_EN`` registers (SDFHx4) and the ``aresetn`` sample on ``aclk``
       (SDFHx1), stitched two to a chain and the sample into one chain
     - 9
   * - write decode of 0x024, inverted write value after the strobes,
       all-zero refusal, load
     - 20
   * - next state of ``PART_EN``: set by both resets, else loaded
     - 26
   * - read decode, read data bits 7:0 and the response's refusal term
     - 12
   * - qualify gates on the 16 credit outputs
     - 16
   * - a left-out partition's own credit count and its select at each
       credit register's D pin
     - 96
   * - quiet flags and the masks of ``stat_busy`` and ``stat_et``
     - 24
   * - buffer on ``u_part_5``'s row-3 take net
     - 1
   * - local repair: repeaters on the nets that cross the spine (91 wire,
       3 load and 5 rebuffer cells), hold buffers (21) and SI delay cells (7)
     - 127
   * - all
     - 331

Local repair also swapped 37 start cells on the dispatcher's paths from LVT
to SLVT within their footprint and widened 2 where the extra width lay on
free sites. Three wider cells that would have overlapped a neighbour got
their own size back. The edit touches 117 nets of the start database, whose
parasitics the repair estimates from placement.

The released credit logic is kept. Each credit register's outputs pass a
qualify gate (OR of the inverted output with the inverted ``part_en`` bit),
so the choice, the job bus and the other partitions' credit updates see a
left-out partition's credits as 0. That partition's own count is then kept
by separate logic that reads the register itself, selected at its D pin by
the ``part_en`` bit. The SI load of each credit output stays on the
register, so the scan chains shift as before.

Trials
------

The first trial placed each new cell at the mean of its neighbours and
clocked the ``PART_EN`` flops from the nearest start flop. The cells drifted
to the middle of the spine, the flops took a leaf 160 ps late, and setup
read -97.5 ps at SS on placement estimates. Anchoring each cell to the start
cell it serves brought the estimate to -7.8 ps, and local repair to +6.2 ps.
Routed and extracted, that trial read:

.. code-block:: text

   -22.5  u_dispatch.credit_q[2][1]$_SDFF_PN1_/D   from part_en[1]$_SDFFE_PP1P_/QN
   -13.0  part_en[3]$_SDFFE_PP1P_/D                 from part_en[4]$_SDFFE_PP1P_/QN
    -8.1  u_dispatch.credit_q[0][1]$_SDFF_PN1_/D   from u_dispatch.previous_q[1]$_SDFFE_PN1P_/QN

The first came from the clock: the ``PART_EN`` flops sat on the dispatcher's
late leaf (715.9 ps at SS) and launched into credit registers clocked at
568.1 ps. They now join the leaf that clocks most of the credit registers.
The second crossed the spine twice, from the flops to the write data at the
south end and back, over 90 repeaters. The inverted write value and the
refusal now sit beside the flops, and the write data crosses once, on a path
from ``aclk`` with a whole ``clk`` cycle. The third is the released longest
path (+21.9 ps) with the new select at its end. Repair now works to a margin
of 25 ps on the estimates, and may swap a start cell's Vt or widen it where
the extra width lies on free sites.

Findings on release 1.0
-----------------------

``tile_valid`` of ``u_part_5`` used 636.3 ps of its 620 ps outside share in
run *Fourth Flat Timing*. Traced in OpenSTA on the same flat load (func,
SS), the path leaves the copy at 939.0 ps and reaches ``row_data[170]`` in
row 3's collector stage. In row 3 one AND gate (``_20508_``, AND2x2 SLVT)
forms the copy's take signal and drove all 25 loads of its net, the 22 data
selects, an AND3, two buffers and the OR gate that joins the two copies'
takes, over 96.6 um with no buffer: 71.2 ps for the gate and 26.8 ps of
wire, against 38.2 and 3.7 ps for ``u_part_4``'s gate, which drives a BUFx5
and the OR gate. The copy's clock pin also hangs on a longer branch of the
row's trunk (20.4 ps later). A model of the two changed nets put the share
at 575.7 ps with a buffer beside the gate taking every load but the OR
gate, which the edit now places. Flat timing of the ECO top, which would
measure it, was not run in this session.

The partition's port registers sit 49.0 ps from the mean clock arrival at
SS (``u_tileout.entry[0].odd[26]``, limit 50 ps; run *Partition Fifth
Layout*). These 322 flip-flops of the tile queue's entry 0 count as port
registers because ``tile_ready`` reaches their load select, and all sit
behind the clock gate ``u_tileout.entry[0].u_gate.u_icg``. When the tree
was built, that gate's enable was 27.5 ps short, and the tree's clock-gate
step put three delay buffers ahead of the gate (``cts.log``: "delayed by 3
buffers for -27.5 ps"), which moved the whole gated branch about 49 ps
after the mean. On the final layout the enable holds +65.2 ps at SS (the
partition alone in OpenSTA), so the step was larger than the final layout
needed. The partition is released and is not changed.

Second route
------------

The second route (SDFHx1 for the ``PART_EN`` flip-flops) was signed off in
the working checkout with ``signoff run signoff/evc_inter_part_enable.toml
-j 12``: first whole, until the memory guard stopped it during mutants, then
``--only timing,layout,decks,project``. Every check that ran passes except
``slack``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  frozen       5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        16 of 16 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   FAIL  slack        29 of 30 items passed
           fail setup/func/SS: -0.007132 ns (at least 0), part_en[5]$_SDFFE_PP1P_/QN to job_j0_valid[1]$_SDFF_PP0_/D; 1 of 16927 endpoints miss

DRC passes on 482 of the die's 2,408 windows, with 0 violations (the stock
blocks' marker classes are not judged). ``goals`` and ``record`` stopped in
the second, partial run because it measured no bench or ``frozen`` figures
and ``runs/signoff.csv`` has no row for this configuration yet; ``frozen``
had passed in the first run with no cell moved or removed.

The one miss starts at a ``PART_EN`` flip-flop: SDFHx1 took 107.9 ps at SS
to drive its nine loads (7.6 fF), then the qualify gate and the start
database's hold buffer ``hold40030`` (82.2 ps) on that credit output's tree
lead into the choice logic. The same endpoint holds +30.5 ps from
``u_dispatch.previous_q``. The committed edit uses SDFHx4 for these nine
loads.

.. list-table:: The ECO top against release 1.0 (flow report after finish, and sign-off where named)
   :header-rows: 1

   * - figure
     - release 1.0 (*Top Level: Fourth Layout*)
     - second route of the ECO
   * - setup WNS at SS
     - +7.6 ps
     - -7.1 ps (one endpoint)
   * - hold WNS at FF
     - +8.0 ps
     - +4.6 ps
   * - cells
     - 38,605
     - 38,934 (+329)
   * - SLVT share
     - 5.7%
     - 5.8%
   * - cells moved, removed
     - n/a
     - 0, 0 (``frozen``)
   * - scan chains
     - 1,308, 1,308, 1,308, 1,309
     - 1,311, 1,310, 1,310, 1,311
   * - standard-cell area (sign-off)
     - 5,349.4 um2
     - 5,387.0 um2
   * - signal wire (sign-off)
     - 948,516 um
     - 956,092 um
   * - clock-pin slew at TT (limit 60 ps)
     - 59.5 ps
     - 59.6 ps
   * - port registers against the mean arrival at SS
     - 17.2 ps
     - 16.5 ps
   * - static IR drop, VDD (sign-off)
     - 1.75%
     - 1.75%
   * - power, workload at TT (sign-off)
     - 634.6 mW
     - 634.6 mW

The own checks on this ECO top pass: scan shift through all 36 chains with
the new lengths, the four-state reset (3 runs on the patched synthesis),
fill latency (5 cycles), the left-out partitions' bench (8 runs), Vt mix
(5.8% SLVT) and the floorplan and scan targets at the final database.



Third route
-----------

The committed edit (SDFHx4 for the ``PART_EN`` flip-flops) was built in the
working checkout with ``make pe-gds`` at commit ed16885 (edit and route at
12 threads): the edit took 2.5 minutes and the route of the touched nets 25
minutes, in one try, with 0 violations left. The flow's report after finish:

.. code-block:: text

   cells                             38936
   SLVT cells                         2272   5.8%
   setup WNS ps (SS)                  12.1
   hold WNS ps (FF)                    4.6
   worst setup endpoints
      slack levels bufs  unit                 endpoint                                startpoint
       12.1     26    7  u_expand             u_expand.small16_q$_SDFFE_PP1P_/D       u_expand.state_q[2]$_SDFFE_PN0P_/QN
       14.3     25    6  u_expand             u_expand.small4_q$_SDFFE_PP1P_/D        u_expand.state_q[2]$_SDFFE_PN0P_/QN

The worst setup paths are now released paths of ``u_expand``; no path of
the edit is among the twenty worst. ``signoff run ... --only frozen`` on
this database gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 186 s
   cells_added=331 cells_removed=0 cells_resized=39 cells_moved=0 nets_rerouted=767

The 39 resized cells are the 37 Vt swaps and 2 widenings of local repair.
``scripts/def_net_changes.py`` on the start and final DEF that sign-off
wrote (``frozen/start.def`` and ``frozen/final.def`` of that run) counts
331 new nets, 128 start nets whose connections the edit changed, and 311
start nets with the same connections whose wires differ (sign-off's own
count, 767, differs from the sum of 770 by its own rule for a net). The
detailed router moved segments of those 311 nets to make room for the new
wires and pins: the moved segments of 293 of them lie within 10 um of an
added cell, 298 within 20 um, and the rest beside new nets that cross the
spine (the farthest 169 um from an added cell). So the route did not keep
every other wire as it was. No option of the detailed router that holds
the existing wires fixed was tried. The goal on ``nets_rerouted`` (at most
850) is the sum of the edit's 128 start nets, one new net for each cell
that the ``cells_added`` goal allows (354), and the router's moves bounded
at 368, the 311 seen and about a fifth more.

The third route was then signed off with ``--record`` in the working
checkout (``signoff run signoff/evc_inter_part_enable.toml -j 8 --record``,
from 17:08 to 18:11; two earlier tries were stopped by the memory guard
that protects the release build beside it). 29 checks pass and one fails:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 283 s
   FAIL  electrical   11 of 13 items passed, 799 s
           fail slew/func/SS: 1 pins over; worst pe_et_d_1/B 0.3205 ns (at most 0.32)
   PASS  slack        30 of 30 items passed, 802 s
   PASS  mutants      2 of 2 items passed, 1096 s
   PASS  lvs          7 of 7 items passed, 1105 s
   PASS  drc          3 of 3 items passed, 3805 s
   PASS  goals        6 of 6 items passed, 0 s
   figures: bench_block_cycles=50.5 bench_units8_cycles=17 bench_part7_cycles=58.1 synth_cells=18890 die_area_um2=2.353e+05 core_area_um2=2.332e+05 cell_area_um2=5387.9 wire_length_um=9.562e+05 power_mw=634.65 period_ns=1 setup_slack_ns=0.01205 hold_slack_ns=0.004573 timed_endpoints=34328 exceptions=6 excepted_endpoints=32
   SIGNOFF FAIL evc_inter_part_enable (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, faults, record

The mutant check caught 28 of 30 mutants and 19 of 20 control mutants
(report of that run).

The miss is an edit's own net: ``pe_quiet_n_1_out``, the inverted quiet
flag of partition 1, which one INVx1 drove to the masks at both status
flip-flops (``stat_busy`` and ``stat_et``) of that partition. Local repair
judged it on placement estimates with a 15% slew margin; routed, the net
reached 320.5 ps at ``pe_et_d_1/B`` and 309.3 ps at ``pe_busy_d_1/B``
against 320 ps (OpenSTA on the final database and SPEF at SS, the edit's
cells' inputs listed by slew). The next worst input of an edit cell was
303.9 ps, on a start net (``_01742_``, ``buf_free`` of ``u_part_4``) that
the edit gives one more load. The edit now uses INVx2 for these inverters
(commit b417f12). The figures of this run are the first rows of
``runs/signoff.csv`` for the ECO configuration, which the release run
compares with.

Fourth edit
-----------

With INVx2 for the quiet inverters the edit estimates setup +25.2 ps and
hold +5.6 ps, and adds 327 cells (local repair placed four fewer hold and
repeater cells than before). It was routed, finished and signed off only
in the release build (run *Release 1.1: Clean Build*), to leave the memory
to that build. There the route took one try with 0 violations left, and
the flow's report after finish reads:

.. code-block:: text

   cells                             38932
   SLVT cells                         2272   5.8%
   setup WNS ps (SS)                  13.6
   hold WNS ps (FF)                    4.8
   worst setup endpoints
      slack levels bufs  unit                 endpoint                                startpoint
       13.6     26    7  u_expand             u_expand.small16_q$_SDFFE_PP1P_/D       u_expand.state_q[2]$_SDFFE_PN0P_/QN
       15.8     25    6  u_expand             u_expand.small4_q$_SDFFE_PP1P_/D        u_expand.state_q[2]$_SDFFE_PN0P_/QN
       23.6     22    6  (top)                job_j0_valid[1]$_SDFF_PP0_/D            u_dispatch.credit_q[5][1]$_SDFF_PN1_/QN

The endpoint that the second route missed by 7.1 ps now holds +23.6 ps.
The release run of this database gave SIGNOFF PASS (30 checks) with 327
cells added, none moved or removed, and 807 nets rerouted, of which 356
start nets whose wires the router moved, within the goal's 368.
The picture at the top of this record is drawn from this build's GDS.

Not checked
-----------

* The second route's mutant run was stopped with that route; the third
  route's sign-off ran mutants in full (28 of 30 and 19 of 20).
* The fourth edit was not routed in the working checkout. Its figures are
  those of the release build (run *Release 1.1: Clean Build*).
* No option of the detailed router that keeps the existing wires fixed was
  tried, so each route moved wires of start nets beside the new ones (311
  in the third route).
* The edit legalizes with one procedure since the second route; it locks
  the same cells as the two copies it replaces.
