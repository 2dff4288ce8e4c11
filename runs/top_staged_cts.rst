Top Level: Staged RTL to Global Route
=====================================

The top's revised RTL (job bus stages J0 to J2, reset chain, AXI
core-in-reset flag) was taken through the top's flow at six threads in a
separate build, with the flow at commits fbff002 to e808b2d. No detailed
route was run, so this record has no sign-off figures.

Floorplan
---------

J1 has a fence of its own between the collector's row-3 stage and the
keep-out, J2 shares S2's fence, and each row's reset register is placed and
fixed beside that row's ``rst_n`` pins (a fence holding a single cell made
the global placer diverge, GPL-0304). At placement the farthest sink of J0
is 248 um away (row 1 and J1), of J1 155 um with five loads and of J2 197 um
with two loads, inside the 265 um of the plan. With J1 in S1's fence the
two buses overflowed 939 global-route cells (M5 at 142%).

Clock tree
----------

The first five tries stopped in legalization after hold repair (DPL-0036,
338 cells unplaced at the south end). They were placed with stand-in
partition views that carried the 100 ps input limit on every input pin,
written by hand before the partition's own views had it. That limit made
placement repair keep about 4,700 more buffers, and legalization pushed
1,587 cells into the strip below S0's fence, against 417 in the second
layout, so the hold buffers on the south inputs found no sites. With the
partition's real fourth-layout views the strip holds 649 cells, and the
clock-tree stage legalizes: 1,605 hold endpoints before repair (worst
-98.6 ps), 2,253 hold cells, setup -88.8 ps at SS and hold +4.7 ps at FF.

Hold at the inputs binds as in the second layout. On the worst path
(``fill_data`` into S0) the reference register's early arrival is 649.7 ps
and the capture clock's late arrival 768.0 ps, about 71 ps of on-chip
variation on the whole latency plus 47 ps of skew, against 27 ps of data
path. The 512 ``fill_data`` paths carry -42.2 ns of the total.

Global route
------------

Global route with the real views was stopped during pin access to end the
session's run. The one global route that finished used views without the
input limit:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup at SS
     - -58.4 ps (``desc_ready`` and ``core_up`` from ``rst_n``), -596.5 ps total
   * - hold at FF
     - +9.3 ps
   * - overflow
     - 0
   * - slew, capacitance, fanout
     - no Liberty violation; 64 pins over 224 ps, worst 255 ps
   * - partition input pins over 100 ps at SS
     - 5,003 of 6,640 (no limit in those views), worst ``fill_data`` 580 ps
   * - ``scan_out`` paths in func
     - none
   * - worst clock slew
     - 102.3 ps at ``u_part_5/clk``

Open from this run
------------------

* ``rst_n`` still reaches the port handshakes and the AXI slave's core-ready
  flag without a register (``port_rst_n``), which fails setup by up to
  58.4 ps. Taking both from the chain's first register (``reset_south_q``)
  would stop the ports one edge later, still one edge before the logic
  behind them enters reset; it changes the interface's reset timing and the
  benches' checks, so it is left for the next RTL change.
* S0's fence (9 to 26 um) overlaps the collector's row-1 fence (16.8 to
  28.8 um); one run stopped on it (DPL-0017).
* New repair buffers join no fence in the shared placement stage, so
  legalization pushes them out of the south fences.
* Global route and detailed route on the real views, the sign-off run and
  flat timing after the rebudget.
