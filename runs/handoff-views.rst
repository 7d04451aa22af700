Hand-off views
==============

``make handoff`` copied only what the finishing stage and the partition's views had written, and its SDCs were the
project's own. Those read the long-life fragment from ``build/tech`` and the sign-off command's budget procedures from
its installation, so they could not be read outside the project. Its rule also made no view that the finishing stage
lacks, the top's abstract among them.

The hand-off SDCs are now written by ``flow/handoff.tcl`` from a session on the final layout at SS, TT and FF, and read
back in a second session, which must give the same worst setup and hold slack at each corner within 0.1 ps. The top's
abstract is written by ``flow/handoff_lef.tcl`` and read back against the die and the port names, and the top's GDS is
counted by ``flow/handoff_gds.py`` for eight partitions and one SRAM of each kind in every partition.

Rebuild of commit c8a549a
-------------------------

``make handoff`` ran as one command on copies of both levels' final databases, SPEFs, GDS and the partition's views of
commit c8a549a, before their sign-off, with ``make -o`` on the copied files so that nothing was rebuilt. It passed in
3.8 minutes at ``-j 2`` and ``THREADS=2``, and ``build/handoff`` came to 149 MB::

    handoff_gds: lttpr holds 8 of lttpr_lane
    handoff_gds: lttpr_lane holds 1 of fakeregfile_64x64
    handoff_gds: lttpr_lane holds 1 of fakeregfile_128x64
    handoff: lttpr abstract 179.28 x 429.3 um, 505 pins
    handoff: build/handoff/lttpr/lttpr_func.sdc gives the slack of the project's SDC at ss, tt, ff
    handoff: build/handoff/lttpr/lttpr_shift.sdc gives the slack of the project's SDC at ss, tt, ff
    handoff: build/handoff/lttpr_lane/lttpr_lane_func.sdc gives the slack of the project's SDC at ss, tt, ff
    handoff: build/handoff/lttpr_lane/lttpr_lane_shift.sdc gives the slack of the project's SDC at ss, tt, ff

The slack compared is that of the hand-off session, with the three corners loaded together and one SPEF, and it is
not the sign-off figure. In mode ``func`` it read +72.3 ps of setup at SS and -5.06 ps of hold at FF at the top, and
+25.8 and +3.85 ps in the partition. A session at FF alone on the top's hand-off SDC gave -1.86 ps of hold on
``u_counters/corrected[12]`` (scan input). The sign-off run of this rebuild judges both.

.. list-table::
   :header-rows: 1

   * - Clock (mode ``func``)
     - Level
     - Insertion delay at SS, TT, FF (ps)
   * - ``core_clk``
     - top
     - 391.4, 280.2, 214.9
   * - ``pclk``
     - top
     - 75.8, 54.0, 39.3
   * - ``core_clk``
     - partition
     - 182.7, 133.4, 104.9
   * - ``rx_clk``
     - partition
     - 213.1, 150.9, 115.6

The partition's ``core_clk`` figures stand above those of its views' ``.latency`` files (154.6, 120.2 and 101.0 ps),
because the views are written without the SDC's driving cell, whose slower edge at the pin this session keeps. The
``rx_clk_N`` budgets of the top's SDCs count from the pin, since no register of the top is on those clocks.

Failing inputs
--------------

Each check was run once on a bad input, made from a good output by hand in the build folder:

* the partition's written SDC without its late cell derate: ``gives {ss setup -849.16}, the project's SDC gave {ss
  setup -988.96}`` (on the placed partition of commit 30bd650, without parasitics)
* the same SDC with a reference pin renamed: ``[ERROR STA-0130] pin not found``
* the partition's abstract with the pin ``comp_command[0]`` removed: ``has 84 pins and the block 85 ports, not the same
  names``
* the GDS of the placed partition checked as the top: ``top cells are ['lttpr_lane'], not lttpr alone``

Release rebuild (runs 18 and 20)
--------------------------------

A fresh reading found the hand-off figures of the rebuild of runs 15 and 17 apart from sign-off's: +4.38 ps of hold at
FF in the partition against +8.22 ps. The session read the SPEF once with three corners defined. It now reads it once
for each corner, and on run 15's partition it then gave +8.22 ps, with the insertion delays of sign-off.

The check of a written SDC compared only the worst setup and hold slack at each corner, so an exception or budget lost
away from the worst path passed. It now also compares the number of endpoints timed and the sum of every endpoint's
worst slack, within the rounding of the written delays. On run 15's partition it failed on a written SDC without the
hold exception from ``core_clk`` to ``rx_clk``, and on one with a single ``tx_data`` output budget lowered by 10 ps::

    handoff: lane_func_bad.sdc times 5611 endpoints for ss hold, the project's SDC 5610
    handoff: lane_func_bad2.sdc gives a slack sum of 3555297.233 for ss setup, the project's SDC 3555287.233

``make handoff`` now ends by requiring that each level's last sign-off report reads PASS or OPEN and that every file it
read is unchanged (``scripts/signed_inputs.py``). That failed on a report whose verdict was FAIL and whose databases had
since been rebuilt.

In the clone of runs 18 and 20, after ``make signoff``, ``make handoff`` built every view and passed every check, and
``build/handoff`` came to 173 MB::

    handoff: build/handoff/lttpr/lttpr_func.sdc gives the timing of the project's SDC at ss, tt, ff
    handoff: build/handoff/lttpr/lttpr_shift.sdc gives the timing of the project's SDC at ss, tt, ff
    handoff: build/handoff/lttpr_lane/lttpr_lane_func.sdc gives the timing of the project's SDC at ss, tt, ff
    handoff: build/handoff/lttpr_lane/lttpr_lane_shift.sdc gives the timing of the project's SDC at ss, tt, ff
    signed_inputs: build/signoff/lttpr_lane/report.json OPEN, 38 inputs
    signed_inputs: build/signoff/lttpr/report.json OPEN, 46 inputs

The sessions gave +8.22 ps of hold at FF in the partition and +11.77 ps at the top, as sign-off did. The top's setup at
SS read +13.6 ps against sign-off's +15.5 ps, with the three corners loaded together.
