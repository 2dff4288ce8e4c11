=============================
Junagadh-MC Integration Notes
=============================

Junagadh-MC is delivered as one hard block, ``evc_inter``, of 425.952 x
552.420 um (run *Top Level: Fourth Layout*). It holds eight copies of the
prediction partition ``evc_part`` (181.872 x 130.140 um, run *Partition
Fifth Layout*) in four rows on either side of a 60 um spine. The west
copies are placed as drawn and the east copies mirrored about the vertical
axis. The inputs from motion-vector derivation and from the frame fetch
unit, the AXI4-Lite port, the clocks, the resets and scan all enter at the
south end of the spine, and the prediction port to reconstruction leaves at
the north end. The neighbours are best placed at the matching ends, because
the time they have outside the block is fixed by the port budgets in the
*Junagadh-MC Specification*, section Clocking.

The delivered layouts are the partition's fifth (run *Partition Fifth
Layout*) and the top's fourth, which was placed and routed on the
partition's fifth-layout views (run *Top Level: Fourth Layout*). Both
levels give SIGNOFF PASS in their recorded sign-off runs, and flat timing
of the pair passes in all eight contexts (run *Fourth Flat Timing*). These
layouts are release 1.0: one ``make signoff`` from a clean clone rebuilt
both byte for byte and gave SIGNOFF PASS with ``--release`` at both levels
(run *Release 1.0: Clean Build*). Every figure below names the run it comes
from.

Clocks
======

``clk`` runs at 1.0 GHz and ``aclk`` at 500 MHz. The SoC must divide
``aclk`` from ``clk`` so that every rising edge of ``aclk`` coincides with a
rising edge of ``clk`` at the block's pins. The block's constraints time the
two clocks together with zero skew at the pins and no synchronizer between
them. Any skew that the SoC adds between the two pins therefore counts
against the setup and hold uncertainty of every path between the domains.
The AXI4-Lite ports are timed against ``aclk``, and every other functional
port against ``clk``. The constraints drive every input, the clock ports
included, with a ``BUFx2`` from an ideal edge and load every output with
5 fF, so the block's timing assumes an edge at each pin no slower than
such a driver gives.

Each level builds its own tree. The top balances its own ``clk`` registers
against the partitions' registers, and ``aclk`` against the ``clk``
registers that exchange data with it. The table gives the insertion delays
from the top's final clock report of run *Top Level: Fourth Layout*, which
used the partition's fifth-layout views (run *Partition Fifth Layout*).
``make top-final`` writes that report to
``build/evc_inter/reports/final_clock.txt``, and the run record quotes only
its SS figures.

.. list-table::
   :header-rows: 1

   * - corner
     - top ``clk`` registers, mean
     - top ``aclk`` registers, mean
     - partition ``clk`` pins
     - inside a partition
     - partition registers, mean
   * - SS
     - 673.5 ps
     - 675.0 ps
     - 362.7 to 418.9 ps
     - 263.0 ps
     - 655.1 ps
   * - TT
     - 513.0 ps
     - 508.6 ps
     - 280.7 to 323.4 ps
     - 204.6 ps
     - 507.4 ps
   * - FF
     - 424.2 ps
     - 414.6 ps
     - 235.0 to 270.5 ps
     - 171.7 ps
     - 425.0 ps

The latency inside a partition is the mean of the minimum and maximum clock
tree paths of its timing view at that corner. Where the two domains meet,
the capture clock arrives between 18.6 ps before and 21.7 ps after the
launch clock over the three corners, within the 30 ps that the
specification allows. The top's timing models carry the whole insertion
delay as clock tree paths, so the SoC can balance its own registers against
them.

Resets
======

Both resets are synchronous and active low. Each must be asserted and
released on a rising edge of its own clock, with the clocks running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 4 ``clk`` cycles
     - the whole core, its configuration, status and counters
   * - ``aresetn``
     - 2 ``aclk`` cycles
     - the AXI slave and its handshake with the core

