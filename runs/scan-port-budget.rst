Scan port budget in mode func
=============================

After the die was reshaped (run 6), the top missed setup by 16.3 ps at SS on paths from the north-edge scan inputs
to the southern partitions::

    scan_in[29] (in)           500.0 input external delay
    ... ten buffers along the strip ...
    u_lane_7/scan_in[1]        934.3 data arrival time
                               918.0 data required time
    slack (VIOLATED)           -16.3

The func SDC gave every scan port half the period outside. In functional operation ``scan_en`` is 0, the scan
ports carry no data and the tester holds them, so the budget only has to leave the 430 ps flight from the north edge
to lane 7. The func and flow SDCs now give the scan ports a quarter of the period. In mode ``shift`` the ports keep
half of the 10 ns period.

.. list-table::
   :header-rows: 1

   * - Run
     - Top WNS (ps)
     - Top TNS (ps)
     - Worst path
   * - 6, before
     - -16.3
     - -32.4
     - ``scan_in[29]`` to ``u_lane_7``
   * - 7, after
     - +11.0
     - 0
     - not a scan port
