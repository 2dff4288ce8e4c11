==========================
Junagadh-MC Project Checks
==========================

Most of the sign-off of Junagadh-MC is done by the ``signoff`` command. A few
targets of the *Junagadh-MC Specification* are not measured by it, and the
scripts under ``scripts/`` cover them: the threshold-voltage mix, the fill
latency to row 4, a four-state simulation of the resets, a shift through
every scan chain, the static IR drop of both levels added per rail, flat
timing across the hierarchy, and the floorplan targets.

Every script runs from the repository root, prints one line that starts with
``PASS`` or ``FAIL``, and exits non-zero on a failure. A check that cannot run
(a missing netlist, tool or report, a crash or a time-out) fails. Every check
has a self-test that plants a fault and passes only if the check then fails.
The Vt mix, fill latency, reset, scan shift, IR drop sum and left-out
partition scripts take a ``--selftest`` option. The self-tests of flat timing and of the floorplan
check are the make targets ``flat-timing-test``, ``flat-port-table-test``
and ``check-floorplan-test``.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - pass rule
   * - Vt mix
     - ``tclsh scripts/check_vt_mix.tcl NETLIST``
     - SLVT cells at most 25% of the level's standard cells
   * - fill latency
     - ``scripts/check_fill_latency.sh [CASE]``
     - every fill beat for ``u_part_6`` and ``u_part_7`` written within 5
       cycles of its acceptance at the port
   * - reset
     - ``scripts/check_reset_x.sh [--part NETLIST] [--top NETLIST]``
     - no control output unknown once the reset that governs it has acted
   * - scan shift
     - ``scripts/check_scan_shift.sh --netlist FILE --top MODULE --chains REPORT``
       (at the top also ``--block-chains REPORT --block-ports NETLIST``)
     - every chain passes a random pattern in exactly its reported number of
       stages, with one inversion per stage
   * - IR drop sum
     - ``python3 scripts/check_ir_sum.py [--part REPORT] [--top REPORT]``
     - partition drop plus top drop at most 3% on each rail
   * - flat timing
     - ``make flat-timing`` (``scripts/flat_timing.tcl``)
     - setup and hold slack at least 0 in func and shift at SS and FF, with
       both netlists and every copy's parasitics read
   * - partitions left out (release 1.1)
     - ``scripts/check_part_quiet.sh [--rtl DIR]``
     - no ``job_valid`` at a partition that ``PART_EN`` leaves out, through
       either reset alone; a left-out partition's forced outputs leave
       ``STATUS.idle``, ``ET_COUNT`` and dispatch as specified
   * - floorplan
     - ``STAGE=place`` or ``final`` with ``scripts/check_floorplan.tcl``
       (``make check-floorplan``, and both stages in ``make own-checks``)
     - partition utilization within 5 points of 53% at placement (fill
       cells not counted; reported only at later stages), aspect within 0.1
       of 1.4, banks, pin sides, keep-out, channels of at most 10 um, routing
       layers, chains balanced, and at the top every fence present, holding
       its stage and overlapping no other fence

Vt mix
======

The script counts the instances of each ASAP7 standard cell by the suffix of
its name (``_L`` for LVT, ``_R`` for RVT, ``_SL`` for SLVT) in the top module
of the given netlist and in any submodule that the same file defines. Window
SRAMs, the partition instances at the top and the physical-only cells (taps,
fillers, decaps) are left out and listed with their counts, so that each level
is judged on its own logic. It reads synthesized netlists and the netlists
written from placed or routed databases alike.

The self-test renames every LVT and RVT cell of ``build/evc_part/synth.v`` to
SLVT. That copy fails at 100% SLVT.

Fill latency
============

The testbench ``tb/evc_inter_fill_latency_tb.sv`` runs the RTL of
``evc_inter`` with its eight partitions in Verilator. It plays a top case from
``tests/cases/top/`` (``workload`` by default), with the case's picture size
and ``CTRL`` written over AXI4-Lite first, and ``pred_ready`` held high. At
every rising edge at which ``fill_valid`` and ``fill_ready`` are both high,
the beat is queued for its partition if the dispatcher steers it to
``u_part_6`` or ``u_part_7``. A fill write in a partition is the one bank
access that writes all eight ``evc_sram_256x64`` instances at once (a tile
write takes four), so each such write is matched with the oldest queued beat
of that partition, and its data must equal that beat. The latency is the
number of rising edges from acceptance to the edge at which ``ce`` and ``we``
are sampled high.

The check fails if any beat takes more than 5 cycles, if a row-4 beat is
never written, if a write has no beat or other data, if ``fill_last``
disagrees with the dispatcher's count, or if no row-4 beat was measured.

