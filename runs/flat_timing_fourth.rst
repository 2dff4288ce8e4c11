Fourth Flat Timing
==================

This is the flat timing of the delivered pair: the top's fourth layout after
its second ECO round (*Top Level: Fourth Layout*) with the partition's fifth
layout (*Partition Fifth Layout*). Both netlists, the top's parasitics and
each copy's parasitics at its instance were read in OpenSTA by ``make
flat-timing FLAT_OUT=build/flat/fourth`` in the working checkout at commit
88c5b69, and the per-bit table was written by ``make flat-port-table``.
All four runs pass.

.. list-table::
   :header-rows: 1

   * - figure
     - third flat timing
     - fourth flat timing
   * - worst setup at SS, ``func``
     - -17.3 ps in the top's own logic
     - +7.6 ps (the top's ``u_expand.small16_q``)
   * - setup inside the copies at SS
     - +28.7 ps or more
     - +29.0 ps or more
   * - worst setup at a partition port bit, SS
     - +97.1 ps
     - +21.5 ps (``tile_valid`` of ``u_part_5``)
   * - worst hold at FF, ``func``
     - -5.1 ps (``pred_ready`` into ``pred_last``)
     - +7.0 ps inside ``u_part_3``; the top's own logic +8.0 ps
   * - worst hold at a partition port bit, FF
     - +13.3 ps
     - +12.3 ps (``fill_data[220]`` of ``u_part_3``)
   * - ``shift`` at SS and FF
     - hold -5.1 ps at FF
     - setup +6,207.9 ps, hold +7.0 ps
   * - port bits over their outside budget
     - one ``fill_data`` bit of ``u_part_4``
     - ``tile_valid`` of ``u_part_5`` (636.3 ps against 620, slack +21.5 ps)

The top's misses of the third run are gone with their causes (the north
stages' reset register, the collector's selects without ``pred_ready`` and
the north edge's clock). Inside the copies hold is 7.0 ps at the least,
against 8.9 ps in the partition's own sign-off run, which is the 4 to 6 ps
that a copy loses in its placed context. The ``tile_valid`` bit of
``u_part_5`` takes 16.3 ps more than its outside share and still meets
setup by 21.5 ps, since the partition's side of the path is short. Its
path on the top's side was not traced further. One
``tile_last`` output of ``u_part_4`` uses -4.8 ps of outside share at FF,
below the 0 ps minimum, and holds by 89.3 ps, because the top's capture
register adds its own delay.

The per-bit table is ``runs/flat_port_budget_fourth.csv``, the group summary
is ``runs/excerpts/flat_fourth_func.txt``, and the tables by port group and
copy are in *Junagadh-MC Partition Constraints*, section After.

The four runs took 35 minutes in all at one thread each, beside the top's
sign-off run.