At power-on, ``rst_n`` and ``aresetn`` must be low together for at least two
``aclk`` cycles, so that ``PART_EN`` starts at 0xFF.

``rst_n`` reaches every flip-flop through two registers. The first,
``reset_south_q``, sits beside the pin at the south end of the spine and
feeds six registers: one beside the partition pins of each row,
``reset_top_q`` for the top's logic in the south and middle of the spine,
and ``reset_north_q`` beside row 4 for the job stages J1 and J2, the fill
stage S2, the collector and the collector's row 3 and row 4 stages. The
whole core therefore enters and leaves reset two edges after the pin. The
descriptor, fill and prediction handshakes drop at the second edge at which
``rst_n`` is sampled low, one edge before the logic behind them, and are
released together with that logic.

Take edge 0 as the first ``clk`` edge at which ``rst_n`` is sampled high
again. The first transfer after a reset can then be taken at these edges:

.. list-table::
   :header-rows: 1

   * - ports
     - first accepted transfer
   * - ``desc_*``, ``fill_*``
     - ``clk`` edge 3. Note that ``fill_ready`` rises only once the first
       job has been dispatched, at least 20 cycles after its descriptor.
   * - AXI4-Lite after ``rst_n``, alone or with ``aresetn``
     - the third ``aclk`` edge after edge 0, which is ``clk`` edge 5 when
       ``rst_n`` rises between two ``aclk`` edges and edge 6 when it rises
       on an ``aclk`` edge
   * - AXI4-Lite after ``aresetn`` alone
     - the second ``aclk`` edge at which ``aresetn`` is sampled high

The AXI slave holds its ready signals low while the core is in reset, so an
access offered then waits. An access that the slave takes at the first
``aclk`` edge at which ``rst_n`` is low, or that it holds when ``rst_n``
falls, ends with SLVERR and is not performed, so software must repeat it
after the reset. The *Junagadh-MC Specification*, section Reset chain,
gives the whole sequence.

``aresetn`` alone clears only the AXI slave, and the core goes on with its
configuration. The two resets may be asserted together or alone and
released in either order. The frame fetch unit must be reset with
``rst_n`` and the AXI4-Lite master with ``aresetn``. Motion-vector
derivation and reconstruction must restart at a unit boundary after
``rst_n``, because units, jobs and tiles in flight are lost.

After ``rst_n`` the configuration has its reset values, and the block takes
descriptors at once for a 7680 x 4320 picture with refinement and early
termination on. For any other picture the descriptor source must wait until
software has written ``PIC_SIZE``.

Frame fetch unit
================

The fetch unit must send one window image per job, in dispatch order. That
is the order in which units are taken, and within a unit the order of its
jobs by 16x16 region, or by 8x8 quadrant for affine units with 4x4
subblocks. The fetch unit therefore repeats the block's vector derivation,
clipping, window clamp and window boxes as given in the *Junagadh-MC
Specification*, sections Vector derivation and Jobs, windows and tiles, and
it supplies the reference samples that lie outside the picture. The images
are packed into beats as given in the *Junagadh-MC Interface
Specification*, section Fill beat and window image, with ``fill_last`` on
the last beat of each job.

The block accepts a beat only while ``fill_ready`` is high. A beat accepted
at the port is written into the farthest partition's SRAM 5 cycles later,
which is the latency that the fetch unit's credit pool is sized for. At
full rate the fill port takes 34 beats every 52.5 cycles, 65% of the
cycles, and 53% at the 8K120 rate. After ``rst_n`` the fetch unit restarts
at a job boundary, with the first beat of the first job of the first unit
that the block takes after the reset. A ``fill_last`` that disagrees with
the block's own count is reported in ``STATUS.fill_err`` and ``ERR_JOB`` and
does not move the job boundary.

Descriptor source and reconstruction
====================================