Because it sees inside the unit, the same testbench also checks the job
bus. At each of the eight partitions it asserts that ``job_valid`` never
arrives while ``job_ready`` is low, since a job that meets a full queue
would be lost. It counts the jobs that each partition takes and finishes,
and fails when a partition takes none or finishes fewer than it took. It
also fails when the ``job_data`` pins of rows 2 and 3 (from J1) or of row 4
(from J2) change in a cycle without a job for them.

The self-test copies the RTL to ``build/checks/`` and puts one more register
in front of every partition's fill writer. Every row-4 beat then takes 6
cycles, and the copy fails.

Partitions left out
===================

The testbench ``tb/evc_inter_part_quiet_tb.sv``, which
``eco/part_enable/quiet_tb.patch`` adds to the patched copy of release 1.1,
runs that RTL in Verilator and watches every partition's pins. The sign-off
command holds the top bench to the unit's ports, so these checks live here.
It checks that a partition left out by ``PART_EN`` never sees ``job_valid``,
also through ``rst_n`` alone and ``aresetn`` alone in mid-traffic, and that
both resets together restore 0xFF. With a left-out partition's
``stat_busy``, ``stat_et`` and ``buf_free`` forced active after it has
returned both credits, ``STATUS.idle`` must rise, a ``PIC_SIZE`` write must
be taken, ``ET_COUNT`` must count only the real pulses, and the partition,
enabled again alone, must take exactly its two credits' worth of jobs. The
self-test removes the ``stat_busy`` mask in a copy and must see the
``quiet_busy`` run fail. Release 1.1.1's own checks run it with ``make
own-checks-1-1-1``.

Resets
======

Icarus cannot read the partition RTL (unpacked array parameters, and two
modules that stop its elaborator), so both levels are simulated as
synthesized netlists (``build/evc_part/synth.v`` and
``build/evc_inter/synth.v``) with the kit's cell models and the kit's SRAM
model. The SRAM model is used without its timing block, which Icarus cannot
parse, and with plain writes. Every register and every input starts unknown,
apart from ``scan_en`` and ``scan_mode``, which are low (functional mode).
While a reset is low, the valid, ready and data inputs of its ports stay
unknown, because no port may take a transfer then. After the release the
valid inputs are low and the ready inputs high, and data stays unknown.

Each reset is held for its minimum length from the *Junagadh-MC
Specification*, section Resets (4 ``clk`` cycles for ``rst_n``, 2 ``aclk``
cycles for ``aresetn``), and the outputs are then read at every falling edge
of ``clk`` for 40 cycles. The outputs are grouped by the reset that governs
them, as in the *Junagadh-MC Interface Specification*, section Resets at the
ports:

.. list-table::
   :header-rows: 1

   * - outputs
     - judged once this has acted
   * - partition ``job_ready``, ``buf_free``, ``tile_valid``, ``tile_last``,
       ``stat_busy``, ``stat_et``, ``scan_out``
     - ``rst_n``
   * - ``desc_ready``, ``fill_ready``, ``pred_valid``, ``pred_last``,
       ``scan_out``
     - ``rst_n``
   * - ``axi_bvalid``, ``axi_bresp``, ``axi_rvalid``, ``axi_rresp``
     - ``aresetn``
   * - ``axi_awready``, ``axi_wready``, ``axi_arready``
     - both

``scan_out`` must also be zero in functional mode. The partition runs once
with ``rst_n``. The top runs three times:

.. list-table::
   :header-rows: 1

   * - run
     - sequence
   * - ``both``
     - both resets asserted on one edge and released after their minimum
       lengths
   * - ``aresetn_first``
     - ``aresetn`` alone with the core unknown and ``rst_n`` high, then
       ``rst_n`` alone with the slave idle
   * - ``rst_n_first``
     - ``rst_n`` alone with the slave unknown and ``aresetn`` high, then
       ``aresetn`` alone

In ``rst_n_first`` the core outputs are printed but not judged. The AXI
slave's holding registers are still unknown when ``rst_n`` is released.
Whatever transfer they might hold is aborted or dropped with SLVERR while
``rst_n`` is low, but a four-state simulation cannot follow that and carries
the unknown into the configuration registers (``desc_ready`` is unknown 5
cycles after the release). The core
outputs after ``rst_n`` alone are judged in ``aresetn_first``.

Every run must also show its outputs unknown before the first reset, since a
simulation that starts known proves nothing. The self-test leaves the ``D``
pin of the ``job_ready`` flip-flop open in a copy of the partition netlist
and that of the ``fill_ready`` flip-flop in a copy of the top netlist. Both
outputs are then unknown from the release on, and both runs fail.

