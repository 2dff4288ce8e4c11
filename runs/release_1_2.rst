Release 1.2: Clean Build
========================

Release 1.2 is the 1100 MHz grade of release 1.1's function, with the levels
``evc_part_1100`` and ``evc_inter_1100``. It will be built as releases 1.0
and 1.1 were, by ``make signoff`` in a fresh clone with ``build/`` as a
plain folder, and that make now rebuilds both releases before the grade:

.. code-block:: text

   make -j2 -k signoff SIGNOFF_ARGS=--release

at the default thread counts (front end 4, partition back end 8, top back
end and ECO 12). The build has not run yet. This record holds its plan, and
the results will be added under *Record*.

Plan
----

Each release step is planned at the longer of its two clean builds (runs
*Release 1.0: Clean Build* and *Release 1.1: Clean Build*), which is release
1.1's wherever both builds timed the step. A grade step is planned at the
release's figure except where the grade's own stage has been timed. Those
figures come from ``scripts/stage_times.sh`` on the working checkout's
``build/evc_part_1100`` and ``build/evc_inter_1100`` (2026-12-26, 22:09 to
23:11 UTC) and from its bench-only run of the released runs on the grade's
copy (21:12). The grade's clock trees and the partition's global route ran
at the build's thread counts and stand as measured. Its front-end stages ran
at 8 and 12 threads instead of 4, so the release's figures are planned for
them. All of them ran beside other layout work, and the top's clock tree
took 16 min 25 s against 7 min 53 s for release 1.1's. The grade partition's
detailed route, still running then, had used the same CPU time for its first
pass as the released partition's route (1 h 41 min), so its length is taken
as the release's.

Times are in hours and minutes. The slower host column scales every step by
1.5 to 2, as the partition's stages ran there. The last column is where a
step ends when the whole build runs as one make on this machine, counted
from its start.

