=============================
Junagadh-MC Integration Notes
=============================

Junagadh-MC is delivered as one hard block, ``evc_inter``, of 426.0 x 552.4
um (run *First Placement, Both Levels*). It holds eight copies of the
prediction partition ``evc_part`` (181.9 x 130.1 um) in four rows on either
side of a 60 um spine. The west copies are placed as drawn and the east
copies mirrored about the vertical axis. The inputs from motion-vector
derivation and from the frame fetch unit, the AXI4-Lite port, the clocks,
the resets and scan all enter at the south end of the spine, and the
prediction port to reconstruction leaves at the north end. The neighbours
are best placed at the matching ends, because the time they have outside
the block is fixed by the port budgets in the *Junagadh-MC Specification*,
section Clocking.

The block is not signed off yet. The figures below come from the last
layouts of both levels, built by ``make`` from a clean clone (runs
*Partition Third Layout* and *Top Level: Second Layout*), and each names its
run. Those layouts were built before the ``rst_n`` chain and the staged job
bus described in the specification, so their views show the earlier reset
path and job bus.

Hand-off views
==============

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/``, reads each one back with the tool that consumes it,
and writes a manifest with every file's size and checksum, the commit that
wrote the views and the build that made the databases. ``BUILD`` names the
build folder that is read and ``HANDOFF_OUT`` the folder that is written:

.. code-block:: sh

    make handoff
    make handoff BUILD=/path/to/clone/build HANDOFF_OUT=out \
        HANDOFF_RUN="Partition Third Layout; Top Level: Second Layout"

With the default ``BUILD=build`` the target first builds whatever stage is
missing. Every OpenROAD or KLayout session runs alone, with two threads,
because the top's database alone takes several GB.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - read back by
   * - ``gds/evc_inter.gds``, ``gds/evc_part.gds``
     - the final GDS, each partition copy as an instance of the partition's
       cell; the SRAMs are empty cells (black boxes)
     - KLayout: one top cell of the level's name, the outline equal to the
       abstract's size, no other empty cell, eight copies of ``evc_part``
       in the top
   * - ``lef/evc_inter.lef``, ``lef/evc_part.lef``
     - abstracts with the pins and every used layer blocked
     - OpenROAD, linked with the level above
   * - ``lib/evc_inter_{ss,tt,ff}.lib``, ``lib/evc_part_{ss,tt,ff}.lib``
     - timing models, one corner each
     - OpenROAD, linked with the level above; the pins must equal the LEF's
       at every corner
   * - ``verilog/evc_inter.v``, ``verilog/evc_part.v``
     - netlists without supply pins, without fillers and well taps
     - OpenSTA, with the SDC and SPEF
   * - ``verilog/evc_inter_pg.v``, ``verilog/evc_part_pg.v``
     - netlists with supply pins, with the well taps that tie the wells
     - OpenROAD, linked with the LEF and Liberty views: every supply pin on
       the rail of its name, except the SRAMs', which the link drops
       because the SRAM's Liberty view has no supply pins
   * - ``spef/evc_inter.spef``, ``spef/evc_part.spef``
     - parasitics of the final extraction
     - OpenSTA: every net with a load annotated
   * - ``sdc/LEVEL_func.sdc``, ``sdc/LEVEL_shift.sdc``
     - the constraints of each mode as plain SDC
     - OpenSTA: no warning, clocks present, no unconstrained endpoint in
       ``func``, and the design timed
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

``make pictures`` draws each level from its final DEF into
``build/evc_part/layout.png`` and ``build/evc_inter/layout.png``:
standard-cell placement, SRAMs, the partitions, the fences, the keep-out and
every pin as a tick on its edge, coloured by port group.

Clocks
======

``clk`` runs at 1.0 GHz and ``aclk`` at 500 MHz. ``aclk`` must be divided
from ``clk`` so that every rising edge of ``aclk`` coincides with a rising
edge of ``clk`` at the block's pins. The block's constraints time the two
clocks together with zero skew at the pins and no synchronizer between them,
so any skew that the SoC adds between the two pins counts against the setup
and hold uncertainty of every path between the domains. The AXI4-Lite ports
are timed against ``aclk``, and every other functional port against
``clk``. In scan shift both clock ports must run at 100 MHz with aligned
edges, because the top's chains hold registers of both domains.

