Release 1.1.1: PART_EN Power-On Mend
====================================

Release 1.1 set ``PART_EN`` to 0xFF only while ``rst_n`` and ``aresetn``
were low together. The Integration Notes allow the two resets alone and in
either order, so after a power-on in which they never overlap the register
kept its power-up value. At 0 the dispatcher found no partition with a
credit: the unit took the first descriptors, ``desc_ready`` then stayed low,
``fill_ready`` never rose and no tile came, with ``STATUS.idle`` at 0 and no
error bit. A release 1.0 driver never writes ``PART_EN``, so it could not
recover.

The fix
-------

No write leaves ``PART_EN`` at 0, so that value can only come from
power-up. The partition-enable patch now also takes the set term while the
register holds 0 (``eco/part_enable/rtl.patch``, block "partition enable"
of ``evc_inter_regs.sv``), and the grade's patch carries the same term into
its next-value logic. A partition that software has mapped out still stays
out through either reset alone. Any other power-up value stays until both
resets are low together or software writes the register, which the
Integration Notes now state as the power-on rule.

In the ECO edit the NAND2 of both resets at the eight D inputs is replaced
by an AOI21 of both resets and two AND4 of the flops' inverted outputs, so
the edit adds three cells more than release 1.1's.

The bench
---------

``tb/evc_inter_power_on_tb.sv`` drives the sequence of the fault: from a
power-up start, ``rst_n`` low for 4 ``clk`` cycles, 3 cycles later
``aresetn`` low for 2 ``aclk`` cycles (or the other order), a read of
``PART_EN`` 8 cycles later, then the ``mixed`` case (30 units, 90 jobs,
1,338 tiles, translational and affine, 8x8 to 32x32) at full rate, each
tile checked in decode order. A start of zeros does not show the fault,
since the reset chain and the ``aresetn`` register then start in reset and
act as both resets together at the first edges. The runs therefore start
from Verilator's random state with a fixed seed, chosen from a scan of
seeds 1 to 400 on the unmended copy: 4 seeds power ``PART_EN`` up at 0 and
hang, 315 give other values and pass (8 of them with one partition), and 81
stop at 1 to 4 ns on an assertion of ``evc_inter_collect_row.sv`` before any
reset has acted.

.. code-block:: text

   PART_EN after power-on: 00000000
   ERROR edge 38: PART_EN reads 0 after power-on, so no partition takes jobs
   stall: desc_ready last high at edge 119, fill_ready at -1, 0 windows taken
   ERROR edge 20128: no progress for 20000 cycles with PART_EN 00000000: 1 of 44 descriptor beats, 0 of 2394 fill beats, 0 of 1338 tiles, STATUS 00000000
   BENCH FAIL

That is ``power_on_apart`` before the mend, in ``signoff run
signoff/evc_inter_part_enable.toml -D
design=designs/evc_inter_part_enable_power_on.json --only
lock,design,bench``; ``power_on_apart_aresetn_first`` fails the same way,
and so do both on the grade's copy (``designs/evc_inter_1100_power_on.json``
with ``signoff/evc_inter_1100.toml``). ``power_on_together`` passes from
the same start, reading 0xFF and delivering every tile in 4,114 cycles, so
the failure is the design's and not the bench's.

After the mend both configurations pass 7 of 7 bench items, and both apart
runs read ``PART_EN`` as 0xFF, which shows that their start still holds 0
(any other start value would read back as it is). Seeds 1 to 200 of
``power_on_apart`` on the mended copy: 163 pass, none fails, 60 read 0xFF,
and 37 stop on the same collector-row assertion before any reset. That
assertion is guarded by the port reset register, which itself starts
random, so it judges state from before the first reset. It is listed here
and not changed, because the released RTL stays as it is.

On the mended copies the locked benches and the earlier design files still
pass: the patched bench (``make pe-bench``), the released runs on it, the
grade's top in its three design files, ``make equiv-1100`` (6 of 6 top
proofs, 4 of 4 partition proofs) and ``scripts/check_part_quiet.sh`` on the
patched RTL. The mutant check of ``evc_inter_part_enable`` passes with the
survivors of release 1.1 (``--only mutants``, 1,190 s).

The layout
----------

The ECO edits the released top's final database, which a new machine
rebuilds with ``make``. That rebuild started from an empty ``build/``
(``make -j2 build/evc_inter/final.gds build/evc_part/final.gds``, 23:07 to
03:14 UTC) and did not reach the top's final database, so the edit, its
route, the ``--release`` sign-off, the power-on runs on the netlists, flat
timing, the own checks and the hand-off views of release 1.1.1 did not run.

