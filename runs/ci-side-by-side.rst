CI side by side
===============

``make ci`` ran its seven checks one after another, and each sign-off run took every core of the machine. The two
functional sign-off runs are most of the work, because their mutants rebuild and rerun the testbench. Timed alone at
``-j 3`` on commit 5c68f85, under ``nice`` on the shared machine::

    OPEN  mutants      1 of 2 items passed, 530 s          (lttpr_lane, 8:52 in all, 1,202 s of CPU)
    PASS  mutants      2 of 2 items passed, 899 s          (lttpr, 15:00 in all, 2,303 s of CPU)

The partition's flow through placement and both early checks are short beside them. ``make ci`` now starts the
checks side by side with ``make -j 6`` on ``CI_CORES`` cores. The top's run gets half of the cores with
``signoff run -j``, the partition's a quarter, and the partition's flow (``THREADS``) and the early checks the rest.

A clean clone of commit 30bd650 ran ``.ci/run`` with ``HOME`` set to an empty folder, ``CI_CORES=6`` and ``nice -n
10``, held to six cores with ``taskset``. The machine's load average stood between 14 and 19 on its 15 cores
throughout. It passed::

    Elapsed (wall clock) time (h:mm:ss or m:ss): 16:24.73
    Percent of CPU this job got: 409%

.. list-table::
   :header-rows: 1

   * - Check
     - Cores
     - Result
   * - model tests
     - 1
     - 77 pass
   * - ``signoff run --only lock,design,bench,mutants,coverage``, partition
     - 2
     - SIGNOFF PARTIAL, mutants open at 22 of 30 as listed in ``signoff/pending``
   * - the same, top
     - 3
     - SIGNOFF PARTIAL, 5 checks pass
   * - partition flow through placement, floorplan and scan check
     - 1
     - meets the floorplan and scan targets
   * - ``signoff run --early``, partition and top
     - 1
     - SIGNOFF PARTIAL, every check run passes

By the times of their reports, the top's early check ended 2.5 minutes in, the partition's flow with its early check
6.6 minutes in, the partition's functional run at 13.6 minutes and the top's at 16.4 minutes. The top's functional run
is the longest path. The flow's core stands idle after its checks, because a sign-off run keeps the core count it
started with. The sequential arrangement was not timed on this machine, and neither was the default of eight cores.