Each level has its own tree. The top balances its own ``clk`` registers
against the partitions' registers, and ``aclk`` against the ``clk``
registers that exchange data with it. The insertion delays of the top's
second layout, from its final clock report (run *Top Level: Second
Layout*):

.. list-table::
   :header-rows: 1

   * - corner
     - ``clk`` registers, mean
     - ``aclk`` registers, mean
     - partition ``clk`` pins
     - inside a partition
     - partition registers, mean
   * - SS
     - 687.7 ps
     - 693.1 ps
     - 370.4 to 442.7 ps
     - 266.1 ps
     - 675.5 ps
   * - TT
     - 527.4 ps
     - 523.6 ps
     - 284.8 to 341.3 ps
     - 208.6 ps
     - 523.7 ps
   * - FF
     - 438.9 ps
     - 427.7 ps
     - 237.5 to 285.6 ps
     - 175.9 ps
     - 439.0 ps

The latency inside a partition is the mean of the minimum and maximum clock
tree paths of its timing view at that corner. At SS the registers where the
two domains meet lie within 27.5 ps of each other (limit 30 ps). The top's
timing models carry the whole insertion delay as clock tree paths, so the
SoC can balance its own registers against them.

Resets
======

Both resets are synchronous and active low, and each must be asserted and
released on a rising edge of its own clock, with the clocks running. The
minimum lengths are those of the *Junagadh-MC Specification*, section
Resets:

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

``rst_n`` reaches every flip-flop through two registers, one at the south
end and one beside each row, so the whole core leaves reset two edges after
the pin. The descriptor, fill and prediction handshakes drop at the first
edge at which ``rst_n`` is sampled low. With edge 0 the first ``clk`` edge
at which ``rst_n`` is sampled high again, the first descriptor or fill beat
can be taken at edge 3. The AXI slave holds its ready signals low while the
core is in reset and takes its first access at the third ``aclk`` edge after
edge 0, which is ``clk`` edge 5 or 6. An access that the slave takes at the
first ``aclk`` edge at which ``rst_n`` is low, or that it holds when
``rst_n`` falls, ends with SLVERR and is not performed, so software must
repeat it after the reset. The *Junagadh-MC Specification*, section Reset
chain, gives the whole sequence.

``aresetn`` alone clears only the AXI slave, and the core goes on with its
configuration. The slave takes an access at the second ``aclk`` edge at
which ``aresetn`` is sampled high. The two resets may be asserted together
or alone and released in either order. The frame fetch unit must be reset
with ``rst_n`` and the AXI4-Lite master with ``aresetn``. Motion-vector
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

The block accepts a beat only while ``fill_ready`` is high, and a beat
accepted at the port is written into the farthest partition's SRAM 5 cycles
later, which is the latency that the fetch unit's credit pool is sized for.
At full rate the fill port takes 34 beats every 52.5 cycles, 65% of the
cycles, and 53% at the 8K120 rate. After ``rst_n`` the fetch unit restarts
at a job boundary, with the first beat of the first job of the first unit
that the block takes after the reset. A ``fill_last`` that disagrees with
the block's own count is reported in ``STATUS.fill_err`` and ``ERR_JOB`` and
does not move the job boundary.

Descriptor source and reconstruction
====================================

Motion-vector derivation sends units in decode order, with an affine unit's
second beat as the next beat after its first. Units must be 8 to 128 luma
samples wide and high in powers of two, at positions that are multiples of 8.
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
ports run at 100 MHz. ``scan_en`` selects the scan input of every scan
flip-flop and enables every clock gate, and ``scan_mode`` opens the gates on
the scan outputs, which stay at 0 in ``func``. Outside the block the scan
ports have 30% of the 10 ns shift period.

