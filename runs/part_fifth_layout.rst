Partition Fifth Layout
======================

The fifth layout of ``evc_part`` closes the two items that the fourth left
open: clock-pin slew at TT on one full leaf, and two registers in the
``rtl`` check. Everything else is built as in *Partition Fourth Layout*. It
ran as ``make part-gds part-views`` and then ``make part-signoff
SIGNOFF_ARGS=--record`` in the working checkout at commit 99c06da, with the
front-end stages at 4 threads and the back end at 8.

.. image:: img/evc_part_fifth_layout.png
   :width: 600

The picture is drawn from the final database by ``make pictures``: the eight
window banks on the west, standard cells in grey, and the pins on the spine
(east) edge by group.

Changes and their causes
------------------------

.. list-table::
   :header-rows: 1

   * - class
     - fourth layout
     - cause
     - change
   * - clock-pin slew at TT
     - 62.7 ps on 4 pins of ``clknet_leaf_24_clk_regs``
     - leaves of 20 sinks were built for 40 ps at SS, and one of them read
       more than 60 ps at TT once routed and extracted
     - leaves of 16 sinks (commit 99c06da)
   * - ``rtl``
     - ``u_hseq.rows_left[1:0]`` unmatched
     - the two low bits of the half-sequencer's ``next_rows`` are always 1.
       Synthesis removed those registers, which have no reset, and made
       ``rows_left[1:0]`` flops with a synchronous set. The check compares
       register by register and found the RTL's free ``next_rows[1:0]``
       without a partner.
     - the RTL keeps only the three variable bits and states the constant
       (commit 99c06da). The counts are the same for every height code, and
       the partition bench passes every run.

Results
-------

Every stage ran once. The route stage took two hours at 8 threads because
the top's layout was routing beside it. The ECO stage routed the block again
on its kept guides (the fourth layout's setting) and ended with no
violation. Its last step stopped after writing the database and the stage
report, on a line of ``flow/eco.tcl`` that had been edited while the session
ran, so the finish stage was started by hand from that database.

.. list-table:: Timing by stage (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - stage
     - setup WNS
     - hold WNS
     - cells
   * - clock tree
     - +7.3
     - +4.8
     - 49,854
   * - global route
     - +11.3
     - +5.6
     - 53,517
   * - routed, before the ECO
     - +24.4
     - +1.6 (2 slew pins)
     - 57,422 with fill
   * - ECO repair
     - +24.4
     - +8.0
     - 57,467 with fill
   * - ECO routed and extracted
     - +26.8
     - +8.9
     - 53,562
   * - sign-off
     - +26.8
     - +8.9
     -

``signoff run signoff/evc_part.toml --record`` gave **SIGNOFF PASS** with 28
checks passing. A first run with ``--record`` failed only because the two
pending rows of the fourth layout no longer matched a failure. The rows were
removed and the run was repeated.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - figure
     - fourth layout
     - fifth layout
   * - setup at SS
     - +31.9 ps
     - +26.8 ps
   * - hold at FF
     - +7.8 ps
     - +8.9 ps
   * - clock-pin slew at TT (at most 60 ps)
     - 62.7 ps, 4 pins over
     - 56.8 ps, no pin over
   * - slew at SS (at most 320 ps)
     - no pin over
     - no pin over, worst 258 ps
   * - ``rtl``
     - 2 registers differ
     - pass (145 of 29,263 compare points rest on 20,000 random cycles)
   * - static IR drop (at most 1%)
     - 0.63% VDD, 0.60% VSS
     - 0.82% VDD, 0.56% VSS
   * - power at TT, workload
     - 77.0 mW
     - 77.3 mW
   * - cells after synthesis
     - 42,834
     - 42,877
   * - cell area
     - 8,131.1 um2
     - 8,184.8 um2

The worst setup path at SS runs inside the horizontal list filter of list 0,
and the worst hold path at FF is a scan input of the tile output queue. Both
are in ``runs/excerpts/evc_part_fifth_paths.txt``.

The project's own checks on this netlist: Vt mix 3.0% SLVT (PASS), scan shift
through all 4 chains of 2,330 and 2,331 stages (PASS), floorplan at placement
(utilization 54.5% against 53%) and at the final database (PASS).

Stage times
-----------

Synthesis 28 s, floorplan 8 s, power grid 35 s, global placement 2:14,
placement 0:56, clock tree 3:11, global route 17:14, detailed route 2:01:07,
ECO extraction 0:40, ECO repair 3:35, ECO route 1:53:19, then finish, GDS and
views about 4 minutes, and sign-off 11 minutes. Routing shared the machine
with the top's layout for most of its time.

Not done
--------

The layout was built in the working checkout and not from a clean clone.
The stage times above are therefore not the clean-clone times that the
release needs.
