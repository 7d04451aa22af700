Runs
====

Every run of the flow that decided something, in order. Stage is the last stage reached. Up to run 8, timing is at
SS (0.63 V, 100 C) in mode ``func`` with ideal clocks, the long-life derates and 30 ps of setup uncertainty, from the
stage's own report (``build/LEVEL/place/timing.rpt``), and hold is the worst hold slack at the same corner. From run
9 on, WNS and TNS are the sign-off run's setup slack at SS and hold is its worst hold slack at FF, over both modes,
with propagated clocks and extracted parasitics; DRC is the router's marker count, followed by sign-off's DRC markers
in a class that stock blocks do not have where the DRC check was run. Overflow and DRC are not
reported before global routing. Area is the standard-cell area after placement with the macros, from the flow log.
The commit is the one whose files made the run; "tree" marks a run on uncommitted changes made on top of that commit.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, area
     - Record
   * - 1
     - 842f295 tree
     - ``lttpr_lane``
     - placement
     - +11.2
     - 0
     - +19.3
     - not run
     - not run
     - 20,702 cells (P = 4), outline 137.8 x 45.09 um, 53.1%
     - first placement of the partition
   * - 2
     - 3c3d409 tree
     - ``lttpr_lane``
     - placement
     - -52.7
     - -475.5
     - +21.8
     - not run
     - not run
     - 22,044 cells (P = 6)
     - Skew buffer pointer path
   * - 3
     - 3c3d409
     - ``lttpr_lane``
     - placement
     - +30.9
     - 0
     - not read
     - not run
     - not run
     - 22,216 cells (P = 6), 167 rows
     - Skew buffer pointer path
   * - 4
     - 9c46723 tree
     - ``lttpr``
     - placement
     - -5.2
     - -5.2
     - +19.9
     - not run
     - not run
     - 17,658 cells and 6,800 taps, die 184.5 x 412.3 um (1:2.24)
     - Die aspect
   * - 5
     - 6e15daf tree
     - ``lttpr_lane``
     - placement
     - +40.3
     - 0
     - +19.5
     - not run
     - not run
     - outline 139.97 x 46.98 um (174 rows), 52.9%
     - Die aspect
   * - 6
     - 6e15daf tree
     - ``lttpr``
     - placement
     - -16.3
     - -32.4
     - +20.0
     - not run
     - not run
     - die 179.3 x 429.3 um (1:2.39)
     - Die aspect, Scan port budget in mode func
   * - 7
     - a6e6598
     - ``lttpr_lane``
     - placement
     - +29.1
     - 0
     - +15.5
     - not run
     - not run
     - 22,169 cells at synthesis, 2,696 scan flops, 52.9% at the floorplan
     - the figures of the README
   * - 7
     - a6e6598
     - ``lttpr``
     - placement
     - +11.0
     - 0
     - +20.0
     - not run
     - not run
     - 16,534 cells at synthesis, 2,409 scan flops, strip 19.6% full
     - Scan port budget in mode func
   * - 8
     - 03dc805
     - ``lttpr_lane``
     - placement
     - +34.2
     - 0
     - +20.0
     - not run
     - not run
     - 21,743 cells at synthesis, outline 137.81 x 46.98 um, 52.9% at the floorplan
     - Mutant check's copy of the RTL
   * - 9
     - 877cf3a tree
     - ``lttpr_lane``
     - GDS and whole sign-off
     - +31.9
     - 0
     - +6.1 (FF)
     - 0
     - 0
     - 22,167 cells at synthesis, 22,280 placed with the tree and repair
     - First route of both levels
   * - 10
     - ac08ba6 tree
     - ``lttpr``
     - GDS and partial sign-off
     - +50.9
     - 0
     - -10.3 (FF)
     - 0
     - 0
     - die 179.28 x 429.30 um, 1,898 hold buffers
     - First route of both levels
   * - 11
     - 95a6445
     - ``lttpr_lane``
     - GDS and whole sign-off
     - +36.4
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 21,811 cells at synthesis, 22,092 placed, outline 137.81 x 46.98 um
     - Route at RTL freeze
   * - 12
     - b1d9c54
     - ``lttpr``
     - GDS and whole sign-off
     - +51.7
     - 0
     - +3.6 (FF)
     - 0
     - 0; sign-off 21,460 (V6.S.1-2-3)
     - 16,779 cells at synthesis, 21,286 placed, die 179.28 x 429.30 um, strip 33.05 um
     - Route at RTL freeze
   * - 13
     - c8a549a
     - ``lttpr_lane``
     - GDS and whole sign-off
     - +25.8
     - 0
     - +6.6 (FF)
     - 0
     - 0
     - 21,825 cells at synthesis, outline 138.24 x 46.98 um (from the area, over the 6,474.3 um2 limit)
     - Closure route
   * - 14
     - c8a549a
     - ``lttpr``
     - GDS, partial sign-off
     - +72.3
     - 0
     - -1.9 (FF)
     - 0
     - 0; sign-off 533 (M5.W.3)
     - die of run 13's partition, 2,870 hold buffers at the tree stage
     - Closure route
   * - 15
     - 2298af2, judged at fc91783
     - ``lttpr_lane``
     - GDS and whole sign-off from a clean clone
     - +34.5
     - 0
     - +8.2 (FF)
     - 0
     - 0; sign-off 0
     - 21,825 cells at synthesis, 22,038 placed, outline 137.808 x 46.980 um
     - Closure route
   * - 16
     - 9b437f4
     - ``lttpr``
     - GDS and whole sign-off from a clean clone
     - +8.3
     - 0
     - +10.0 (FF)
     - 0
     - 0; sign-off 0
     - static IR drop 2.26% against 1.7%, 2,710 hold buffers at the tree stage
     - Closure route
   * - 17
     - 2951184, judged at fc91783
     - ``lttpr``
     - GDS and whole sign-off from a clean clone
     - +8.4
     - 0
     - +9.8 (FF)
     - 0
     - 0; sign-off 0
     - 16,817 cells at synthesis, 21,743 placed, die 179.28 x 429.30 um, static IR drop 1.28%
     - Closure route
   * - 18
     - 270f6ca
     - ``lttpr_lane``
     - GDS and whole sign-off from a clean clone
     - +34.5
     - 0
     - +8.2 (FF)
     - 0
     - 0; sign-off 0
     - 21,825 cells at synthesis, 22,038 placed, outline 137.808 x 46.980 um
     - Release rebuild
   * - 19
     - 270f6ca
     - ``lttpr``
     - GDS, sign-off stopped after the IR check
     - not read
     - not read
     - not read
     - 0
     - 0; sign-off not run
     - static IR drop 1.75% on VSS against 1.7%
     - Release rebuild
   * - 20
     - bfc0048, judged at 5e11def
     - ``lttpr``
     - GDS and whole sign-off in the clone of run 18
     - +15.5
     - 0
     - +11.8 (FF)
     - 0
     - 0; sign-off 0
     - 16,817 cells at synthesis, 21,801 placed, die 179.28 x 429.30 um, static IR drop 1.27%
     - Release rebuild
   * - 21
     - d6122c1, judged at 2c7a2e6
     - ``lttpr``, release 1.1
     - ECO on run 20's final database, to GDS, and sign-off without the bench checks
     - +14.5
     - 0
     - +11.4 (FF)
     - 0
     - 0; sign-off 0
     - 128 cells added and 46 removed by the ECO, 0 resized or moved, 367 nets routed again
     - Release 1.1 ECO
   * - 22
     - ae0c217, cloned at d6122c1
     - ``lttpr_lane``
     - GDS and whole sign-off from a clean clone
     - +34.5
     - 0
     - +8.2 (FF)
     - 0
     - 0; sign-off 0
     - every sign-off figure equal to run 18's but the simulation time; netlist equal to run 18's byte for byte
     - Release 1.1 ECO
   * - 23
     - ae0c217, cloned at d6122c1
     - ``lttpr``, release 1.0
     - GDS in the clone of run 22, without sign-off
     - not read
     - not read
     - not read
     - 0
     - 0
     - final netlist and DEF equal to run 20's byte for byte, and the same post-route repair report
     - Release 1.1 ECO
   * - 24
     - ae0c217, cloned at d6122c1
     - ``lttpr``, release 1.1
     - ECO on run 23's final database, to GDS, and whole sign-off in the clone of run 22
     - +14.5
     - 0
     - +11.4 (FF)
     - 0
     - 0; sign-off 0
     - 16,862 cells at synthesis; 128 cells added and 46 removed by the ECO, 0 resized or moved, 367 nets routed
       again; final DEF equal to run 21's byte for byte; static IR drop 1.27%
     - Release 1.1 ECO
   * - 25
     - 8953d22
     - ``lttpr_lane``
     - GDS and whole sign-off from a clean clone, by one ``make signoff``
     - +34.5
     - 0
     - +8.2 (FF)
     - 0
     - 0; sign-off 0
     - every sign-off figure equal to run 22's but the simulation time; final netlist and DEF equal to run 22's byte
       for byte
     - Release 1.1 ECO
   * - 26
     - 8953d22
     - ``lttpr``, release 1.0
     - GDS in the clone of run 25, without sign-off
     - not read
     - not read
     - not read
     - 0
     - 0
     - final netlist and DEF equal to run 23's byte for byte
     - Release 1.1 ECO
   * - 27
     - 8953d22
     - ``lttpr``, release 1.1
     - ECO on run 26's final database, to GDS, and whole sign-off in the clone of run 25
     - +14.5
     - 0
     - +11.4 (FF)
     - 0
     - 0; sign-off 0
     - every sign-off figure equal to run 24's but the simulation time; patch, final netlist, DEF and ``[frozen]``
       exceptions equal to run 24's byte for byte
     - Release 1.1 ECO
   * - 28
     - 8aa5e27
     - ``lttpr_lane``
     - GDS and whole sign-off from a clean clone on a replaced machine, by one ``make signoff``
     - +34.5
     - 0
     - +8.2 (FF)
     - 0
     - 0; sign-off 0
     - ``runs/signoff.csv`` unchanged from run 25
     - Release 1.1 ECO
   * - 29
     - 8aa5e27
     - ``lttpr``, release 1.0
     - GDS in the clone of run 28, without sign-off
     - not read
     - not read
     - not read
     - 0
     - 0
     - not compared with run 26's files, which were on the replaced machine
     - Release 1.1 ECO
   * - 30
     - 8aa5e27
     - ``lttpr``, release 1.1
     - ECO on run 29's final database, to GDS, and whole sign-off in the clone of run 28
     - +14.5
     - 0
     - +11.4 (FF)
     - 0
     - 0; sign-off 0
     - ``runs/signoff.csv`` unchanged from run 27; 128 cells added and 46 removed by the ECO, as in run 27
     - Release 1.1 ECO
   * - 31
     - f3abcdd tree
     - ``lttpr_lane``
     - clock tree to detailed routing on the placed partition of run 25, with the trunk cells moved clear of the M6
       straps; no sign-off
     - +37.1 (flow's extraction)
     - 0
     - +8.3 (flow's extraction)
     - 0
     - 0
     - trunk share 95.0% against 90.3%
     - Release 1.2
   * - 32
     - f3abcdd tree
     - ``lttpr``
     - clock tree, on release 1.1's partition views, with the status region and the port copy of the link-up state
     - +6.9 (estimate)
     - 0
     - +15.0 (FF, estimate)
     - not run
     - not run
     - status outputs +309.0 ps against +19.4 ps
     - Release 1.2
   * - 33
     - f3abcdd
     - ``lttpr_lane``
     - GDS and whole sign-off from a clean clone, by one ``make -k signoff``; sign-off fails on a tie cell and net of
       one name
     - +37.8
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 22,386 placed cells with 300 spares; trunk share 95.2%
     - Release 1.2
   * - 34
     - 4748ab6
     - ``lttpr_lane``
     - spares stage to GDS and whole sign-off, from run 33's placement, with the tie nets named apart from their
       cells; SIGNOFF OPEN, 27 passed, only mutants open
     - +40.6
     - 0
     - +8.1 (FF)
     - 0
     - 0; sign-off 0
     - 300 spares, 26.8 um to the farthest cell; trunk share 95.2%
     - Release 1.2
   * - 35
     - 34d24fc tree
     - ``lttpr_lane``, ``lttpr``
     - clock tree with the clock-network slew changes on run 33's spares databases: the partition to GDS, the top to
       global route on run 33's partition views
     - partition +41.6 (flow's extraction); top +16.7 (global route)
     - 0
     - partition +5.9 (FF, flow's extraction); top +15.0
     - 0
     - partition 0
     - clock-network slew 47.5 ps (partition, extracted) and 51.0 ps (top, global route), against 70.2 and 101.4 ps
     - Release 1.2
   * - 36
     - 34d24fc tree
     - ``lttpr_lane``
     - metal-only ECO stage on an early 1.2 partition with spares, with a scratch change that was not kept
     - +40.8 (flow's extraction)
     - 0
     - +7.6 (FF, flow's extraction)
     - not run
     - 0
     - 4 gates and 1 flop of the spares, 19 nets routed again
     - Metal-only ECO trial
   * - 37
     - 34d24fc tree
     - ``lttpr``, trial
     - metal-only ECO trial of ``trial/rtl.patch`` on run 33's final top, to GDS; ``frozen`` and ``equiv`` on copies
       with the tie nets renamed
     - +59.3 (flow's extraction)
     - 0
     - +11.8 (FF, flow's extraction)
     - not run
     - 0; 18 slew misses, worst -2.42 ps
     - 10 gates and 1 flop of the spares, 28 nets routed again
     - Metal-only ECO trial
   * - 38
     - 157149b tree
     - ``lttpr_lane``, ``lttpr``
     - GDS and whole sign-off of both levels from a clean clone by one ``make -k signoff``, RTL before the deskew
       mends, with the top floorplan change of 8bfcd50; partition SIGNOFF OPEN (26 passed, only mutants open, lock
       not applicable outside the project folder), top SIGNOFF OPEN (28 passed, only levels open); logs not kept
     - partition +31.8
     - 0
     - partition +7.6 (FF)
     - 0
     - 0
     - partition 22,331 cells with 300 spares; clock-network slew 47.1 ps (partition) and 48.7 ps (top); trunk share
       94.6% and 93.5%; idle power 5.87%
     - Release 1.2
   * - 39
     - 686ae0c
     - ``lttpr_lane``
     - GDS from a clean clone of f2f2e31 by ``make -k signoff`` and whole sign-off after the clone was brought to
       686ae0c (testbench and documents only, no stage rebuilt); SIGNOFF OPEN, 27 passed, only mutants open (24 of 30)
     - +36.1
     - 0
     - +7.6 (FF)
     - 0
     - 0; sign-off 0
     - 21,875 cells at synthesis, 300 spares (26.6 um); trunk share 95.5%; clock-network slew 50.8 ps; IR 0.40%
     - Release 1.2
   * - 40
     - 686ae0c
     - ``lttpr``
     - as run 39, on run 39's partition views; SIGNOFF OPEN, 29 passed, only levels open
     - +4.0
     - 0
     - +12.7 (FF)
     - 0
     - 0; sign-off 0
     - 16,878 cells at synthesis, 366 spares (28.6 um); trunk share 94.2%; clock-network slew 48.1 ps; IR 1.28%;
       flat timing +4.0 / +7.6 ps; idle power 5.78%
     - Release 1.2
   * - 41
     - f48ae21
     - ``lttpr_lane``
     - GDS from a clean clone of 11ab8e4 by ``make -k lane-final lane-views top-final``, signed off there and again
       after the clone was brought to f48ae21 (testbench and documents only, no stage rebuilt); SIGNOFF OPEN, 27
       passed, only mutants open (24 of 30)
     - +33.6
     - 0
     - +5.6 (FF)
     - 0
     - 0; sign-off 0
     - 21,874 cells at synthesis, 300 spares (26.7 um); trunk share 95.5%; clock-network slew 45.8 ps; IR 0.38%
     - Release 1.3
   * - 42
     - f48ae21
     - ``lttpr``
     - as run 41, on run 41's partition views; SIGNOFF OPEN, 29 passed, only levels open
     - +8.7
     - 0
     - +5.5 (FF)
     - 0
     - 0; sign-off 0
     - 16,710 cells at synthesis, 366 spares (28.7 um); trunk share 93.9%; clock-network slew 52.2 ps; IR 1.28%;
       flat timing +8.7 / +5.9 ps; idle power 5.85%
     - Release 1.3
   * - 43
     - da900f5
     - ``lttpr_lane``
     - GDS from a clean clone with the RTL of a4ffba3 by ``make -k lane-final lane-views top-final``, signed off after
       the clone was brought to da900f5 (same RTL, constraints and flow, no stage rebuilt); SIGNOFF OPEN, 27 passed,
       only mutants open (24 of 30)
     - +28.5
     - 0
     - +8.1 (FF)
     - 0
     - 0; sign-off 0
     - 21,892 cells at synthesis, 300 spares (26.6 um); trunk share 94.8%; clock-network slew 44.3 ps; IR 0.39%
     - Release 1.3
   * - 44
     - da900f5
     - ``lttpr``
     - as run 43, on run 43's partition views; SIGNOFF OPEN, 29 passed, only levels open
     - +15.5
     - 0
     - +11.3 (FF)
     - 0
     - 0; sign-off 0
     - 16,710 cells at synthesis, 366 spares (28.8 um); trunk share 94.1%; clock-network slew 53.0 ps; IR 1.28%;
       flat timing +16.7 / +7.8 ps; idle power 5.88%
     - Release 1.3