Motion-vector derivation sends units in decode order, with an affine unit's
second beat as the next beat after its first. Units must be 8 to 128 luma
samples wide and high in powers of two, at positions that are multiples of 8,
and lie inside the picture (x + w at most the width, y + h at most the height).
A refined 16x16 unit takes one beat every 52.5 cycles at full rate, so gaps
in the descriptor stream are absorbed up to the 64 cycles of 8K120.

Reconstruction receives 4x4 tiles in each unit's tile order, with
``pred_last`` on the last tile of a unit, and places them from the unit's
size alone, since the port carries no position. At full rate it must take 24
tiles every 52.5 cycles, 46% of the cycles. It may hold ``pred_ready`` low at
any time. Each partition then keeps up to two jobs of tiles before it stops,
and the block stops taking descriptors and fill beats in turn.

Software
========

Software writes ``PIC_SIZE`` and ``CTRL`` while ``STATUS.idle`` is set, that
is between streams. A configuration write while the block is busy returns
SLVERR and is not performed, except a write that changes only ``CTRL.enable``,
which can pause and resume descriptor intake at any time. The error bits of
``STATUS`` are cleared by writing 1 to them, and the counters run freely and
wrap. Access latencies are given in the *Junagadh-MC Interface
Specification*, section Latencies.

Test modes and scan
===================

The block has two modes. In ``func`` the SoC's test controller must hold
``scan_en`` and ``scan_mode`` low. In ``shift`` both are high and both clock
ports run at 100 MHz with aligned edges, because the top's chains hold
registers of both domains. ``scan_en`` selects the scan input of every
scan flip-flop and enables every clock gate, and ``scan_mode`` opens the
gates on the scan outputs, which stay at 0 in ``func``. Outside the block
the scan ports have 30% of the 10 ns shift period. Only these two modes are
constrained and signed off, so a capture cycle with ``scan_en`` low and
``scan_mode`` high is not timed as a mode of its own.

There are 36 chains. ``scan_in[4p+k]`` and ``scan_out[4p+k]`` are chain k
of partition p (``u_part_p``), and bits 32 to 35 are the top's own four
chains, which hold the top's registers of both clock domains. The flow
stitches each level's chains by location. Seen from the level's scan ports,
its scan flip-flops are cut into four wedges of equal count, and each chain
runs out through one half of its wedge and back through the other, so that
it starts and ends near its own ports. The four chains of a level therefore
differ in length by one stage at most.

.. list-table::
   :header-rows: 1

   * - level
     - chains, by the block's scan ports
     - stages
     - run
   * - ``evc_part``
     - ``scan_in[4p]`` to ``scan_in[4p+2]``
     - 2,330 each
     - *Partition Fifth Layout*
   * - ``evc_part``
     - ``scan_in[4p+3]``
     - 2,331
     - *Partition Fifth Layout*
   * - ``evc_inter``
     - ``scan_in[32]`` to ``scan_in[34]``
     - 1,308 each
     - *Top Level: Fourth Layout*
   * - ``evc_inter``
     - ``scan_in[35]``
     - 1,309
     - *Top Level: Fourth Layout*

Each stage inverts, because the kit's scan flip-flop has an inverted output
only. A chain of odd length, such as ``scan_in[35]`` or the last chain of
each partition, therefore returns its pattern inverted. The order of the
flip-flops in every chain is handed over in ``scan/evc_part_chains.txt`` and
``scan/evc_inter_chains.txt``. The project's scan shift check (*Junagadh-MC
Project Checks*, section Scan shift) passes a pattern through each chain. It
passed on the final netlists of both delivered layouts (runs *Partition
Fifth Layout* and *Top Level: Fourth Layout*). The SRAMs are not in the
chains, and the registers beside them are.

Pins
====

