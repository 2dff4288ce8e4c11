Third Flat Timing
=================

This is the flat timing after the rebudget: the top's third layout after its
ECO (*Top Level: Third Layout*) with the partition's fifth layout
(*Partition Fifth Layout*), which was hardened with the budgets derived from
run *Second Flat Timing*. Both netlists, the top's parasitics and each copy's
parasitics at its instance were read in OpenSTA by ``make flat-timing
FLAT_OUT=build/flat/after`` in the working checkout at commit 687ef23, and
the per-bit table was written by ``make flat-port-table``.

The script stopped on its first try, because the staged top leaves each
partition's ``job_ready`` unconnected and the port search met a pin without
a net. It now skips such a pin, and the table lists ``job_ready`` as open at
the top (commit 687ef23 and the commit of this record).

.. list-table::
   :header-rows: 1

   * - figure
     - second flat timing (before)
     - third flat timing (after)
   * - worst setup at SS
     - -175.6 ps (``u_part_6``, job bus)
     - -17.3 ps, 3 endpoints, all in the top's own logic
   * - worst setup at a partition port bit, SS
     - -175.6 ps
     - +97.1 ps (``tile_valid`` of ``u_part_2``)
   * - setup inside the copies at SS
     - not recorded
     - +28.7 ps or more in every copy
   * - hold at FF
     - -11.8 ps in the top
     - -5.1 ps, one endpoint (``pred_ready`` into ``pred_last``)
   * - worst hold at a partition port bit, FF
     - -1.5 ps inside the copies
     - +13.3 ps (``fill_data`` of ``u_part_3``)
   * - hold inside the copies at FF
     - -1.5 ps
     - +6.8 ps or more in every copy
   * - port bits over their outside budget
     - 149 job bus bits and others
     - one ``fill_data`` bit of ``u_part_4`` (514 ps against 500, slack +235.1 ps)

Every partition port bit meets setup and hold in all eight contexts with the
one constraint set. The top's own misses are those of its sign-off run: the
north clock gates' enables from ``reset_top_q`` at SS, and ``pred_ready``
into ``pred_last`` at FF, where this run reads hold 5.4 ps worse than the
top's flow did against its own reference.

The per-bit table is ``runs/flat_port_budget_third.csv``, the group summary
is ``runs/excerpts/flat_third_func.txt``, and the tables by port group and
copy are in *Junagadh-MC Partition Constraints*, section After.

In shift mode the run at SS passes, and the run at FF misses hold by 5.1 ps
on the same ``pred_ready`` path into ``pred_last``; setup has 6.5 ns to
spare in the 7 ns shift period.