There are 36 chains. ``scan_in[4p+k]`` and ``scan_out[4p+k]`` are chain k
of partition p (``u_part_p``), and bits 32 to 35 are the top's own four
chains, which hold the top's registers of both clock domains. Every chain
starts and ends at its own ports. Each stage inverts, because the kit's
scan flip-flop has an inverted output only, so a chain of odd length
returns its pattern inverted. The partition's four chains had 2,333 stages
each in its first layout (run *Partition First Layout*). Chain lengths
follow each synthesis, so the order and length of every chain of the
delivered layout are handed over in ``scan/evc_part_chains.txt`` and
``scan/evc_inter_chains.txt``. The scan shift check of the *Junagadh-MC
Project Checks*, section Scan shift, passes a pattern through each of them.
The SRAMs are not in the chains, and the registers beside them are.

Pins
====

Every signal pin of the block sits on the spine's south or north end, and
every pin of a partition on its spine-facing edge.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - layers
     - pins
   * - ``evc_inter``
     - south, across the spine
     - M5 and M7
     - from west to east: ``desc_*``, ``axi_*``, ``fill_valid``,
       ``fill_ready``, ``fill_last``, ``fill_data[255:0]``, ``clk``,
       ``aclk``, ``rst_n``, ``aresetn``, scan, ``fill_data[511:256]``
   * - ``evc_inter``
     - north, across the spine
     - M5 and M7
     - ``pred_*``
   * - ``evc_part``
     - spine edge (east as drawn, west in the mirrored copies), upper third
     - M4 and M6
     - ``fill_valid``, ``fill_last``, ``fill_data[255:0]``, job bus
   * - ``evc_part``
     - spine edge, middle 30 um
     - M4 and M6
     - ``clk``, ``rst_n``, ``cfg_*``, ``stat_*``, scan, ``buf_free``
   * - ``evc_part``
     - spine edge, lower third
     - M4 and M6
     - tile port, ``fill_data[511:256]``

The exact pin shapes, supply pins included, are in the LEF of each level,
and ``make pictures`` shows the signal pins.

Keep-out
========

The SoC's process-monitor network needs a 25 x 25 um keep-out on the spine,
centred on the third row of partitions from the south and with its east side
5 um inside the spine's east edge. In the final DEF of run *Top Level:
Second Layout* it spans x = 212.952 to 237.952 um and y = 333.658 to 358.658
um from the block's south-west corner. The block places no cells there and
routes no signals there on M1 to M7. Its power mesh on M8 and M9 crosses it.

Power
=====

The block's power mesh runs on M8 and M9 and lands on the partitions' M6
straps through M7. The SoC must feed each rail at bump sites on a 50 um
pitch on the M9 straps, about 80 per rail over the block. The VDD and VSS
bumps share columns 4 um from the partitions' centre lines (run *Top Level:
Second Layout*). The static drop is at most 3% per rail from
those bumps, shared between the levels, and the SoC's own drop up to the
bumps is outside that budget:

.. list-table::
   :header-rows: 1

   * - rail
     - partition (limit 1.0%)
     - top (limit 2.0%)
     - sum (limit 3.0%)
   * - VDD
     - 0.93%
     - 1.74% at ``u_part_6``
     - 2.67%
   * - VSS
     - 0.59%
     - 1.40% at ``u_part_1``
     - 1.99%

The partition's drop is from run *Partition Third Layout* and the top's from
run *Top Level: Second Layout*. The block draws 630.6 mW at TT on the
sustained workload, and one partition 76.8 mW, of which 50.7 mW is in its
SRAMs (same runs).

SRAM model
==========

The 64 window banks are the kit's ``fakeram_256x64``. Its views are an
abstract LEF, a single Liberty view that is typical only, and no layout, so
the SRAMs are empty cells in the GDS and must be replaced by real macros of
the same footprint and pins. Every SRAM is counted at 3.5 mW, 224 mW in all.
The partition's constraints derate the SRAM's cells by 10% both ways because
its view is typical only. All power, IR drop and SRAM timing figures above
therefore rest on that model and are estimates.