Every signal pin of the block sits on the spine's south or north end, and
every signal pin of a partition on its spine-facing edge. Pins are spread
over every second track of their two layers in the order given, from west
to east on the block and from south to north on a partition, with every
bus from bit 0 up and the ``axi_*`` ports sorted by name.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layers
     - pins
   * - ``evc_inter``
     - south, across the spine
     - M5 and M7
     - ``desc_valid``, ``desc_ready``, ``desc_data``, ``axi_*``,
       ``fill_valid``, ``fill_ready``, ``fill_last``, ``fill_data[255:0]``,
       ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``,
       ``scan_mode``, ``scan_in``, ``scan_out``, ``fill_data[511:256]``
   * - ``evc_inter``
     - north, across the spine
     - M5 and M7
     - ``pred_valid``, ``pred_ready``, ``pred_last``, ``pred_data``
   * - ``evc_part``
     - spine edge (east as drawn, west in the mirrored copies), upper third
     - M4 and M6
     - ``fill_valid``, ``fill_last``, ``fill_data[255:0]``, ``job_valid``,
       ``job_ready``, ``job_data``
   * - ``evc_part``
     - spine edge, middle 30 um
     - M4 and M6
     - ``clk``, ``rst_n``, ``cfg_et_en``, ``stat_et``, ``stat_busy``, the
       scan pins in the order that ``flow/evc_part_config.tcl`` gives,
       ``buf_free``
   * - ``evc_part``
     - spine edge, lower third
     - M4 and M6
     - ``tile_valid``, ``tile_ready``, ``tile_last``, ``tile_data``,
       ``fill_data[511:256]``

The exact pin shapes, supply pins included, are in the LEF of each level,
and ``make pictures`` shows the signal pins.

Keep-out
========

The SoC's process-monitor network needs a 25 x 25 um keep-out on the spine,
centred on the third row of partitions from the south and with its east side
5 um inside the spine's east edge. In the final layout of run *Top Level:
Fourth Layout* it spans x = 212.952 to 237.952 um and y = 333.658 to 358.658
um from the block's south-west corner. The block places no cells there and
routes no signal there on M1 to M7. Only its power mesh on M8 and M9
crosses it.

The spine's through traffic at that latitude passes beside the keep-out
rather than through it: the fill beat from S1 to S2, the job word from J1 to
J2 and the tiles from the lower rows. These buses use the 30 um of spine
west of the keep-out and cross the row-3 partitions on M7, above their own
M6. Stage J1 sits in its own fence between the collector's row-3 stage and
the keep-out. The partitions' middle 30 um of pins hold only the clock, the
reset and quasi-static signals, because in row 3 that stretch faces the
keep-out.

Power
=====

The block's power mesh runs on M8 and M9 and lands on the partitions' M6
straps through M7. The SoC must feed each rail at bump sites on a 50 um
grid over the M9 straps, 88 per rail in eight columns of eleven. The
first VDD bump is centred at (37.951, 10.180) um from the block's
south-west corner and the first VSS bump at (41.522, 37.980) um, on the
neighbouring strap. One VDD column runs 4 um west of each west partition's
centre line and one 4 um east of each east partition's, because a
partition's current gathers there. Sign-off feeds each bump as a 16 um pad
along its strap. ``make top-bumps`` writes these feed points from the M9
straps into the top's sign-off configuration
(``flow/evc_inter_bumps.tcl``).

The static drop is at most 3% per rail from those bumps, and the SoC's own
drop up to the bumps is outside that budget. Because a cell inside a
partition sees both levels' drops, the 3% is shared, 1.0% for the partition
and 2.0% for the top.

.. list-table::
   :header-rows: 1

   * - rail
     - partition (limit 1.0%)
     - top (limit 2.0%)
     - sum (limit 3%)
   * - VDD
     - 0.82%
     - 1.75% at ``u_part_6``
     - 2.57%
   * - VSS
     - 0.56%
     - 1.41% at ``u_part_1``
     - 1.97%

The partition's drop is from run *Partition Fifth Layout* and the top's
from run *Top Level: Fourth Layout*, and the last column adds them. The
project's check that adds the two levels' sign-off figures passes on them
(run *Top Level: Fourth Layout*).

