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

Partition of commit c8a549a
---------------------------

The partition's hand-off views were built from copies of the partition's final database, SPEF and views of commit
c8a549a, before its sign-off. The top had not reached its finishing stage, so its views were not built. Both SDCs read
back to the slack of the project's SDCs::

    handoff: lttpr_lane lttpr_lane_func.sdc ss setup slack 25.8
    handoff: lttpr_lane lttpr_lane_func.sdc ff hold slack 3.85
    handoff: build/handoff/lttpr_lane/lttpr_lane_func.sdc gives the slack of the project's SDC at ss, tt, ff
    handoff: lttpr_lane lttpr_lane_shift.sdc ss setup slack 868.02
    handoff: build/handoff/lttpr_lane/lttpr_lane_shift.sdc gives the slack of the project's SDC at ss, tt, ff

.. list-table::
   :header-rows: 1

   * - Clock (mode ``func``)
     - Insertion delay at SS, TT, FF (ps)
   * - ``core_clk``
     - 182.7, 133.4, 104.9
   * - ``rx_clk``
     - 213.1, 150.9, 115.6

The ``core_clk`` figures stand above those of the views' ``.latency`` files (154.6, 120.2 and 101.0 ps), because the
views are written without the SDC's driving cell, whose slower edge at the pin this session keeps.

The two SDC sessions take about a minute and a half each at ``THREADS=2``.

Failing inputs
--------------

Each check was run once on a bad input, made from a good output by hand in the build folder:

* the partition's written SDC without its late cell derate: ``gives {ss setup -849.16}, the project's SDC gave {ss
  setup -988.96}`` (on the placed partition of commit 30bd650, without parasitics)
* the same SDC with a reference pin renamed: ``[ERROR STA-0130] pin not found``
* the partition's abstract with the pin ``comp_command[0]`` removed: ``has 84 pins and the block 85 ports, not the same
  names``
* the GDS of the placed partition checked as the top: ``top cells are ['lttpr_lane'], not lttpr alone``

Not run: the top's abstract, SDCs and GDS count on a routed top, and ``make handoff`` as one command.