The partition matches run *Partition Fifth Layout* through its global
route (49,854 cells and +7.3/+4.8 ps after the clock tree, 53,517 cells and
+11.3/+5.6 ps after global route, as recorded), then parts from it. Its
routed and extracted database reads +25.5 ps setup and -0.2 ps hold with 2
slew pins and 57,422 cells where the record has +24.4 ps, +1.6 ps, 2 and
57,422, and its ECO round ends with 53,552 cells against 53,562. The sign-off
of the rebuilt partition with ``--release`` passes (29 checks, ``record``
15 of 15 within 2%): setup +27.6 ps, hold +7.0 ps, drop 0.82%, port
registers 49.3 ps from the mean, power 77.3 mW, against the release's
+26.8 ps, +8.9 ps, 0.82%, 49.0 ps and 77.3 mW. The sources that these
stages read are those of the release but for two additions that apply only
to the grade (``flow/eco.tcl`` and ``flow/load.tcl``), so the difference
comes from the routed database or its extraction on this machine, and was
not traced further.

The top is placed on the partition's changed timing views and parts from
run *Top Level: Fourth Layout* from the start:

.. list-table:: The rebuilt top by stage (ps; setup at SS, hold at FF, the flow's own reports)
   :header-rows: 1

   * - stage
     - rebuilt
     - release 1.0
   * - placement
     - +7.0, +0.8, 32,594 cells
     - +6.5, +0.4, 32,632 cells
   * - clock tree
     - -9.8, -25.4, 37,914 cells
     - +7.5, +5.0, 37,531 cells
   * - global route
     - -71.9, -10.8, 38,919 cells
     - +2.2, +9.5, 38,331 cells
   * - routed and extracted
     - -81.9, -18.4, 13 slew pins
     - -10.7, -11.3

The worst paths after global route run from ``desc_data`` into
``u_expand.u_vector.point0`` and ``u_expand.unit_points12`` (3 levels, one
buffer), then ``u_expand`` into ``small16_q`` and ``small4_q``. The first ECO
round's setup repair stopped in its first iteration:

.. code-block:: text

   eco before   setup WNS  -81.9 ps  TNS   -701.4 ps  hold WNS  -18.4 ps  slew pins  13  cap pins   0  cells 45808
   [INFO RSZ-0094] Found 26 endpoints with setup violations.
   [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The stage lines of both levels are in
``runs/excerpts/release_1_1_1_rebuild.txt``.

The repair was run again outside the flow on a copy of the routed database.
With pin swaps left out it stopped in the same place. With buffer removal
left out it completed: 19 cells swapped to SLVT took setup from -81.9 ps to
+5.9 ps on the round's estimates, and hold came to +5.8 ps with 3 hold
buffers and 143 delay cells at SI pins. The buffer-removal move takes a
buffer out of a routed net and joins its two nets, and the incremental
global route then found no segment at one of the joined pins. The top's two
ECO rounds now pass ``ECO_KEEP_BUFFERS=1`` to ``flow/eco.tcl``, which then
calls ``repair_timing -setup`` with ``-skip_buffer_removal``. The partition's
ECO round and the grade's do not set it, so they repair as before.

With that setting the make went on from the routed database
(``make -o build/evc_part/eco.odb ...``, which holds the partition's
finished ECO round against the new content stamp of ``flow/eco.tcl``):

.. code-block:: text

   first round   eco after    setup WNS  -22.2 ps  TNS    -40.5 ps  hold WNS    6.2 ps  slew pins   0  cap pins   0  cells 45971
   second round  eco before   setup WNS  -22.2 ps  ...
                 eco repair   setup WNS    5.6 ps  TNS      0.0 ps  hold WNS    5.2 ps  slew pins   0  cap pins   0  cells 45983
                 eco after    setup WNS  -10.7 ps  TNS    -10.7 ps  hold WNS    2.9 ps  slew pins   0  cap pins   0  cells 45983

The second round's route stopped once on DRT-1231 at
``u_axi.aw_address_q[6]/SE`` and passed on its second try. The one failing
endpoint of the rebuilt top is ``u_expand.small16_q`` (28 levels from
``u_expand.state_q[0]``), the cone that release 1.0 closed at +13.6 ps.
Release 1.0's top ended at +7.6 ps and +8.0 ps, so the rebuilt top misses
setup by 10.7 ps before the ECO of release 1.1.1 starts on it.

The ECO of release 1.1.1
------------------------

The edit ran on that top's final database (``make -o build/evc_part/eco.odb
build/evc_inter_part_enable/final.gds``, at 12 threads). It added 324 cells
(release 1.1: 327) and took the wires off 125 nets, with 449 nets touched.
Its local repair reads the whole block, so it also repaired the rebuilt
top's one failing endpoint:

.. code-block:: text

   edit start    setup WNS  -10.7 ps  TNS    -10.7 ps  hold WNS    2.9 ps
   edit edit     setup WNS  -10.7 ps  TNS    -10.7 ps  hold WNS  -48.4 ps  cells 46190
   edit repair   setup WNS   22.2 ps  TNS      0.0 ps  hold WNS    6.0 ps  cells 46307
   eco after     setup WNS    2.9 ps  TNS      0.0 ps  hold WNS    4.8 ps  cells 46307

The last line is the routed and extracted database. Every later step was
run with ``make -o build/evc_part/eco.odb``, since the new content stamp of
``flow/eco.tcl`` makes the partition's finished ECO round look stale. A
first start of the sign-off, the power-on runs and the hand-off without
that flag, three makes side by side, each began the partition's ECO round
again. They were stopped in its repair step after overwriting its
intermediate ``eco_before.spef``. The partition's ``eco.odb``, final
database, views and GDS were not rewritten (their dates stay at 01:41 to
01:45).

.. image:: img/evc_inter_part_enable_1_1_1_spine.png
   :width: 500

The spine of the release 1.1.1 top, drawn from its GDS by ``make
build/evc_inter_part_enable/final.png``, with every added cell marked in red.

Checks on the ECO top
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - power-on runs on the synthesis and the final netlist (``make
       pe-power-on``)
     - ``gatesim`` 6 of 6 items pass (the three runs on both netlists); the
       pending row removed before this run
   * - Vt mix
     - SLVT 2,406 of 39,418 standard cells (6.1%), limit 25%
   * - scan shift
     - 36 chains shift through their described stages (2,395 cycles)
   * - four-state reset
     - no control output unknown after its reset in 3 runs
   * - fill latency
     - worst 5 cycles over 544 row-4 beats, limit 5
   * - left-out partitions (``scripts/check_part_quiet.sh``)
     - 8 runs pass
   * - floorplan and scan targets, final database
     - pass
   * - hand-off views (``make handoff-part-enable``)
     - 10 read-backs pass; manifest in
       ``runs/excerpts/release_1_1_1_handoff_manifest.txt``

The manifest says "with local changes": the hand-off ran at commit 7ed06fd
while this record and a comment of the sign-off configuration were being
edited, and neither is read by the hand-off steps.

Flat timing
-----------

Flat timing of the ECO top with the rebuilt partition in all eight
contexts (``scripts/flat_timing.tcl``, the four runs of ``make
flat-part-enable`` started by hand, two of them side by side):

.. list-table::
   :header-rows: 1

   * - run
     - verdict
   * - ``func`` SS
     - PASS
   * - ``shift`` SS
     - PASS
   * - ``func`` FF
     - FAIL: setup +202.4 ps, hold -1.7 ps at one top endpoint
   * - ``shift`` FF
     - FAIL: hold -1.7 ps on the same path

.. code-block:: text

   Startpoint: u_part_4/buf_free$_SDFF_PN0_
   Endpoint: u_dispatch.buf_free_q[4]$_SDFF_PN0_
   ...
          -1.72   slack (VIOLATED)

The failing path runs from ``u_part_4``'s ``buf_free`` register into the
top's sample register, a path between the levels that flat timing sees with
the partition's own clock tree and parasitics and the top's sign-off sees
through the partition's FF view. Release 1.1's flat timing passed on this
path. It has no fix yet. The per-bit table of budgets and worst slacks in
every context is ``runs/flat_port_budget_part_enable_1_1_1.csv``
(``make flat-port-table``, 8 contexts of 1,001 port bits).

Sign-off
--------

The ECO top's sign-off ran with ``--record`` (``make -o build/evc_part/eco.odb
pe-signoff SIGNOFF_ARGS=--record``), since a release run compares its figures
with rows that release 1.1's layout wrote. By 06:49 UTC 27 checks had
passed and none had failed (``runs/excerpts/release_1_1_1_pe_signoff.txt``),
among them ``slack`` (30 of 30), ``clocks``, ``electrical``, ``frozen``,
``equiv``, ``gatesim``, ``bench``, ``mutants``, ``ir``, ``routing`` and
``lvs``; DRC, goals and record were still running. Its verdict is not in this
record.