The block draws 634.6 mW at TT on the sustained workload (run *Top Level:
Fourth Layout*). Of this, sign-off takes 77.3 mW for each partition from
the partition's own run (run *Partition Fifth Layout*), 50.7 mW of it in the
SRAMs, which leaves about 16 mW for the top's own cells.

SRAM model
==========

The 64 window banks are the kit's ``fakeram_256x64``. Its views are an
abstract LEF, a single Liberty view that is typical only, and no layout, so
the SRAMs are empty cells in the GDS and must be replaced by real macros of
the same footprint and pins. Sign-off adds the specification's 3.5 mW for
every SRAM at full access rate to what the Liberty view gives on the
workload's activity (2.83 mW), so each SRAM counts about 6.3 mW in the power
and IR drop figures, 50.7 mW in a partition (run *Partition Fifth Layout*).
Those figures are therefore above what 3.5 mW alone would give. The
partition's constraints derate the SRAM's
cells by 10% both ways, because its view is typical only. All power, IR
drop and SRAM timing figures above therefore rest on that model and are
estimates.

Building the views
==================

Every view is built by ``make`` from a checkout and the installed tools.

.. list-table::
   :header-rows: 1

   * - command
     - what it builds
   * - ``make signoff``
     - both levels from the RTL to GDS, then the sign-off command on each
       level (``build/signoff/evc_part`` and ``build/signoff/evc_inter``)
       and the project's own checks on the final netlists. It takes hours.
       ``SIGNOFF_ARGS`` passes options such as ``--record`` to both sign-off
       runs.
   * - ``make part-gds part-views``
     - the partition alone: final database, netlist and parasitics, GDS,
       and the LEF and SS, TT and FF timing views that the top is built on
   * - ``make top-final top-gds``
     - the top on the partition's views: final database, netlist,
       parasitics, final clock report and the merged GDS (its own LEF and
       timing models come from ``make handoff``)
   * - ``make own-checks``
     - the project's own checks on both final databases (*Junagadh-MC
       Project Checks*)
   * - ``make handoff``
     - the hand-off views of both levels from their final databases, each
       read back by the tool that consumes it, and a manifest
   * - ``make pictures``
     - a picture of each level from its final DEF
   * - ``make flat-timing``
     - flat timing of both levels' final netlists and parasitics together,
       in ``func`` and ``shift`` at SS and FF (run apart from ``make
       signoff``), and with ``make flat-port-table`` the budget table of
       every partition port bit

``make handoff`` writes into ``build/handoff/``. ``BUILD`` names the build
folder that is read, ``HANDOFF_OUT`` the folder that is written and
``HANDOFF_RUN`` the run records that the manifest names:

.. code-block:: sh

    make handoff
    make handoff BUILD=/path/to/clone/build HANDOFF_OUT=out \
        HANDOFF_RUN="Partition Fifth Layout"