Scan shift
==========

The flow replaces every flip-flop with an SDFH scan flip-flop, whose only
output is ``QN``, and stitches four chains per level. Its chain report
(``build/LEVEL/reports/scan_chains.txt``) lists each chain's ``scan_in`` port
and length. The testbench ``tb/evc_scan_shift_tb.sv`` holds ``scan_en`` and
``scan_mode`` high, runs every clock port at 10 ns, and drives a random bit
stream into every ``scan_in`` for the longest chain plus 64 cycles. A chain of
N stages inverts N times, so ``scan_out`` must repeat its input exactly N
cycles later, inverted when N is odd. A chain that repeats the pattern after
another delay, with the other polarity, or not at all fails, and so does a
``scan_in`` port that the reports do not describe.

At the top, ``--block-chains`` takes the partition's report, whose chain c
of partition p is on ``scan_in[4p+c]``, and ``--block-ports`` replaces every
partition by a model with the ports of the partition netlist and one
inverting shift register per reported chain. The top run therefore checks the
top's own chains and the wiring of the partitions' chains through the top,
and each partition netlist is checked in a run of its own. A flat run with
eight partition netlists had not finished its Verilator conversion after 15
minutes. The simulation runs in Verilator, with cell models made by Yosys
from the kit's Liberty functions and written models for the clock gates. The
kit's own models in Icarus took six minutes on one partition, against under
two minutes in Verilator, most of it compilation. At the top both clock
ports are driven, because the top's chains hold flip-flops of both domains.

The self-test builds a small netlist of kit scan flip-flops with four chains
of 3 to 6 stages, which must pass, and a copy with the third link of one chain
tied low, which must fail.

IR drop sum
===========

Each level's sign-off run measures its own static drop against its share of
the budget in the *Junagadh-MC Specification*, section Power (1% for the
partition, 2% for the top). A cell inside a partition sees both drops, so
the script reads the ``ir`` items of both sign-off reports
(``build/signoff/evc_part/report.json`` and
``build/signoff/evc_inter/report.json``), adds the worst drop of each rail,
and fails if either sum is over 3%. The worst points of the two levels are
not at the same place, so the sum is an upper bound. A missing report, a
report without an ``ir`` check, a missing rail or an unparsed drop figure
fails.

The self-test writes three pairs of small reports: one within the limit,
which must pass, one with a VDD sum of 3.1%, and one without a VSS figure,
which must both fail.

Floorplan
=========

``scripts/check_floorplan.tcl`` runs in OpenROAD on the database that
``STAGE`` names and holds it to the flow's own settings. At both levels it
checks the signal and supply layers, that every flip-flop is a scan
flip-flop on exactly one chain from its ``scan_in`` port to the scan-out
gate, and that the chains differ by one stage at most. In the partition it
checks utilization (at placement only) and aspect, the eight banks (list 0 on the north edge,
list 1 on the south, pins towards the spine with their channel clear) and
the pin groups on the spine-facing edge. At the top it checks the eight
partitions in their rows and orientations, the spine width, the channels,
the keep-out (a hard placement blockage, obstructions on M1 to M7 and no
instance inside), the ports at the spine's ends and every pipeline fence. A
fence must hold its own stage, stay clear of the keep-out and overlap no
other fence. That last test was seen to fail on the clock-tree database of
run *Top Level: Staged RTL to Global Route*, whose S0 and collector row-1
fences overlap.

A port name without wildcards, such as ``scan_in[1]``, is taken literally,
because a glob pattern reads its brackets as a character class. The
self-test (``make check-floorplan-test``) writes a copy of the placed
partition with a bank turned away from the spine, a wide pin moved into the
middle of the edge and one scan link cut, with the flow's signal layers
set to end at M7, and requires the check to report each of them.

Flat timing
===========

The script reads the top's and the partition's final netlists together in
OpenSTA, the top's SPEF, and the partition's SPEF once for each copy at its
instance, and times one mode at one corner with the top's SDC. It fails on a
missing input, on a copy with more than 2% of its cells' drivers
unannotated, on an unconstrained endpoint other than ``scan_out``, on an
unparsed line of that report, and on negative setup or hold slack. It writes
the worst slack at the endpoints of each copy and through each partition
port (see the run record *First Flat Timing*). The self-test (``make
flat-timing-test``) reads ``u_part_3`` without its parasitics and must fail.

