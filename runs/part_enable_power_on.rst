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

First layout of the ECO
-----------------------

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

Flat timing of the first layout (``scripts/flat_timing.tcl``, the four runs
of ``make flat-part-enable`` started by hand, two side by side) passed both
modes at SS and failed both at FF on one path:

.. code-block:: text

   Startpoint: u_part_4/buf_free$_SDFF_PN0_
   Endpoint: u_dispatch.buf_free_q[4]$_SDFF_PN0_
    390.98 ^ u_part_4/buf_free$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
    465.63 v u_part_4/output5641/Y (BUFx2_ASAP7_75t_L)
    500.08 v u_dispatch.buf_free_q[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
          -1.72   slack (VIOLATED)

Its sign-off with ``--record`` had passed 27 checks when the session ended,
and DRC, goals and record had not finished.

Hold at a partition output
--------------------------

The top's flow times a path out of a partition through the partition's FF
view. On the same path that view gives the ``buf_free`` output at 474.2 ps,
from a clock pin at 224.6 ps (OpenSTA on the first layout's final database
and SPEF, FF corner). Flat timing reaches the port at 465.6 ps, so the view
read the output 8.0 ps late and the top's flow saw +6.3 ps where flat timing
saw -1.7 ps. The view is written in a session of its own for each corner and
from constraints without port drivers, so neither known cause of a late
fast view applies. The difference was not traced further. The top's
capture register for this bit sits on a late leaf (clock at 502.0 ps), so
this is the one path out of a partition whose hold at the view was under
14.6 ps.

The edit now mends hold at every top endpoint that a partition output
launches (``flow/eco_part_output_hold.tcl``). A delay cell goes in front of
the endpoint pin while its hold on the view is under 15 ps, which is the
8.0 ps difference and the edit's own 5 ps margin, rounded up. SI pins and
endpoints inside a partition are left out. In the second layout it placed
two HB1xp67 cells at ``u_dispatch.buf_free_q[4]/D``:

.. code-block:: text

   eco partition output hold: u_part_4/buf_free -> u_dispatch.buf_free_q[4]$_SDFF_PN0_/D 7.3 ps
   eco partition output hold: u_part_4/buf_free -> u_dispatch.buf_free_q[4]$_SDFF_PN0_/D 14.2 ps
   eco partition output hold round 3: 0 endpoints under 15.0 ps
   edit repair   setup WNS   22.2 ps  TNS      0.0 ps  hold WNS    6.0 ps  cells 46309
   eco after     setup WNS    1.3 ps  TNS      0.0 ps  hold WNS    4.8 ps  cells 46309

Second layout
-------------

The second layout was built at 413f172 (``make -o build/evc_part/eco.odb
pe-gds``, 07:41 to 08:46 UTC, 12 threads). The edit added 326 cells and took
the wires off 126 nets, with 452 nets touched. The routed setup slack fell
from +2.9 ps to +1.3 ps at the same endpoint (``u_expand.small16_q``, a
released path of the rebuilt top). The ``aclk`` group's worst path, from
``rst_n`` into ``request_address[9]``, went from +2.9 ps to +5.0 ps.

.. image:: img/evc_inter_part_enable_1_1_1_spine.png
   :width: 500

The spine of the second layout, drawn from its GDS by ``make
build/evc_inter_part_enable/final.png``, with every added cell marked in red.

.. list-table:: Flat timing of the second layout (ps)
   :header-rows: 1

   * - run
     - verdict
     - setup
     - hold
   * - ``func`` SS
     - PASS
     - +1.3
     - +20.7
   * - ``func`` FF
     - PASS
     - +201.4
     - +3.4
   * - ``shift`` SS
     - PASS
     - +6,198.3
     - +20.7
   * - ``shift`` FF
     - PASS
     - +6,472.6
     - +3.4

In ``func`` at FF, ``buf_free`` of ``u_part_4`` now holds by 18.7 ps
(previously -1.7 ps). The worst hold at FF, +3.4 ps, lies inside the
partitions (``u_part_3``). The per-bit table of budgets and worst slacks in
every context is ``runs/flat_port_budget_part_enable_1_1_1.csv`` (``make
flat-port-table``, 8 contexts of 1,001 port bits). The gate-level power-on
runs (``make pe-power-on``) pass 6 of 6 ``gatesim`` items on this layout's
netlists, and ``make handoff-part-enable`` wrote its views with 10 read-backs
passing (manifest in ``runs/excerpts/release_1_1_1_handoff_manifest.txt``).

Sign-off
--------

The second layout was signed off with ``--record`` (``make -o
build/evc_part/eco.odb pe-signoff SIGNOFF_ARGS=--record TOP_THREADS=10``,
08:47 to 09:54 UTC, ``runs/excerpts/release_1_1_1_pe_signoff.txt``). 29
checks pass and one fails:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 1106 s
   PASS  drc          3 of 3 items passed, 3958 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 1110 (at most 850)
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL evc_inter_part_enable (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record

Its figures are the ECO configuration's rows in ``runs/signoff.csv``: setup
+1.3 ps at SS, hold +4.8 ps at FF, 635.1 mW, cell area 5,445 um2. The
``--release`` run was not started, because the ``goals`` check fails.

``scripts/def_net_changes.py`` on that run's ``frozen/start.def`` and
``frozen/final.def`` counts 326 new nets, 126 start nets whose connections
the edit changed, and 667 start nets with the same connections whose wires
the detailed router moved. Release 1.1 had 356 such nets on the released
top. The moved segments of 605 of the 667 lie within 10 um of an added
cell, and the farthest is 24.8 um away, so the router made room beside the
new cells as before, but disturbed almost twice as many neighbours on the
rebuilt top. The detailed route started from 3,322 violations in its first
iteration (the first layout: 3,279) and reached 0 in its sixth. The goal
allows 368 such moves. The first layout's count is not known, because its
sign-off stopped before ``goals``.

Held wires
----------

The third route kept the second layout's edit (``edit_repair.odb`` built at
413f172, unchanged) and held the other wires. ``flow/eco_hold_wires.py``
types every path of the 40,792 nets that still have their wires FIXED
instead of ROUTED; each wire is encoded again with the same calls and
checked to differ only in the path opcodes' type bits. The detailed router
reads a FIXED wire as fixed and routes the 538 nets without wires around it.
After the route the held wires are typed ROUTED again. The router still
moved FIXED wires where it met violations (below); special wires, which it
never moves, came next (section Special wires).

A first route with the flow's 65 router iterations was stopped after its
ninth at 97 violations (16:09 to 16:53 UTC), since each iteration mended
only a few. The tries below ran on 12 threads from 17:01 to 19:50 UTC. The
scripts changed between tries (commit 675fd34 holds them as they were after
the third), and the steps between tries were partly run by hand, so no
single ``make`` run repeats this route:

.. list-table:: Tries of the held route
   :header-rows: 1

   * - try
     - router iterations
     - violations left
     - then
   * - 1
     - 7
     - 108
     - the wires of the 123 nets in them removed (by hand: the loop's first
       version lost the escaped brackets of bus names)
   * - 2
     - 7
     - 97
     - the wires of the 67 nets in them removed, then 876 held nets in and
       within 1 um of the 103 violations of its sixth iteration typed ROUTED
   * - 3
     - 7
     - 92
     - 301 held nets in and within 1 um of the 92 violations typed ROUTED
   * - 4
     - stopped in its first iteration on DRT-1231 at
       ``u_axi.aw_address_q[6]``'s SE pin
     - --
     - the wires of that flop's 5 nets removed
   * - 5
     - 9
     - 0
     - routed

In the first try's sixth iteration, 53 of 128 violations lay in one spot
at the south edge (x 200 to 211 um, y 4 to 8 um), near which the edit
placed 3 cells (a hold buffer, a rebuffer and the ``aresetn`` sample
register), and 69 beside the 187 new cells at x 200 to 220 um, y 220 to
260 um. In the third try's sixth iteration all 96 lay in the south spot.
The second layout's route met violations in the same spot and cleared
them in its ninth iteration. The held route's database reads setup +0.4 ps
and hold +5.3 ps (flow report).

It gained nothing. ``scripts/def_net_changes.py`` on the start DEF and this
route's ``final.def`` counts 326 new nets, 126 start nets with changed
connections and 666 moved nets, 1,118 in all (the second layout: 667 moved,
1,119 in all by the same script; sign-off counted 1,110). Comparing the
wires in the databases, 632 held nets changed, all among the 1,292 that the
tries freed, and none of those that stayed held: the router moved about
half of the nets that it was given. No sign-off ran on this route.

``make PE_HOLD_WIRES=fixed`` (named ``PE_HOLD_WIRES=1`` until the next
section's commit) builds the held route with the loop as it stands
(a try of up to 25 iterations, then the held nets in and within
``PE_FREE_HALO`` um of the violations freed); by default the flow routes as
for the second layout. A ``make`` run with ``PE_HOLD_WIRES=1
PE_FREE_HALO=0``, which frees only the nets whose wires touch a violation,
was started at 19:57 UTC. Its first try repeated the first route's
counts through the ninth iteration (97 violations) and read 96 after the
tenth, the first "guides tiles" iteration, at 20:49 UTC; it was stopped
there, with the session's end, and its result is not known.

Special wires
-------------

The router moves no shape of a special net, so the fourth route held the
other wires as special ones, on the same edit (``edit_repair.odb`` built
at 413f172). ``flow/eco_special_route.py hold`` makes each of the 40,792
nets that keep their wires special, with every segment, via and patch of
its wire as a special box of the same layer and extent (checked shape for
shape against the wire's path iterator and its patch opcodes), and takes
away its guides, which the router otherwise reads as unconnected
(DRT-0218). The 538 nets without wires stay ordinary and are the only ones
routed. ``splice`` copies the routed nets' wires into the edit, opcode for
opcode, so that the held nets keep their wires word for word; ``free`` and
``unblock`` make held nets ordinary again, with the wire and guides of the
edit, for a next try. Each try reads the route database as DEF and guides
(the ``def`` step of ``flow/eco.tcl``).

All tries ran by hand, with the steps of the make loop but with the
settings changed between them, so no ``make`` run repeats them; ``make
PE_HOLD_WIRES=special`` runs the loop and was not run as a whole. Times
are UTC on 28 and 29 December:

.. list-table:: Tries of the special-wire route (24 router iterations each)
   :header-rows: 1

   * - try
     - start
     - threads
     - violations left
     - notes
   * - 1, from the database
     - 21:31
     - 12
     - 189 (141 at the 13th iteration)
     - routed, then crashed writing its access points to the database
       (signal 11 in ``dbITerm::setAccessPoint``, from the router's access
       point update), so nothing was kept
   * - 1, from DEF and guides
     - 21:55
     - 7
     - 164, on 135 nets
     - no crash; 98 violations at x 200 to 220 um, y 0 to 20 um (the
       south-edge spot), 60 at x 200 to 220 um, y 220 to 260 um; the start
       of the second try 2
   * - 1, from the database with its 23,219 stored access points removed
     - 21:55
     - 7
     - 185, on 158 nets
     - no crash either; the start of the first try 2
   * - 2, the 93 held nets named in violations freed
     - 22:34
     - 7
     - 231, on 111 nets
     - first stopped on DRT-1231 at ``u_axi.aw_address_q[6]``'s SE pin;
       ``unblock`` then removed the wires of that flop's 5 nets. The
       northern spot cleared, and 164 of 198 violations at the fifth
       iteration lay in the south-edge spot. 95 of the 97 freed nets
       changed.
   * - 2, the 381 held nets with a shape touching a violation freed
     - 22:34
     - 7
     - about 200 at the 22nd iteration
     - stopped there
   * - 3, from the first try 2, every held net with a shape in x 197 to
       216 um, y 0 to 12 um freed as well (2,212 freed in all)
     - 23:28
     - 12
     - 37, on 13 nets
     - 460 after its first iteration, 34 at the 11th; 1,030 of the 2,212
       freed nets changed

.. code-block:: text

   try 3, router report at its end (reports/edit_spr_drc.rpt)
        20 violation type: Minimum Cut
        10 violation type: Lef58EolKeepOut
         4 violation type: Metal Spacing
         2 violation type: Short
         1 violation type: Lef58SpacingEndOfLine

The south-edge spot is where the edit's changes crowd. The edit takes the
clock and scan enable of the ``aresetn`` sample register from the nearest
AXI slave register, so its 39-pin scan-enable net (``net38369``, driven by
``load_slew38371``) and a 10-pin ``aclk`` leaf (``clknet_4_5__leaf_aclk``)
lose their wires and must be routed again across the spot, beside the nets
that the edit's setup repair changed there (``rebuffer41521`` to
``rebuffer41523``, ``rebuffer42516`` and their nets). Of the cells in x 198
to 214 um, y 0 to 12 um, 127 have a pin on a net that the router must
route, and nearly 2,000 held nets have a shape on M1 there.

It gained nothing towards the goal. The edit's nets alone count 452 (326
new, 126 with changed connections), which leaves 398 moved nets under the
bound of 850. Freeing only the nets in violations did not converge in the
south-edge spot, and freeing the spot converged close to 0 but moved 1,030
nets. No layout of this route was finished and no sign-off ran on it. Its
third try, spliced into the edit with its 37 violations and read by the
``report`` step of ``flow/eco.tcl`` as a test of that step, gave setup
-12.6 ps at ``u_expand.small16_q`` and hold +5.8 ps (flow report; the
second layout's route read setup +1.3 ps).
``make PE_HOLD_WIRES=special`` keeps the method, off by default.

A trial that gave the 179 unrouted nets that exist in the start database
their start wires, as ordinary wires beside the special ones, so that the
router would only join the new pins to them, stopped after the first
router iteration on DRT-0206 (checkConnectivity) at 00:31 UTC on 29
December: the router does not complete a partly routed net.

The next step, an edit that takes the sample register's scan enable and
clock from nets outside the crowded spot and leaves the setup repair's
rebuffers out of it, is the third layout (next section).

Third layout
------------

The south-edge spot is crowded by what the second layout's edit changed
there. Its ``aresetn`` sample register sat at the port's input buffer (x
220 um), 14 um east of the AXI slave register whose clock leaf and 39-pin
scan-enable net it joined, and took its data from the net between the
port's hold buffer and input buffer. Its setup repair put three
rebuffers on AXI slave paths from ``rst_n`` that met timing in the start
database (1.2 to 29 ps of slack) but lay under the repair's 25 ps margin.
Counted by the centre of each net's moved segments
(``scripts/def_net_changes.py`` on the start DEF and the final DEF, with a
scratch tally by 20 um tiles), 460 of the second layout's 658 moved start
nets lie in x 160 to 220 um, y 0 to 40 um, where the edit placed 3 cells,
and 135 beside the dispatcher (x 160 to 240 um, y 180 to 280 um), where it
placed most of its 326.

``scripts/def_net_changes.py`` compared route segments with their leading
spaces, so a wire whose segments only came in another order counted as
moved. It now strips them; the second layout's count falls from 667 to
658 moved nets, 1,110 changed nets in all, which equals the sign-off's
count.

The edit now changes two things (commit 8fed988):

- The ``aresetn`` sample reads the northern net of the port's buffer tree
  (``net21862``, 19 loads centred at x 207 um, y 44 um), which carries
  ``aresetn`` through buffers only, and starts beside the AXI slave
  register nearest to that net's loads (``axi_rdata[24]``), whose leaf
  (``clknet_4_8__leaf_aclk``) and scan enable it joins. It joins the
  cheapest link among the shortest chains (``u_axi.aw_address_q[3]`` of
  ``scan_in[32]``). ``port_signal`` now also follows hold buffers.
- The first setup repair leaves out the endpoints that met setup in the
  start database and whose slack the edit did not change (within 0.5 ps
  on the start extraction; 23 endpoints). A second repair over every
  endpoint then swaps only Vt and size within the footprint and adds no
  cell. The margin stays at 25 ps.

The trials were run by hand, each in a scratch folder with the commands
of ``make pe-route`` (the edit, then the detailed route with no held
wires, at 12 threads), and counted on the routed database's DEF:

.. list-table:: Edits routed with every other wire free (ps, flow report of the routed database)
   :header-rows: 1

   * - edit
     - moved start nets (in the spot)
     - changed nets in all
     - setup
     - hold
   * - second layout (413f172)
     - 658 (460)
     - 1,110
     - +1.3
     - +4.8
   * - sample register beside the AXI register nearest to the input
       buffer (``axi_arready``), data after the input buffer, first repair
       leaving out unchanged endpoints, no second repair
     - 972 (773)
     - 1,426
     - -4.5 at ``request_address[8]``
     - +6.6
   * - as committed (8fed988)
     - 519 (333)
     - 971
     - +2.8
     - +6.9

In the first trial the register landed 8 um from its neighbour, still in
the spot, and its data net's placement estimate changed every path behind
the ``aresetn`` tree, so the repair still rebuffered three AXI nets there.
``request_address[8]``, left out of its repair at +3.2 ps, read -4.5 ps
once routed, because the router moved its neighbours; hence the second
repair, which keeps such endpoints at the margin without new nets. Two
further trials that started beside it (the committed register with the
second layout's repair, and the second layout's register with the new
repair) were stopped in their routes, since three routes at 5 threads
held 45 of the 47 GB of memory, so what each change gains alone is not
known.

With the committed edit, 2 added cells lie in the spot, and the start
nets that it still routes there are the ones that the ``PART_EN`` decode
and read-back read: the outputs of ``request``, ``acknowledge``,
``request_write`` and ``request_address`` bits 2 and 4 to 7, which sit at
y 3 to 8 um while the decode sits beside ``acknowledge_error`` at y 42 um
with the other address bits and the loads that those nets had already.
333 moved nets remain in the spot.

The special-wire route of the committed edit (``make PE_HOLD_WIRES=special``,
7 threads) made 40,767 nets special and routed 563. Its first try ended
with 176 violations after 24 iterations, 87 of them in x 200 to 220 um, y 0
to 20 um at the 15th. The make loop's halo of 1 um then freed 2,839 held
nets, and it was stopped there, since about half of the freed nets moved
in the earlier tries. The same try from a scratch copy, freeing only the
65 held nets named in violations, read 133 violations after 16
iterations of its second try and was stopped, as in the second layout's
tries.

The layout that ``make`` builds from the committed scripts is the
committed edit with the default route: the scratch folder's edit and
route databases were copied into ``build/evc_inter_part_enable`` and
``make -o build/evc_inter/final.odb -o build/evc_part/eco.odb -o
build/evc_inter_part_enable/edit_repair.odb -o
build/evc_inter_part_enable/edit.odb PE_THREADS=8 pe-gds`` ran the finish
and GDS stages (05:46 to 05:49 UTC). ``make PE_THREADS=12 pe-route`` runs
the same route as the scratch folder's.

Its sign-off with ``--record``, its flat timing and its own checks were
started, and the machine was replaced before their reports were read, so
none of them is known. Its picture is
``runs/img/evc_inter_part_enable_1_1_1_third_spine.png``. At 971 changed
nets the third layout would still fail ``goals`` (at most 850).

Fourth layout: the top laid out anew
------------------------------------

No edit of the three layouts met the ECO's bound of 850 changed nets, and
the machine that held their databases was replaced on 29 December, so every
level had to be built again in any case. Release 1.1.1's top is therefore
laid out anew from the patched copy, the other repair that the ECO's
configuration leaves open (commits 3996063 and b60fda0):

- A new level, ``evc_inter_1_1_1`` (``flow/release_1_1_1.mk``), runs
  release 1.0's top flow on the synthesis of the patched copy (the copy
  that the ECO's ``equiv`` and benches use) around the released partition.
- Its settings (``flow/evc_inter_1_1_1_config.tcl``) are release 1.0's
  top settings but for the two ECO rounds, which repair setup to 20 ps
  instead of 5 ps, because the rebuilt release 1.0 top lost 16.3 ps between
  its second round's estimate (+5.6 ps) and its route (-10.7 ps). Hold
  repair keeps its own guard of 5 ps on setup (``eco_hold_setup_margin``,
  which defaults to the setup margin, so release 1.0's rounds are
  unchanged).
- Its sign-off configuration (``signoff/evc_inter_1_1_1.toml``) includes
  the locked top limits unchanged and has no ECO goals. Its ``[frozen]``
  table holds the ports, pins, pin order and outline to release 1.0's top
  floorplan database, so the block still drops into the SoC floorplan.
- ``make signoff``, CI's bench, early and power-on steps and ``make
  handoff`` use this level. The ECO's scripts stay in the tree (``make
  pe-gds`` and the sign-off ``make pe-signoff``), outside them.

