Route at RTL freeze
===================

Runs 11 and 12 rebuilt both levels from synthesis on the RTL of b1fe23c, which holds the changes of the second review
(configuration while a link runs, reset carriers, the skew buffer's reset wait, the add rule), the deskew after an
underflow, and the decoder writes at constant indices. The flow differs from runs 9 and 10 by smaller leaf clusters
with BUFx12f sink buffers, a 15% slew margin in repair, a wider supply mesh at the top and spread trunks.

Partition
---------

Run 11 took the partition through ``make lane-final lane-views`` in 45 minutes at 8 threads. Global routing had no
overflow, detailed routing reached 0 markers, and the whole ``signoff run`` gave SIGNOFF OPEN::

    SIGNOFF OPEN lttpr_lane (not signed off): 26 passed; open: mutants

The two failures of run 9 are gone. The worst clock slew at TT fell from 71.8 ps to 20.6 ps with the smaller leaf
clusters, and no data pin is over 120 ps. Gate simulation passes every run on both netlists from all four starts,
which it did not in run 9 (run record Lanes out of step after an underflow).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 11
   * - cells at synthesis
     - 22,167
     - 21,811
   * - setup slack, SS
     - +31.9 ps
     - +36.4 ps
   * - hold slack, FF
     - +6.1 ps
     - +7.7 ps
   * - clock slew at TT
     - 71.8 ps
     - 20.6 ps
   * - clock latency and skew
     - 203 ps, 34.2 ps
     - 213 ps, 33.9 ps
   * - power in the workload, SRAMs
     - 11.36 mW, 1.59 and 1.59 mW
     - 12.08 mW, 1.59 and 1.59 mW
   * - static IR drop
     - 0.38%
     - 0.34%
   * - trunk-layer share
     - 94.5%
     - 93.3%
   * - SLVT share
     - not measured
     - 0%

The mutant bar stays open at 22 of 30 (run record Mutant check's copy of the RTL). The run wrote the first rows of
``runs/signoff.csv``.

Top
---

Run 12 rebuilt the top on run 11's views with ``make top-final`` in 80 minutes at 8 threads, 55 of them in detailed
routing. The first power grid stopped at once::

    [ERROR PDN-0107] Width (3.2000 um) specified for layer M8 is greater than maximum width (2.0000 um).

so the mesh is now 2.0 um straps at a 5.4 um pitch on M8 and M9, which carries more metal per rail than the 1.6 um
straps at 10.8 um of run 10. The eight trunks arrived within 17.6 ps of each other (261.2 to 278.9 ps at SS), and the
top's registers at 399.5 ps against the partitions' registers at 427.2 ps. Global routing had no overflow and
detailed routing reached 0 markers.

The whole ``signoff run`` passed 24 checks and failed five::

    SIGNOFF FAIL lttpr (not signed off): 24 passed; failed: ir, drc, clocks, electrical, rebuilt; open: levels

* ``rebuilt`` and ``ir``: the committed bump points were still those of run 10's grid, so a point lay on no strap.
  With the points of the new grid committed, a second run of ``ir`` and ``rebuilt`` passed, at 1.28% of drop
  against 1.7% (2.14% in run 10, with the narrower mesh).
* ``drc``: 21,460 markers of V6.S.1-2-3 in the strip's via stacks from M2 to M7, which have no cut pitch. The
  partition connections have one and are clean. This needs a new grid and a new route.
* ``clocks``: 72.1 ps of clock slew at TT on 8 of 2,453 pins, all on one leaf of ``u_counters``, against 60 ps.
* ``electrical``: 24 pins at up to 147.6 ps of data slew at SS, the inputs of the east-edge output buffers.
* ``levels``: open, since the partition's own run is OPEN.

The trunk-layer share rose from 85.8% to 92.7% with the trunks 1.08 um apart, and the flow's hold margin of 15 ps
left +3.6 ps at FF where run 10 missed by 10.3 ps on the scan inputs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 12
   * - setup slack, SS
     - +50.9 ps
     - +51.7 ps
   * - hold slack, FF
     - -10.3 ps (3 endpoints)
     - +3.6 ps
   * - clock latency and skew of the top's registers
     - not read
     - 374 ps, 57.7 ps
   * - static IR drop
     - 2.14%
     - 1.28%
   * - trunk-layer share
     - 85.8%
     - 92.7%
   * - power in the workload, of which the partitions
     - 99.3 mW
     - 105.9 mW, 96.6 mW
   * - DRC
     - not run
     - 21,460 V6 spacing markers

The post-route repair of the last slew misses and the grid's cut pitch are the next work. Neither was run.

Own checks on runs 11 and 12
----------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift (``make lane-scan top-scan``)
     - 4 of 4 partition chains, 35 of 35 top chains with the partition netlist in all eight places
   * - SLVT share (``make lane-vt top-vt``)
     - 0% at both levels
   * - trunk-layer share (``make lane-trunks top-trunks``)
     - 93.3% in the partition, 92.7% at the top
   * - flat timing (``make flat-timing``)
     - func: setup +37.2 ps at SS, hold +1.0 ps at FF; shift: +102.4 and +6.1 ps
   * - idle-power ratio (``make idle-power``)
     - 17.77%, against 15%

The idle figure misses. Of the 14.95 mW of standard-cell power in the idle run, 11.67 mW is inside the partitions,
whose root gates are closed then, against 74.27 of 84.12 mW in the workload::

    run       window ns      cells mW  partitions mW  top mW  macros mW  annotated
    workload   1703 to 8743      84.12          74.27    9.85      28.76     99.99%
    idle        123 to 5643      14.95          11.67    3.28       2.06     99.99%

Where that power goes inside a gated partition has not been read yet. The flat hold slack of +1.0 ps at FF is
within the 4 to 6 ps by which flat hold can differ from a block timed alone, so the partition's own hold margin
(+7.7 ps) is the one to keep.