.. list-table::
   :header-rows: 1

   * - step
     - planned
     - slower host
     - from
     - ends after
   * - ``evc_part``: synthesis to placement
     - 0:04
     - 0:06 to 0:08
     - 1.1 (1.0: 0:04)
     - 0:04
   * - ``evc_part``: clock tree and global route
     - 0:17
     - 0:25 to 0:33
     - 1.1 (1.0: 0:14)
     - 0:21
   * - ``evc_part``: detailed route
     - 1:03
     - 1:34 to 2:05
     - 1.1 (1.0: 0:51)
     - 1:23
   * - ``evc_part``: ECO repair and route
     - 1:04
     - 1:36 to 2:07
     - 1.1 (1.0: 0:52)
     - 2:27
   * - ``evc_part``: finish, GDS and views
     - 0:03
     - 0:05 to 0:06
     - 1.1 (1.0: 0:02)
     - 2:30
   * - ``evc_part``: sign-off
     - 0:16
     - 0:24 to 0:32
     - 1.1 (1.0: 0:10)
     - 2:46
   * - ``evc_inter``: synthesis to global route
     - 0:34
     - 0:51 to 1:08
     - 1.1 (1.0: 0:26)
     - 3:08
   * - ``evc_inter``: detailed route
     - 0:39
     - 0:59 to 1:18
     - 1.1 (1.0: 0:30)
     - 3:48
   * - ``evc_inter``: two ECO rounds
     - 1:21
     - 2:02 to 2:42
     - 1.1 (1.0: 1:18)
     - 5:09
   * - ``evc_inter``: finish, GDS and clock reports
     - 0:04
     - 0:06 to 0:08
     - 1.1 (1.0: 0:03)
     - 5:13
   * - ``evc_inter``: sign-off
     - 0:54
     - 1:21 to 1:48
     - 1.1 (1.0: 0:42)
     - 6:07
   * - ECO: synthesis, edit, route, finish and GDS
     - 0:28
     - 0:42 to 0:55
     - 1.1
     - 6:31
   * - ECO: sign-off
     - 0:46
     - 1:09 to 1:32
     - 1.1
     - 7:17
   * - ECO: released runs on the patched bench
     - 0:01
     - 0:02
     - 1.1
     - 0:02
   * - flat timing, ``evc_inter``
     - 0:45
     - 1:08 to 1:30
     - 1.1
     - 6:01
   * - flat timing, ECO
     - 0:45
     - 1:08 to 1:30
     - 1.1
     - 7:16
   * - own checks, ``evc_part`` and ``evc_inter``
     - 0:05
     - 0:08 to 0:11
     - 1.0
     - 6:12
   * - own checks, ECO
     - 0:05
     - 0:08 to 0:11
     - as the release levels'
     - 7:22
   * - ``evc_part_1100``: synthesis to placement
     - 0:04
     - 0:06 to 0:08
     - release (grade: 0:05 at 8 threads)
     - 0:06
   * - ``evc_part_1100``: clock tree and global route
     - 0:22
     - 0:33 to 0:44
     - grade, measured
     - 0:28
   * - ``evc_part_1100``: detailed route
     - 1:03
     - 1:34 to 2:05
     - release
     - 1:31
   * - ``evc_part_1100``: ECO repair and route
     - 1:04
     - 1:36 to 2:07
     - release
     - 2:34
   * - ``evc_part_1100``: finish, GDS and views
     - 0:03
     - 0:05 to 0:06
     - release
     - 2:49
   * - ``evc_part_1100``: sign-off
     - 0:16
     - 0:24 to 0:32
     - release
     - 3:05
   * - ``evc_inter_1100``: synthesis to global route
     - 0:43
     - 1:04 to 1:25
     - clock tree measured (0:16), the rest as release (grade: synthesis to placement 0:16 at 12 threads)
     - 3:48
   * - ``evc_inter_1100``: detailed route
     - 0:39
     - 0:59 to 1:18
     - release
     - 7:57
   * - ``evc_inter_1100``: two ECO rounds
     - 1:21
     - 2:02 to 2:42
     - release
     - 9:18
   * - ``evc_inter_1100``: finish, GDS and clock reports
     - 0:04
     - 0:06 to 0:08
     - release
     - 9:22
   * - ``evc_inter_1100``: sign-off
     - 0:54
     - 1:21 to 1:48
     - release
     - 10:16
   * - ``evc_inter_1100``: released runs on the grade's copy
     - 0:01
     - 0:01 to 0:02
     - grade, measured
     - 3:48
   * - flat timing, ``evc_inter_1100``
     - 0:45
     - 1:08 to 1:30
     - release
     - 10:07
   * - own checks, grade
     - 0:06
     - 0:09 to 0:12
     - release
     - 10:22
   * - **whole build, one make**
     - **10:22**
     - **15:33 to 20:43**
     - the steps add up to 16:38
     -

The releases' steps come first in make's order, and the second job slot
takes the grade's. So the two partitions are built side by side from the
start, and their detailed routes, at 18.6 to 18.9 GB each by the router's
own peak (DRT-0267) in the released partition's logs, fit together in the 47
GB. A top's detailed route or ECO route peaks at 27.0 to 28.3 GB (the
released top's routes and the ECO's edit route) and a top's sign-off run
takes 15 to 25 GB, so nothing heavy may run beside a top route, and no two
top sign-off runs together. Most of this order comes from the data, since
the ECO edits the released top's final database and every sign-off run reads
its level's GDS. In ``make signoff`` the Makefile adds the rest. The ECO's
route and its sign-off run wait for the released top's sign-off stamp (in
``make signoff-runs`` too), and the grade's top route waits for the stamps
of both release tops' sign-off runs. That wait is the long gap between the
grade top's global route, done at 3:48, and its detailed route, which starts
at 7:17. The light steps fill the other slot, with a partition's sign-off
beside a top route, flat timing beside a sign-off run and the grade top's
front end beside the released top's routes. No rule keeps the grade
partition's ECO route apart from the released top's first route (19 and 27
GB). In the plan the partition is done 34 minutes before that route starts,
and the sittings below keep the two apart in any case. The plan's main
uncertainty is the cores. Two partition back ends at 8 threads fill the 15
cores, and the grade top's front end at 12 threads beside a top route asks
for more than there are. The grade stages timed beside other work took up to
twice the release's time.

