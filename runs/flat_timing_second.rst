Second Flat Timing
==================

This is the first flat timing of a consistent pair: the top's second layout
with the partition's third layout, which is the partition that the top was
built with. Both come from the clean-clone builds (*Partition Third Layout*,
*Top Level: Second Layout*). The inputs were copied to
``build/flat/inputs2``, and the func runs at SS and FF were made with the
script and the top's constraints of commit ed73d47, which hold the
partitions' ``scan_out`` pins at 0 in func. Shift mode was not run.

    MODE=func CORNER=SS FLAT_TOP=build/flat/inputs2/evc_inter FLAT_PART=build/flat/inputs2/evc_part \
      FLAT_OUT=build/flat/second/func_SS sta -no_init -exit scripts/flat_timing.tcl
    make flat-port-table FLAT_OUT=build/flat/second FLAT_PART=build/flat/inputs2/evc_part \
      FLAT_TABLE=runs/flat_port_budget_second.csv

The per-bit table is ``runs/flat_port_budget_second.csv`` and the group
summary is in ``runs/excerpts/flat_second_func.txt``.

.. list-table::
   :header-rows: 1

   * - figure
     - first flat timing
     - second flat timing
   * - worst setup at SS
     - -206.4 ps (``u_part_6``, job bus)
     - -175.6 ps (``u_part_6``, job bus)
   * - job bus bits that miss setup (rows 3 and 4)
     - 164
     - 149
   * - setup in the top's own logic at SS
     - -51.7 ps
     - -17.3 ps, 12 endpoints
   * - hold in the top at FF
     - -84.5 ps
     - -11.8 ps, 18 endpoints
   * - hold inside the copies at FF
     - -1.4 ps
     - -1.5 ps, one endpoint in each copy
   * - output hold below the 0 ps minimum
     - every tile output bit of ``u_part_6``
     - none

The job bus into rows 3 and 4 is still the one large miss. Its outside share
stays within the 650 ps budget for most bits (up to 692 ps in ``u_part_6``,
6 bits over), but the partition's side takes up to 507 ps against its 320
ps share. The slow edge of the long top net that feeds four copies reaches
the partition's input, so the fix needs repeaters or a register stage on
the top side, and a partition constraint for the input transition that the
top delivers. ``rst_n`` into ``u_part_1`` (-12.0 ps, 517 ps outside against
500) and ``tile_valid`` in ``u_part_5`` and ``u_part_7`` (down to -16.5 ps,
614 ps outside against 450) are the other misses. The output hold minimums
of the first table no longer go below 0, so that part of the rebudget is
not needed with this top.