The released runs, release 1.1's runs and the power-on runs pass on the
patched copy under the new configuration (``make mend-bench-released
mend-bench mend-bench-power-on``: 16, 16 and 7 bench items), and its early
run on the synthesis passes (``make ci-early-1-1-1``: 4 checks).

The layout is built from a clean clone of commit 5ef2824 with an empty
build folder (``make part-views part-gds``, then ``make mend-gds
mend-final`` and ``make top-floorplan``, each with the make defaults: 8
threads for the partition's back end, 12 for the top's from its clock tree
on), on the machine of the afternoon of 30 December, which replaced the one of
the night before.
An earlier build of the same commits on the machine before reached the top's
detailed route and was lost with it.

The partition follows run *Partition Fifth Layout* through global route
(49,854 cells at +7.3/+4.8 ps after the clock tree, 53,517 cells at
+11.3/+5.6 ps after global route) and parts from it in detailed route,
where the routed database reads +25.5 ps setup and -0.2 ps hold with 2 slew
pins and 57,422 cells (record +24.4 and +1.6). After the ECO round it
reads +27.6 ps and +7.0 ps with 53,552 cells, against the record's +26.8
and +8.9 with 53,562. These are the figures of the partition rebuilt on a
new machine in the run table (row *release 1.0 rebuilt on a new machine*),
so the rebuild gives one of two layouts depending on the machine; the
cause was not traced. The route took 100 minutes and the ECO round's route
97 (14:57 to 19:03 UTC for the whole partition, views and GDS included).