We checked this order in a scratch checkout of commit c10e424, with
stand-ins for the tools that sleep for each step's planned time (one second
for two minutes) and write the files that make expects. ``make -j2 -k
signoff SIGNOFF_ARGS=--release`` ran the heavy steps in the order of the
table, one at a time apart from the two partitions' routes, and ended at
10:49 of planned time against the table's 10:22. The difference is make's
own work between the steps, which the stand-ins stretch 120 times. The
stand-in own checks failed on their empty netlists, so their steps and the
ECO's own checks after them did not run. With the grade partition's two
routes made 1.5 times as long, its ECO route ran 10 minutes into the
released top's route (47 GB together). At commit ca33d25, before the ECO's
route waited for the top's sign-off stamp, the same check ran the ECO's edit
route 9 minutes into the released top's sign-off run (53 GB together).

The build is longer than a working session, so it will run in three sittings
in the same clone. Each is one make whose goals end where no stage is cut
short:

* A, ``make -j2 -k top-grt gtop-grt``: both partitions to their views and
  both tops to global route, 3:18 here and 4:58 to 6:37 on the slower host.
* B, ``make -j2 -k signoff-runs signoff-checks SIGNOFF_ARGS=--release``:
  releases 1.0 and 1.1 through sign-off, flat timing and own checks, 4:14
  here and 6:21 to 8:28 on the slower host.
* C, ``make -j2 -k signoff SIGNOFF_ARGS=--release``: the grade, with every
  release step found current, 3:04 here and 4:36 to 6:09 on the slower
  host.

That is 10:37 in all (15:55 to 21:13 on the slower host), 15 minutes more
than one make because each sitting ends with one slot idle. A session too
short for B or C can stop after ``make -j2 -k top-final`` or ``make -j2 -k
gtop-final``, 2:04 into either. A stage that is stopped writes no database
and starts again from its beginning, so a session must never end inside a
detailed route, and a sign-off run that is stopped starts over. Everything
finished stays finished. A stage is current while the content stamps of its
sources under ``build/hash`` stand, and these change only with the file's
SHA-256, so a ``git pull`` that re-dates files or changes only the grade's
files leaves every release stage current. A step of ``make signoff`` runs
again only when the SHA-256 list of what it reads differs from its stamp in
``build/passed`` (sign-off stamps carry ``.release`` in their names). Before
each sitting, ``make -n`` with that sitting's goals shows what a pull has
made stale. No other layout work may run on the machine during a sitting,
since two partition routes leave about 9 GB and a top route about 19 GB.

The grade's sign-off runs in sitting C compare their figures with the
grade's rows of ``runs/signoff.csv``, as every ``--release`` run does, and
there are none yet. Those rows come from a ``--record`` run of each grade
level in the working checkout, committed and pulled into the clone before
sitting C. The pull leaves every release step current, since each step's
stamp lists only its own level's rows. The top's record run is a heavy step
of its own (up to 25 GB), so it cannot run beside the clean build's top
routes or sign-off runs either.

The grade partition's second hardening (run *Grade Second Pass*) timed its
detailed route at 2 h 1 min and its ECO round's route at 2 h 14 min, with
the router keeping about four of its eight threads busy, against the 1 h 41
min planned here for each. With those figures the partition's back end
alone takes about 5 h 10 min, and the plan above is about 1 h 15 min short
on this machine before any other step slows. In the third pass (run *Grade
Third Pass*) the same partition's ECO route took 1 h 3 min with nothing
else running, the top's detailed route 34 min at twelve threads, and the
top's first ECO route over ten minutes an iteration, so the routes' times
vary with the load by a factor of two.

Record
------

This section will hold the build as it ran: for each sitting its date,
hours, commit, pulls and make goals; for each step the sitting that built it
and its wall time from ``scripts/stage_times.sh`` beside the plan; each
sign-off run's verdict and figures; the steps that a later sitting found
current by their stamps; and every stop, restart and failure with its cause.
Nothing has been built yet.