In func mode the script also writes ``ports.tsv``, the worst setup and hold
path through every bit of every partition port in every copy. Each port of
each copy gets one path search through its pins, and a bit takes the worst
path that crosses it. We don't use the slack stored at the pins, because
with reconvergence pessimism removal OpenSTA's required times at inner pins
read up to 75 ps better than the paths it reports through them. As a check,
the middle bit of every bus is searched on its own, and the script fails
if that search finds another slack.

The edge of the partition is taken at the net that crosses it, which counts
as outside in both directions. For an input that is the arrival at the first
cell inside, and for an output the required time at the driver inside. Both
times count from the copy's register nearest its mean clock arrival, early
or late as the partition's own constraints count their port delays, so the
outside share compares directly with the budget:

.. list-table::
   :header-rows: 1

   * - figure
     - input
     - output
   * - outside share used, setup
     - arrival at the pin minus the late reference clock
     - period minus setup uncertainty minus (required time at the pin
       minus the early reference clock)
   * - inside share used, setup
     - period minus setup uncertainty minus outside share minus slack
     - the same
   * - outside share used, hold
     - arrival at the pin minus the early reference clock
     - hold uncertainty minus (required time at the pin minus the late
       reference clock)

An outside share over its ``input_ns`` or ``output_ns`` maximum, or a hold
share below the minimum of 0, misses the budget even where the flat path
has slack left.

``make flat-port-table`` (``scripts/flat_port_table.tcl``) joins the SS
table for setup and the FF table for hold into one CSV, with each bit's
budget from ``signoff/evc_part.toml`` and the period and uncertainties from
the partition's limits. It fails when a copy, a port bit of the partition
netlist or a figure is missing. The only rows allowed without figures are
``clk``, the inputs that the sign-off configuration lists as unread,
``scan_en``, ``scan_mode`` and ``scan_out`` (held or gated in func), and
the setup of ``scan_in`` (no setup check in func). The CSV is written only
when every row is complete. The self-test (``make flat-port-table-test``)
joins the tables of the last run three times: whole, which must pass,
without the FF rows of ``u_part_5``, and without the SS row of
``u_part_2/job_data[40]``, both of which must fail.

Results
=======

The last complete run of these checks is the one in run *Top Level: Fourth
Layout*, where ``make own-checks`` ran on the final netlists of the
partition's fifth layout and the top's fourth layout, the delivered pair.
Flat timing of the same pair ran on its own in run *Fourth Flat Timing*.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - Vt mix
     - both final netlists
     - PASS, 3.0% SLVT in the partition and 5.7% in the top
   * - scan shift
     - both final netlists, the partition's 4 chains and the top's 36
     - PASS (2,330 or 2,331 stages in the partition, 1,308 or 1,309 at the
       top)
   * - resets
     - synthesized netlists, 4 runs
     - PASS
   * - fill latency
     - RTL, case ``workload``
     - PASS, 5 cycles at worst (544 row-4 beats were measured in run *Top
       Level: Second Layout*)
   * - IR drop sum
     - both sign-off reports
     - PASS, 2.571% on VDD and 1.968% on VSS
   * - floorplan
     - both levels, at placement and at the final database
     - PASS
   * - flat timing
     - both final netlists with every copy's parasitics, ``func`` and
       ``shift`` at SS and FF (run *Fourth Flat Timing*)
     - PASS, worst setup +7.6 ps at SS and worst hold +7.0 ps at FF

The first run of the floorplan check on these databases failed on the
partition's scan pins, which the partition's pin list now gives bit by bit
in the order of its fifth layout. The check read such a name
(``scan_in[1]``) as a glob pattern and took the scan pins for wide bus pins
outside the outer thirds. It now takes a name without wildcards literally,
and its self-test still reports every planted fault.

The first runs of the checks, on the placed databases and synthesized
netlists that stood before the first layouts, gave the figures below. The
SLVT shares after synthesis are also in run *H_COLS Trial Synthesis*, and
the partition's chains of 2,333 stages in run *Partition First Layout*. The
other figures have no run record.

.. list-table::
   :header-rows: 1

   * - check
     - input
     - result
   * - Vt mix
     - ``evc_part``, synthesized and placed
     - PASS, 8.3% and 2.7% SLVT
   * - Vt mix
     - ``evc_inter``, synthesized and placed
     - PASS, 9.7% and 7.2% SLVT
   * - scan shift
     - placed ``evc_part``, 4 chains of 2,333
     - PASS
   * - scan shift
     - placed ``evc_inter``, 4 chains of 1,159, with the partitions' 32
       chains modelled
     - PASS

The fill-latency testbench runs on the RTL only. On a netlist its probes
(the dispatcher's steering and the SRAM pins inside the partitions) would
need the netlist's flattened names.