The partition's sign-off with ``--release`` (``make part-signoff
SIGNOFF_ARGS=--release BACKEND_THREADS=3``): **SIGNOFF PASS** with 29 checks
passing and ``record`` 15 of 15: setup +27.6 ps, hold +7.0 ps, 77.3 mW. It
ran from the working checkout on the same build folder, whose build inputs
are those of the clone. The layout's picture is
``runs/img/evc_part_release_1_1_1_build.png``.

The new top, on this partition:

.. list-table:: The new top by stage (ps; setup at SS, hold at FF, the flow's own reports)
   :header-rows: 1

   * - stage
     - release 1.1.1 top
     - the same commits, earlier build (lost)
     - release 1.0 top
   * - placement
     - +7.4, +0.3, 32,734 cells
     - +1.4, +0.4, 32,715 cells
     - +6.5, +0.4, 32,632 cells
   * - clock tree
     - +6.3, +5.0, 38,414 cells
     - +2.3, +5.0, 37,939 cells
     - +7.5, +5.0, 37,531 cells
   * - global route
     - +13.8, +5.8, 39,303 cells
     - +13.1, +5.0, 38,822 cells
     - +2.2, +9.5, 38,331 cells

After global route the worst endpoints are the expander's window registers
(``u_expand.u_window.words0_q[7]``, 24 levels from ``sub_height_q``, and
``chroma_range_y_q[5]``, 31 levels from ``bound_list``). The chains are
stitched at 1,310, 1,311, 1,310 and 1,311 stages. Stage lines are in
``runs/excerpts/release_1_1_1_new_top.txt``.

The detailed route (19:44 to 20:48 UTC, 61 minutes at 12 threads) ended
with no violation. The first ECO round's extraction reads setup +9.2 ps
and hold -9.7 ps with 46,192 cells, fill included, before its repair. The
two ECO rounds (which repair setup to 20 ps and hold), the finish, the
sign-off with ``--release``, flat timing, the own checks, the power-on runs
on the netlists and the hand-off have not run on this layout; the first
round was stopped in its repair by the end of the session.

Own checks on the second layout
-------------------------------

``make -o build/evc_part/eco.odb -o own-checks own-checks-pe`` (the second
``-o`` holds release 1.0's own checks, whose IR sum needs the rebuilt
release 1.0 top's sign-off report, which was not run on this machine):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - Vt mix
     - SLVT 2,406 of 39,420 standard cells (6.1%), limit 25%
   * - scan shift
     - 36 chains shift through their described stages (2,395 cycles)
   * - four-state reset
     - no control output unknown after its reset in 3 runs
   * - fill latency
     - worst 5 cycles over 544 row-4 beats, limit 5
   * - left-out partitions (``scripts/check_part_quiet.sh``)
     - 8 runs pass
   * - IR sum with the rebuilt partition
     - VDD 2.567%, VSS 1.963%, limit 3%
   * - floorplan and scan targets, final database
     - pass

What is open
------------

- The new top (section Fourth layout), built from a clean clone of 5ef2824,
  is routed with no violation on a partition that passes sign-off with
  ``--release``. Its ECO rounds, finish, sign-off, flat timing, own checks,
  power-on runs on the netlists and hand-off remain, so release 1.1.1 is
  not signed off.
- The ECO's ``goals`` fails on ``nets_rerouted`` (1,110 for the second
  layout, at most 850; 971 for the third, not signed off).
  Holding the other wires moved as many (666, section Held wires), and
  holding them as special wires either left violations in one crowded spot
  at the south edge or, with that spot freed, moved 1,030 nets (section
  Special wires). The edit routes a 39-pin scan-enable net and an ``aclk``
  leaf again across that spot, because the ``aresetn`` sample register
  takes its scan enable and clock from the nearest AXI slave register; an
  edit that avoids this was not tried.
- The ECO sits on release 1.0 as rebuilt on this machine, whose top misses
  setup by 10.7 ps before the edit (the edit's repair closes it at +1.3 ps).
  Why the partition's rebuild parts from its record after global route was
  not traced, nor why the partition's FF view reads ``buf_free`` 8.0 ps
  later than flat timing. The view is written in a session of its own
  corner and without port drivers. Two trial views written from the
  partition's functional constraints without the 8 ps hold uncertainty,
  and without the timing derates, came out byte for byte equal to the
  flow's FF view (29 December, ``flow/abstract.tcl`` with ``VIEW=ff`` and a
  scratch ``VIEW_DIR``), so the view carries neither, and the difference
  comes from neither.
- No clean-clone build of release 1.1.1 has run.
