Findings Bench
==============

Two mutants of the top survived the release 1.0 bench. This run tried to
close both in the top testbench, on the released RTL, at commit 98017ff in
the working checkout.

``drop_read`` stuck at its inactive value survived because the *Junagadh-MC
Interface Specification* gave no bound for the SLVERR of a read cut by
``rst_n``. The bound now stands in its section Resets at the ports: the
response comes at the first ``aclk`` edge at which ``rst_n`` is low for a
read that the slave holds, waiting or handed to the ``clk`` domain, and one
edge later for a read taken at that edge or waiting behind a write in
progress. The ``resets`` run checks the exact edge for the held, in-progress
and taken cases. On a copy of the RTL with the mutant planted, the run fails:

.. code-block:: text

   ERROR cycle 9148: read cut by rst_n answered at edge 9146, the specification gives 9144

The J1 clock-gate enable held on is caught by a check that the ``job_data``
pins of rows 2 to 4 hold between jobs. With that check in the top bench,
every run failed on a copy with the mutant planted and passed on the released
RTL, but the sign-off command refused the bench:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 33 s
           fail bench/inside: 8 places where the bench reaches inside the design: tb/evc_inter_tb.sv:576 dut.u_part_2, ...

The check was taken out again, and the mutant stays a listed survivor; the
fill-latency testbench, an own check, keeps the job-bus hold check.

.. list-table::
   :header-rows: 1

   * - figure (``signoff run signoff/evc_inter.toml``)
     - release 1.0
     - this run
   * - mutants caught, over all modules
     - 28 of 30
     - 28 of 30
   * - mutants caught, control logic
     - 18 of 20
     - 19 of 20
   * - coverage, lines and branches
     - 100%, 99.9% (791 of 792)
     - 100%, 99.9% (791 of 792)
   * - bench
     - 16 of 16 items
     - 16 of 16 items

The survivors are the fill writer's stop at beat 112, the J1 clock-gate
enable and ``job_start`` of ``evc_part_hseq``. Gate-level simulation was not
run for this bench change, and the cases of a read waiting behind a write
and of a delayed ``axi_rready`` rest on reading the RTL, not on a run.
