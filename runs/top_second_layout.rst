Top Level: Second Layout
========================

The second layout of ``evc_inter`` was built by ``make -k top-signoff
own-checks THREADS=8 TOP_THREADS=8`` in the same clean clone as the
partition's third layout, after a pull to commit b8bfa04, so it uses that
partition's final database, GDS and views. It carries the fixes for the
first layout's misses:

- Power grid (commit 3ac6114): M8 at 1.8 um on a 5.6 um pitch, M9 at 1.8 um
  on a seventh of the bump pitch, the partitions' own M7 straps at 5.4 um
  with a pair on each copy's centre line, V6 cuts 45 nm apart, and the VDD
  and VSS bumps in shared columns 4 um from the partitions' centre lines.
  Sign-off draws each partition's whole current at one node at its centre,
  and the spreading on M8 was most of the first layout's drop.
- Clock tree (commit 1f7d158): every branch of the register tree is delayed,
  as near the root as it can be, until its latest register reaches the
  latest registers' arrival. The collector's gated registers had been up to
  150 ps after the mean port arrival.
- Port buffers on every scan output, and repair with slew and capacitance
  margins at the clock tree and global route, with hold repair at global
  route (commits 28a1066, 5df88c7, 6f2ab51).
- Partition views with the scan arcs (commit 026aecd), so that the shift
  mode times ``scan_out[31:0]`` through the partitions.
- The south stage fence 8 um from the edge (commit b8bfa04). With 5 um, the
  first start of this build stopped in legalization (DPL-0036) with 120 port
  and repair buffers unplaced at the spine's south end.

.. image:: img/evc_inter_second.png
   :width: 500

The same layout drawn from its final database by ``make pictures``: the
partitions' outlines with their pin edges, the spine's cells, the fences
and the keep-out.

.. image:: img/evc_inter_second_layout.png
   :width: 500

Stage times
-----------

Eight threads, on a machine shared with other runs. The first start at
commit e56b11d wrote the partition's views (23:13:55 to 23:15:59) and
stopped in placement at 23:24:55.

.. list-table::
   :header-rows: 1

   * - stage
     - start
     - time
   * - synthesis
     - 23:35:29
     - 16 s
   * - floorplan
     - 23:35:45
     - 12 s
   * - power grid
     - 23:35:57
     - 2 min 55 s
   * - global placement
     - 23:38:52
     - 2 min 23 s
   * - placement repair and legalization
     - 23:41:15
     - 1 min 3 s
   * - clock trees
     - 23:42:18
     - 8 min 23 s
   * - global route with repair
     - 23:50:41
     - 9 min 42 s
   * - detailed route (0 violations)
     - 00:00:23
     - 52 min 50 s
   * - finish, GDS, clock reports
     - 00:53:13
     - 4 min 4 s
   * - sign-off run, every group, both modes
     - 00:57:17
     - 70 min 34 s (drc 40 min of it, on 482 windows of 10 um)

Flow report
-----------

From ``runs/excerpts/evc_inter_second_final.txt``. Setup at SS read -125.7
ps, all of it on ``scan_out`` ports from the north rows' partition chain
tails, which the views time in func although ``scan_mode`` closes the gate
inside. Apart from those, setup was -20.0 ps from ``fill_valid`` into the
fill queue and -5.9 ps in the order queue, and hold -12.0 ps at FF. The
``clk`` registers sat at 688 ps mean at SS, the ``aclk`` registers at 693
ps, and the registers that cross the two within 11 ps of each other
(at most 30).

Sign-off
--------

``SIGNOFF FAIL``, 20 checks passed (``runs/excerpts/evc_inter_second_signoff.txt``).
DRC, LVS, routing, equivalence with the RTL (``rtl`` passes at the top),
gate-level simulation, mutants and power pass, and every first-layout miss
of the grid and the clock tree is gone:

.. list-table::
   :header-rows: 1

   * - check
     - first layout
     - second layout
   * - IR drop, VDD and VSS (at most 2%)
     - 7.97% and 7.06%
     - 1.74% at ``u_part_6`` and 1.40% at ``u_part_1``
   * - port skew of ``clk`` at SS (at most 50 ps)
     - 150 ps, 377 registers over
     - 41.2 ps, none over
   * - clock slew at TT (at most 60 ps)
     - pass
     - 55.2 ps
   * - hold at FF
     - -84.2 ps
     - -13.2 ps, 21 endpoints from ``pred_ready``
   * - setup at SS, logic
     - -34.4 ps
     - -20.5 ps, 11 endpoints from ``fill_valid``
   * - pins over the 320 ps slew limit at SS
     - 123
     - 2 (330 ps at worst)
   * - ``scan_out`` port buffers and constraints
     - fail
     - pass
   * - drc
     - not reported
     - pass
   * - power on the workload at TT
     - 624 mW
     - 630.6 mW

The checks that still fail:

- ``slack``: output setup -126.0 ps at SS on ``scan_out[31:21]``, the
  chain tails of the north rows in func. The views carry the partitions'
  clock-to-``scan_out`` arc, and the func constraints of this build did not
  yet hold those pins at 0 (commit ed73d47 adds that). Then -20.5 ps from
  ``fill_valid`` into the fill queue's count (11 endpoints) and hold -13.2
  ps at FF from ``pred_ready`` into the collector's ``pred_data``
  registers (21 endpoints).
- ``electrical``: two pins just over the slew limit.
- ``crossings``: the static entry for the partitions' ``scan_out`` matched
  nothing once the views carried the arc. It is removed since commit
  500f614.
- ``levels``: the partition has no SIGNOFF PASS. ``record``: this run was
  not repeated with ``--record``, which would take another 70 minutes.
- ``ir``, ``drc``, ``clocks`` and ``constrained`` failed only on pending
  rows of the first layout whose misses are gone. Those rows are removed.

Own checks
----------

``make own-checks`` ran after the sign-off run in the same build:
Vt mix (2.7% SLVT in the partition, 6.0% in the top, at most 25%), scan
shift through all 4 partition chains and all 36 top chains, the four-state
reset simulation, fill latency (5 cycles at worst over 544 row-4 beats) and
the IR sum all pass. The IR sum reads both levels' sign-off reports:

.. code-block:: text

    rail    partition %    top %    sum %  limit %
    VDD           0.931    1.736    2.667      3.0  pass
    VSS           0.589    1.402    1.991      3.0  pass