With the default ``BUILD=build`` the target first builds whatever stage is
missing. Every OpenROAD or KLayout session runs alone, with two threads,
because the top's database alone takes several GB. The manifest lists every
file's size and checksum, the commit that wrote the views, the build that
made the databases and the read-backs that passed.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``gds/evc_inter.gds``, ``gds/evc_part.gds``
     - the final GDS, each partition copy as an instance of the partition's
       cell, with the SRAMs as empty cells (black boxes)
     - KLayout: one top cell of the level's name, the outline equal to the
       abstract's size, no other empty cell, eight copies of ``evc_part``
       in the top
   * - ``lef/evc_inter.lef``, ``lef/evc_part.lef``
     - abstracts with the pins and every used layer blocked
     - OpenROAD, linked with the level above
   * - ``lib/evc_inter_{ss,tt,ff}.lib``, ``lib/evc_part_{ss,tt,ff}.lib``
     - timing models, one corner each
     - OpenROAD, linked with the level above, with the pins equal to the
       LEF's at every corner
   * - ``verilog/evc_inter.v``, ``verilog/evc_part.v``
     - netlists without supply pins, fillers and well taps
     - OpenSTA, with the SDC and SPEF
   * - ``verilog/evc_inter_pg.v``, ``verilog/evc_part_pg.v``
     - netlists with supply pins, with the well taps that tie the wells
     - OpenROAD, linked with the LEF and Liberty views, with every supply
       pin on the rail of its name (the link drops the SRAMs' supply pins,
       because the SRAM's Liberty view has none)
   * - ``spef/evc_inter.spef``, ``spef/evc_part.spef``
     - parasitics of the final extraction
     - OpenSTA, with every net that has a load annotated
   * - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - the constraints of each mode as plain SDC
     - OpenSTA, with no warning, clocks present, no unconstrained endpoint
       in ``func``, and the design timed
   * - ``scan/evc_inter_chains.txt``, ``scan/evc_part_chains.txt``
     - order of the flip-flops in every chain, head first
     - not read back

The partition's LEF and Liberty are linked into the top's netlist, as the
top used them. The top's own LEF and Liberty are linked into a netlist that
holds one instance of ``evc_inter`` with the top's ports. The project's SDC
places each port budget against the register nearest the mean clock arrival
of the layout, so the handed-over SDC is written by OpenSTA from the final
netlist and parasitics and names that register as a reference pin.

The top's timing models are written from its ``func`` constraints without
the port drivers, which ``write_timing_model`` would count into every arc.
The case analysis of ``scan_en`` and ``scan_mode`` is lifted before the
model is written, so the models keep the scan arcs (``scan_in`` setup and
``clk`` to ``scan_out``), and the SoC's own case analysis picks the mode.
The SoC's ``func`` constraints must then cut the setup check from
``scan_in[31:0]``, which reaches only the partitions' scan flip-flops that
``scan_en`` deselects inside the model, as the top's own constraints do for
the partitions.

``make pictures`` draws each level into ``build/evc_part/layout.png`` and
``build/evc_inter/layout.png`` (``PICTURE_DIR`` moves them). The pictures
show standard-cell placement, SRAMs, the partitions, the fences, the
keep-out and every pin as a tick on its edge, coloured by port group.

Release 1.1
===========

Release 1.1 adds the register ``PART_EN`` (0x024), which leaves chosen
partitions out of dispatch (*Junagadh-MC Interface Specification*, section
Partition enable). It is made as a functional ECO on release 1.0's top:
the released partition is used as it is, and the top keeps its outline, its
ports, their pins and their order, and the place of every release 1.0 cell
(the ``frozen`` check of its sign-off configuration). A floorplan built
around release 1.0 takes release 1.1 without change.

For the SoC, release 1.1 differs from release 1.0 in these points:

* ``PART_EN`` returns to 0xFF while ``rst_n`` and ``aresetn`` are low
  together (two ``aclk`` cycles are always enough), and keeps its value
  through either reset alone, so that a partition mapped out by software
  stays out. A power-on reset that holds both low together therefore
  leaves every partition enabled, and software that never writes
  ``PART_EN`` sees release 1.0's behaviour. After a power-on with the two
  resets apart, ``PART_EN`` keeps the value that it powered up with, except
  that 0 becomes 0xFF at the next ``clk`` edge. A read of 0x024 returns
  ``PART_EN`` in bits 7:0 where release 1.0 answered SLVERR.
* For that rule ``aresetn`` is also sampled by one flip-flop on ``aclk``
  inside the unit.
* The four top-level scan chains are longer: 1,311, 1,310, 1,310 and
  1,311 stages against release 1.0's 1,308, 1,308, 1,308 and 1,309. The
  partitions' chains are unchanged. The chain order is in
  ``scan/evc_inter_chains.txt`` of the hand-off.

``make handoff-part-enable`` writes the ECO top's views into
``build/handoff_part_enable`` with the released partition's, in the same set
and with the same read-backs as above. The figures of release 1.1 are in run
*Release 1.1: Clean Build*.

Release 1.1.1
=============

Release 1.1.1 corrects the power-on rule of ``PART_EN``: a register that
powers up at 0 becomes 0xFF at the next ``clk`` edge, so a power-on with the
resets apart always leaves at least one partition enabled. Its top is laid
out anew from the patched RTL with release 1.0's top flow, around the
released partition, instead of being edited from release 1.0's database.
For the SoC it differs from release 1.1 in these points:

* The outline, the ports, their pin shapes and their order stay those of
  release 1.0, which the ``[frozen]`` table of its sign-off configuration
  checks against release 1.0's top floorplan. The keep-out, the partitions'
  places and the bump sites are unchanged. The cells inside the spine are
  placed anew.
* The four top-level scan chains are stitched by location again: 1,310,
  1,311, 1,310 and 1,311 stages. The chain order is in
  ``scan/evc_inter_chains.txt`` of its hand-off.
* Clock insertion delays, drop and power come from its own layout, so the
  measured figures under `Clocks`_ and `Power`_ do not apply to it.

``make handoff-1-1-1``, which ``make handoff`` also runs, writes its views
into ``build/handoff_1_1_1`` with the released partition's, in the same set
and with the same read-backs as above. No layout of release 1.1.1 has passed
sign-off yet.

Release 1.2
===========

Release 1.2 is a faster grade of release 1.1, for 8K at 144 pictures per
second. It has release 1.1's function, but both levels are built again from
the RTL for a 1.1 GHz core clock, with ``PART_EN`` synthesized in rather than
added by an ECO (*Junagadh-MC Specification*, section 1100 MHz grade). For the
SoC it differs from release 1.1 in these points:

* ``clk`` runs at 1.1 GHz (0.909 ns) and ``aclk`` at 550 MHz (1.818 ns).
  ``aclk`` must still be ``clk`` divided by two, with each of its rising
  edges on a rising edge of ``clk`` at the block's pins. Scan shift stays at
  100 MHz on both clock ports.
* The throughput limit is one refined bi-predicted 16x16 job every 58 cycles,
  which covers 8K144. The partition's limit stays at 420 cycles per job.
* Each SRAM counts 3.85 mW at full access rate, the 3.5 mW of 1.0 GHz scaled
  to the clock.
* The resets and the scan ports in ``func`` keep half of their clock's period
  outside the block, now 455 ps for ``rst_n`` and scan and 909 ps for
  ``aresetn``.
* Chain lengths, clock insertion delays, drops and power come from the
  grade's own layouts, so the measured figures under `Clocks`_, `Test modes
  and scan`_ and `Power`_ do not apply to it. The chains keep their ports
  and their split into four per level.

Everything else that the SoC sees stays as in release 1.1:

* The outside budgets of the data and AXI4-Lite ports stay in ps (fill
  450 ps, descriptors 400 ps, prediction 500 ps, AXI4-Lite 1.0 ns).
* The block keeps release 1.0's outline of 425.952 x 552.420 um, its ports,
  their pin shapes and their order, which the ``[frozen]`` table of the
  grade's sign-off configuration checks. The keep-out, the partitions'
  places and the bump sites are unchanged, so a floorplan built around
  release 1.0 takes the grade without change.
* ``PART_EN`` behaves as in release 1.1, and its reset term still samples
  ``aresetn`` with one flip-flop on ``aclk``.
* The grade adds no stage to the reset chain, the descriptor intake or the
  AXI slave. The minimum reset lengths (4 ``clk`` and 2 ``aclk`` cycles) and
  the edges of the first accepted transfers after a reset are counted in
  cycles and stay as given under `Resets`_.

``make handoff-1100``, which ``make handoff`` also runs, writes the grade's
views into ``build/handoff_1100``, in the same set, under the same file names
and with the same read-backs as release 1.0's. The views are written with the
grade's settings and constraints. No layout of the grade has passed
sign-off yet, so this section gives no measured figure of the grade.
