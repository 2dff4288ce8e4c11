====
Runs
====

One row for each run that decided something. Slack is at SS for setup and at
FF for hold, in ps, as the flow's own report gives it except where the row
names a sign-off run. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - ``H_COLS`` trial, 2 and 3
     - ``evc_part``
     - synthesis
     - not timed
     - not timed
     - not timed
     - none
     - none
     - 6,068 and 6,948
     - *H_COLS Trial Synthesis*
   * - first placement
     - ``evc_part``
     - placement
     - -192.3
     - -164,491
     - -14.6
     - not run
     - not run
     - 8,348
     - *First Placement, Both Levels*
   * - last placement
     - ``evc_part``
     - placement
     - +2.8
     - 0
     - -14.4
     - not run
     - not run
     - 6,884
     - *First Placement, Both Levels*
   * - first placement
     - ``evc_inter``
     - placement
     - -104.1
     - -32,400
     - +7.9
     - not run
     - not run
     - 3,746
     - *First Placement, Both Levels*
   * - last placement
     - ``evc_inter``
     - placement
     - +1.3
     - 0
     - +1.0
     - not run
     - not run
     - 3,835
     - *First Placement, Both Levels*
   * - first layout, clock tree
     - ``evc_part``
     - clock tree
     - +10.5
     - 0
     - +5.0
     - not run
     - not run
     - 7,860 (with the tree and hold buffers)
     - *Partition First Layout*
   * - first layout, global route
     - ``evc_part``
     - global route
     - -19.2
     - -40.5
     - +0.5
     - 0
     - not run
     - about 7,870
     - *Partition First Layout*
   * - first layout, sign-off run
     - ``evc_part``
     - GDS and whole sign-off
     - -11.6 (sign-off)
     - -17.4 (2 endpoints)
     - -5.5 (sign-off)
     - 0
     - 0 (router and deck)
     - 7,806 (sign-off)
     - *Partition First Layout*
   * - second layout, flow's final report
     - ``evc_part``
     - detailed route and extraction
     - -29.2
     - -77.4
     - -4.3
     - 0
     - not run
     - 16,561 (with the SRAMs)
     - *Partition Second Layout*
   * - first layout, sign-off run
     - ``evc_inter``
     - GDS and whole sign-off (stopped before drc reported)
     - -34.4 (sign-off)
     - -194.3
     - -84.2 (sign-off)
     - 0
     - 0 (router); deck not reported
     - 39,290 (partitions as macros)
     - *Top Level: First Layout*
   * - clean-clone build
     - ``evc_part``
     - global route (crashed)
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - not measured
     - *Partition Second Layout*
   * - first flat timing
     - both
     - timing only
     - see record
     - see record
     - see record
     - n/a
     - n/a
     - n/a
     - *First Flat Timing*
   * - third layout, sign-off run (clean clone, ``make``)
     - ``evc_part``
     - GDS
     - -16.1 (sign-off)
     - -44.7 (flow)
     - -6.0 (sign-off)
     - 0
     - pass
     - 8,110.7
     - *Partition Third Layout*
   * - second layout, sign-off run (clean clone, ``make``)
     - ``evc_inter``
     - GDS
     - -20.5 (sign-off, besides ``scan_out``)
     - -662.1 (flow)
     - -13.2 (sign-off)
     - 0
     - pass
     - 4,620.4 (sign-off)
     - *Top Level: Second Layout*
   * - second flat timing
     - both
     - timing only
     - -175.6
     - see record
     - -11.8
     - n/a
     - n/a
     - n/a
     - *Second Flat Timing*
   * - fourth layout, sign-off run (``make``, ``--record``)
     - ``evc_part``
     - GDS
     - +31.9 (sign-off)
     - 0 (sign-off)
     - +7.8 (sign-off)
     - 0
     - pass
     - 8,131.1 (sign-off)
     - *Partition Fourth Layout*
   * - staged RTL, clock tree on the fourth partition's views
     - ``evc_inter``
     - clock tree
     - -88.8
     - see record
     - +4.7
     - not run
     - not run
     - not recorded
     - *Top Level: Staged RTL to Global Route*
   * - fifth layout, sign-off run (``make``, ``--record``)
     - ``evc_part``
     - GDS
     - +26.8 (sign-off)
     - 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - pass
     - 8,184.8 (sign-off)
     - *Partition Fifth Layout*
   * - third layout, global route (fourth partition's views)
     - ``evc_inter``
     - global route
     - +14.9
     - 0
     - +9.4
     - 0
     - not run
     - 5,557.8
     - *Top Level: Third Layout*
   * - third layout, routed, before the ECO
     - ``evc_inter``
     - detailed route
     - -38.6
     - -175.8
     - -16.4
     - 0
     - 0 (router)
     - not recorded
     - *Top Level: Third Layout*
   * - third layout, after the ECO (fifth partition's views)
     - ``evc_inter``
     - GDS
     - -17.3
     - -61.6
     - +0.3
     - 0
     - 0 (router)
     - 5,564.4 (flow)
     - *Top Level: Third Layout*
   * - third flat timing (top third, partition fifth)
     - both
     - timing only
     - -17.3 (top's own logic)
     - see record
     - -5.1 (top's own logic)
     - n/a
     - n/a
     - n/a
     - *Third Flat Timing*
   * - fourth layout, global route (fifth partition's views)
     - ``evc_inter``
     - global route
     - +2.2
     - 0
     - +9.5
     - 0
     - not run
     - 5,532.5
     - *Top Level: Fourth Layout*
   * - fourth layout, routed, before the ECO
     - ``evc_inter``
     - detailed route
     - -10.7
     - -13.2
     - -11.3
     - 0
     - 0 (router)
     - not recorded
     - *Top Level: Fourth Layout*
   * - fourth layout, first ECO round without SI cells, sign-off
     - ``evc_inter``
     - GDS
     - +2.2 (sign-off)
     - 0 (sign-off)
     - -2.2 (sign-off, shift-mode SI path)
     - 0
     - pass
     - 5,335.2 (sign-off)
     - *Top Level: Fourth Layout*
   * - fourth layout, first ECO round with SI cells
     - ``evc_inter``
     - GDS
     - -0.1
     - -0.1
     - +7.5
     - 0
     - 0 (router)
     - not recorded
     - *Top Level: Fourth Layout*
   * - fourth layout, second ECO round, sign-off
     - ``evc_inter``
     - GDS
     - +7.6 (sign-off)
     - 0 (sign-off)
     - +8.0 (sign-off)
     - 0
     - pass
     - 5,349.4 (sign-off)
     - *Top Level: Fourth Layout*
   * - fourth flat timing (top fourth, partition fifth)
     - both
     - timing only
     - +7.6
     - 0
     - +7.0
     - n/a
     - n/a
     - n/a
     - *Fourth Flat Timing*
   * - release 1.0, clean-clone ``make signoff`` with ``--release``
     - ``evc_part``
     - GDS, sign-off PASS
     - +26.8 (sign-off)
     - 0 (sign-off)
     - +8.9 (sign-off)
     - 0
     - pass
     - 8,184.8 (sign-off)
     - *Release 1.0: Clean Build*
   * - release 1.0, clean-clone ``make signoff`` with ``--release``
     - ``evc_inter``
     - GDS, sign-off PASS
     - +7.6 (sign-off)
     - 0 (sign-off)
     - +8.0 (sign-off)
     - 0
     - pass
     - 5,349.4 (sign-off)
     - *Release 1.0: Clean Build*
   * - release 1.1 bench changes on the released RTL (mutants, coverage)
     - ``evc_inter``
     - RTL
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - *Findings Bench*
   * - ECO edit, first route (anchored cells, SDFHx1 on the late leaf)
     - ``evc_inter_part_enable``
     - ECO route
     - -22.5
     - not recorded
     - n/a
     - 0
     - 0
     - n/a
     - *Partition Enable ECO*
   * - ECO edit, second route (credit leaf, write logic beside the flops)
     - ``evc_inter_part_enable``
     - GDS, sign-off FAIL (setup)
     - -7.1 (sign-off)
     - -7.1 (sign-off)
     - +4.6
     - 0
     - 0
     - 5,387.0 (sign-off)
     - *Partition Enable ECO*
   * - ECO edit, third route (SDFHx4 for ``PART_EN``), sign-off with ``--record``
     - ``evc_inter_part_enable``
     - GDS, sign-off FAIL (one slew pin, 320.5 ps against 320)
     - +12.1 (sign-off)
     - 0 (sign-off)
     - +4.6 (sign-off)
     - 0
     - 0
     - 5,387.9 (sign-off)
     - *Partition Enable ECO*
   * - release 1.1, clean-clone ``make signoff`` with ``--release``
     - ``evc_part`` and ``evc_inter``
     - GDS, sign-off PASS at both (figures equal to release 1.0)
     - +26.8 and +7.6 (sign-off)
     - 0 (sign-off)
     - +8.9 and +8.0 (sign-off)
     - 0
     - pass
     - 8,184.8 and 5,349.4 (sign-off)
     - *Release 1.1: Clean Build*
   * - release 1.1, clean-clone ``make signoff`` with ``--release``, fourth ECO edit
     - ``evc_inter_part_enable``
     - GDS, sign-off PASS
     - +13.6 (sign-off)
     - 0 (sign-off)
     - +4.8 (sign-off)
     - 0
     - pass
     - 5,387.5 (sign-off)
     - *Release 1.1: Clean Build*
   * - flat timing, release 1.1 (ECO top with the released partition)
     - both
     - timing only
     - +13.6
     - 0
     - +4.8
     - n/a
     - n/a
     - n/a
     - *Release 1.1: Clean Build*
   * - grade trial placement 1, no grade RTL change
     - ``evc_part_1100`` and ``evc_inter_1100``
     - placement, ideal clocks
     - +6.3 and +1.3
     - 0 and 0
     - -14.8 and +1.8
     - not run
     - not run
     - 6,924.5 and 4,685.6
     - *Grade Trial Placement*
   * - grade trial placement 2, top patch at a817bda
     - ``evc_inter_1100``
     - placement, ideal clocks
     - -4.7
     - -4.7
     - +0.4
     - not run
     - not run
     - 4,766.0
     - *Grade Trial Placement*
   * - grade first pass, partition (no ECO round)
     - ``evc_part_1100``
     - GDS, sign-off FAIL (slack, clocks, electrical, record)
     - -3.6 (sign-off)
     - -10.7 (sign-off)
     - -6.1 in shift (sign-off)
     - 0
     - pass
     - 8,193.7 (sign-off)
     - *Grade First Pass*
   * - grade first pass, top (no ECO round, on the partition's global-route views)
     - ``evc_inter_1100``
     - route and finish, sign-off timing checks FAIL (slack)
     - -139.1 (sign-off)
     - -9,115.8 (flow)
     - -97.5 (sign-off)
     - 0
     - not run
     - 5,576.2 (sign-off)
     - *Grade First Pass*
   * - grade second pass, partition (second hardening, ECO round)
     - ``evc_part_1100``
     - GDS, sign-off FAIL (ir; pending rows since removed)
     - +12.4 (sign-off)
     - 0.0 (sign-off)
     - +2.0 in shift (sign-off)
     - 0
     - pass
     - 8,301.1 (sign-off)
     - *Grade Second Pass*
   * - grade second pass, top clock tree (first pass's views)
     - ``evc_inter_1100``
     - clock tree
     - +1.3
     - 0.0
     - -2.4
     - not run
     - not run
     - 5,617.8
     - *Grade Second Pass*
   * - grade second pass, top global route and hold relief
     - ``evc_inter_1100``
     - global route
     - -23.8
     - -178.3
     - +2.9
     - 0
     - not run
     - 5,761.9
     - *Grade Second Pass*
   * - grade third pass, partition (ECO round with the buffer move)
     - ``evc_part_1100``
     - GDS, SIGNOFF PASS with ``--record``
     - +10.4 (sign-off)
     - 0.0 (sign-off)
     - +2.2 in shift (sign-off)
     - 0
     - pass
     - 8,301.1 (sign-off)
     - *Grade Third Pass*
   * - grade third pass, top clock tree
     - ``evc_inter_1100``
     - clock tree
     - +4.5
     - 0.0
     - +5.0
     - not run
     - not run
     - 5,608.8
     - *Grade Third Pass*
   * - grade third pass, top detailed route (extracted)
     - ``evc_inter_1100``
     - detailed route
     - -39.5
     - -705.0
     - -4.9
     - 0
     - not run
     - not read
     - *Grade Third Pass*
   * - grade third pass, top after both ECO rounds (final database)
     - ``evc_inter_1100``
     - GDS, sign-off FAIL (slack, clocks)
     - -26.3 (sign-off)
     - -307.9 (flow)
     - passes (sign-off)
     - 0
     - pass
     - 5,746.5 (second ECO round)
     - *Grade Third Pass*
   * - release 1.0 rebuilt on a new machine, partition (final database)
     - ``evc_part``
     - GDS, sign-off PASS with ``--release``
     - +27.6 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - pass
     - 8,184.0 (sign-off)
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.0 rebuilt on a new machine, top to its first ECO round
     - ``evc_inter``
     - detailed route; ECO repair stopped (GRT-0703)
     - -81.9 (extracted)
     - -701.4
     - -18.4
     - 0
     - not run
     - 5,595.5 (global route)
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 ECO on the rebuilt top, first layout (final database)
     - ``evc_inter_part_enable``
     - GDS, hand-off; flat timing fails hold at FF (-1.7)
     - +2.9 (extracted)
     - 0
     - +4.8
     - not read
     - not read
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 ECO on the rebuilt top, second layout (final database)
     - ``evc_inter_part_enable``
     - GDS, hand-off, flat timing passes; sign-off FAIL on ``goals`` (1,110 nets rerouted, at most 850)
     - +1.3 (sign-off)
     - 0
     - +4.8 (sign-off)
     - not read
     - pass
     - 5,445 (sign-off)
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 ECO, second layout's edit with held wires (routed database)
     - ``evc_inter_part_enable``
     - detailed route in five tries, 0 violations; 1,118 nets changed by ``scripts/def_net_changes.py``, no sign-off
     - +0.4 (extracted)
     - 0
     - +5.3
     - not read
     - not run
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 ECO, second layout's edit with special held wires, third try (spliced database)
     - ``evc_inter_part_enable``
     - detailed route with 37 violations left; 1,030 of 2,212 freed nets moved, no sign-off
     - -12.6 (extracted)
     - -12.6
     - +5.8
     - not read
     - 37 (router)
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 ECO, trial edit with the sample register beside ``axi_arready`` (routed database, scratch)
     - ``evc_inter_part_enable``
     - detailed route; 1,426 nets changed (972 untouched start nets moved), no sign-off
     - -4.5 (extracted)
     - not read
     - +6.6
     - not read
     - not read
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 ECO, third layout (edit of 8fed988, final database)
     - ``evc_inter_part_enable``
     - GDS; 971 nets changed (519 untouched start nets moved); sign-off, flat timing and own checks lost with the machine
     - +2.8 (extracted)
     - 0
     - +6.9
     - not read
     - not read
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 ECO, third layout's edit with special held wires (routed database)
     - ``evc_inter_part_enable``
     - stopped in the second try at 133 violations
     - not read
     - not read
     - not read
     - not read
     - 133 (router)
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - partition rebuilt at 8 threads on the machine of 30 December (sign-off with ``--release``)
     - ``evc_part``
     - GDS and views; SIGNOFF PASS, 29 checks, ``record`` 15 of 15
     - +26.8 (sign-off)
     - 0
     - +8.9 (sign-off)
     - not read
     - pass
     - 8,184.8 (sign-off)
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 top laid out anew, built at b60fda0 (global route)
     - ``evc_inter_1_1_1``
     - global route; detailed route started, lost with the machine
     - +13.1
     - 0
     - +5.0
     - not read
     - not run
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - partition rebuilt in a clean clone of 5ef2824 (sign-off with ``--release``)
     - ``evc_part``
     - GDS and views; SIGNOFF PASS, 29 checks, ``record`` 15 of 15
     - +27.6 (sign-off)
     - 0
     - +7.0 (sign-off)
     - not read
     - pass
     - 8,184 (sign-off)
     - *Release 1.1.1: PART_EN Power-On Mend*
   * - release 1.1.1 top laid out anew, clean clone of 5ef2824 (routed database)
     - ``evc_inter_1_1_1``
     - detailed route, 0 violations; overflow 0 at global route (+13.8, +5.8); ECO rounds started
     - +9.2 (extracted)
     - 0
     - -9.7
     - 0
     - 0 (router)
     - not read
     - *Release 1.1.1: PART_EN Power-On Mend*

Figures of the sign-off run of the first partition layout, from its report:
power 76.4 mW at TT on the workload run (SRAMs 50.7 mW), static drop 0.83%
(limit 1.0%), clock latency 323 ps and skew 60 ps at SS, 376,493 um of
signal wire.
