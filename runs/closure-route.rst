Closure route
=============

Runs 13 and 14 rebuilt both levels on the rx gate change of ``lane_control`` and ``lttpr_clock_control`` (commit
c8a549a) and found the causes of the top's open items. Run 15 is the rebuild that followed from a clean clone.

Partition outline (run 13)
--------------------------

The floorplan still took the partition's width from its cell area at 53%. The rx gate change added 14 cells, and the
width grew by one 0.432 um step to 138.24 um, which broke the outline limit that RTL freeze set::

    FAIL  goals        ...
            fail die_area_um2: 6494.5 (at most 6474.3)

The width is now fixed at the freeze value of 137.808 um (``outline_width`` in ``flow/lttpr_lane.tcl``), and the
floorplan check still holds the utilization to 53% within 3 points. Everything else of run 13's whole sign-off run
passed except DRC and LVS, which ran before its GDS was written, and the mutant bar.

Top clock tree (run 14)
-----------------------

Run 14 took the top to GDS on run 13's views with the clock tree of run 12. Clock slew at TT was 141.4 ps, against
60 ps, on five clock pins of ``u_counters``::

    OPEN  clocks       14 of 16 items passed, 635 s
            fail slew/func/TT: 141.4 ps (at most 60), u_counters/corrected[12]$_SDFF_PP0_/CLK; 5 of 2455 pins over

The leaf buffer that drove them sat at y = 142.8 um, with 14 link B registers around it and two counter registers
95 um to the north. The tree builder fills each leaf cluster to its 16 sinks and hands the sinks left over to leaves
with room, wherever those are, and the strip's registers are sparse. Run 12's 72.1 ps leaf in ``u_counters`` had the
same cause, with sinks from y = 287 to 409 um. The same slow clock gave the only hold miss, -1.9 ps at FF into
``u_counters/corrected[12]``. The clock-tree script now moves every leaf sink that lies more than the 25 um cluster
diameter from its leaf buffer to the nearest leaf buffer below the same gate (39 sinks in run 17). Moving the
stragglers of the upper levels too was tried at placement and put 22 sinks on one level-3 buffer, so it is not done.

The trunk balance was also rewritten. Each trunk's first segment was driven by the gate itself, and the first
BUFx2 delay buffer, placed beside the gate, then drove that 70 um segment (96 ps at SS at placement). Each trunk now
starts with a BUFx12f, and the balance buffers go between the gate and that driver in whole steps towards one fixed
target. Placing one buffer per round after the latest trunk raised all eight by 50 ps without converging.

Top data slew (run 14)
----------------------

66 pins were over 120 ps at SS, the worst the input of a tx port buffer at 150.5 ps (run 12: 24 pins, 147.6 ps). The
nets of ``tx_data_4`` ran 76 um from a BUFx2 repair buffer at y = 133 um, beside link B's output registers, to the
port buffers at y = 209 um, in the middle of lane 4's edge. The global-route estimate of the last repair passed them.
Repair at the top now buffers every wire longer than 50 um (``repair_design -max_wire_length``), at placement, after
the tree and after global routing.

Top grid (run 14)
-----------------

With a cut pitch of 0.078 um on the M2-to-M7 stacks, the 21,460 V6 spacing markers of run 12 are gone. 533 markers of
a class that stock blocks do not have came in their place::

    OPEN  drc          3 of 4 items passed, 1728 s
            fail rule/M5.W.3: 533 of 'M5 horizontal width may not be an even integer multiple of its minimum width'
            at (176.90, 117.69) in lttpr, ...

All lay in one column, x = 176.736 to 177.072 um, under the last VSS strap, which ran from 176.688 to 177.232 um,
past the core edge at 177.120 um. pdngen cut its stacks to 0.432 um there, and their M5 shapes broke the width rule.
The straps are now 0.2 um further west, and every V6 array on M7 is the full 0.544 um wide. The bump points did not
move, so the committed sources file still holds.

ECO stage and GDS
-----------------

The first version of the ECO stage extracted the routed partition, repaired with the flow's margins (45 hold
buffers for a 10 ps margin at +8.2 ps), routed every net again, extracted again and then wrote its database. The
router counted no violation, but sign-off's routing check found 8,368 M2 minimum-area markers and 1,600 M3 corner
spacing markers, with the note that no wire had a patch: ``extract_parasitics`` drops the router's patches. The stage
now repairs only true violations, writes its database before the second extraction and passes an unchanged
block's input on as it is.

The same run's LVS found three M2 segments of the database missing from the GDS. Each was a path whose last segment
was 3 nm long with no end extension, which the DEF writes as one path with the extension at its ends only, so that
6 nm of metal that the database holds was lost. ``flow/wires.py`` now writes every routed segment as the database
holds it, and ``flow/gds.py`` adds them to the paths read from the DEF. LVS then passed::

    PASS  lvs          7 of 7 items passed, 106 s

Clean rebuild (runs 15 to 17)
-----------------------------

Runs 15 to 17 were built in a clean clone by ``make signoff`` at 8 threads, the partition first (run 15). The top was
built twice. Run 16 took it to GDS with the strap offset and the new clock tree, and its whole sign-off run passed
clock slew, data slew, DRC, LVS and timing at every corner, which leaves run 14's misses closed. It failed static IR
drop::

    FAIL  ir           1 of 2 items passed, 478 s
            fail drop/VDD: 2.2576 % (at most 1.7), 15.8 mV at clkbuf_3_7_0_clock_top_delay_0_clk_regs (176.526, 311.31)

The worst point lay at the east edge of the strip. The last VDD strap of the M7 pattern was at x = 166.7 um, 10 um
inside the core edge, so the cells along that edge, which now hold the repair buffers of the long tx nets and a
level of the top's tree, drew their current along the M1 and M2 rails. Run 12 had the same straps but fewer cells
there (1.28%). Run 17 adds one VDD strap on M7 at x = 175.4 um, west of the last VSS strap, with the same seven-cut
via stacks as the others. Its placement and clock tree came out the same as run 16's, and only routing differs.

The post-route repair stage changed nothing at either level: the partition's extracted routes had +34.5 ps of setup
and +8.2 ps of hold, and the top's +15.8 ps and +9.8 ps under the flow constraints, with no slew or capacitance
violation, so each routed database was passed on as it was.

The final ``make signoff`` at commit fc91783 built nothing new and judged runs 15 and 17::

    SIGNOFF OPEN lttpr_lane (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels
    SIGNOFF OPEN lttpr (not signed off): 28 passed; open: levels; not applicable: lock, frozen, antenna, faults, record

``lock`` was not applicable because the clone had no copy of the locked limits beside it. It passes in the working
checkout.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 14
     - Run 16
     - Run 17
   * - setup slack at SS, top
     - +51.7 ps
     - +72.3 ps
     - +8.3 ps
     - +8.4 ps
   * - hold slack at FF, top
     - +3.6 ps
     - -1.9 ps
     - +10.0 ps
     - +9.8 ps
   * - clock slew at TT, top
     - 72.1 ps
     - 141.4 ps
     - 24.7 ps
     - 25.0 ps
   * - data slew over 120 ps at SS, top
     - 24 pins
     - 66 pins
     - none
     - none
   * - DRC markers beyond a stock block's, top
     - 21,460 (V6)
     - 533 (M5.W.3)
     - 0
     - 0
   * - static IR drop, top
     - 1.28%
     - not run
     - 2.26%
     - 1.28%

The top's setup slack fell from +51.7 ps to +8.4 ps. The worst path is the output ``status_link_up[1]`` against its
500 ps budget. Link B's status register sits in the south half of the strip, about 311 um below its north-edge pin.
The worst register path, +15.8 ps, is the bound of the pclk to core crossing, from the command register of the
counter handshake through the counters' read select to ``read_data`` (1,000 ps with no clock latency). In run 16 it
passed two buffers of the wire-length repair and six slew buffers of the select's fan-out. It is not a single-cycle
path of the design, since the command is held until it is acknowledged.

The partition's figures of run 15: setup +34.5 ps at SS, hold +8.2 ps at FF, clock slew 25.4 ps, static IR drop
0.43%, 12.04 mW of which the two SRAMs 3.16 mW (estimate), trunk-layer share 90.3%. The project's own checks on the
same databases: scan shift 4 of 4 and 35 of 35 chains, four-state simulation 0 of 119 unknown in three cases, gated rx
clocks of disabled links 0 edges, SLVT 0% at both levels, trunk-layer share 94.1% at the top, flat timing +5.8 ps of
setup and +8.2 ps of hold in ``func`` and +15.8 and +8.2 ps in ``shift``.

Idle power
----------

With the rx gates of disabled lanes closed, ``make idle-power`` on runs 15 and 17 gives 4.84 mW of standard-cell
power at TT in the idle window against 84.30 mW in the workload, 5.75% against the 15% limit (17.77% on runs 11 and
12). The idle power by level and unit, with each unit's SRAM macro included in the partition rows and excluded from
the ratio:

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Workload (mW)
     - Idle (mW)
   * - top
     - clock tree (root, gate bank, trunks, branch)
     - 2.73
     - 1.25
   * - partitions
     - ``u_skew_buffer`` (with the 64x64 SRAMs)
     - 17.50
     - 1.05
   * - partitions
     - ``u_frame_ram`` (the 128x64 SRAMs)
     - 15.10
     - 1.03
   * - top
     - ``u_counters``
     - 0.95
     - 0.96
   * - partitions
     - port, repair and hold buffers
     - 1.56
     - 0.76
   * - top
     - port, repair and hold buffers
     - 1.28
     - 0.61
   * - partitions
     - clock tree
     - 21.01
     - 0.42
   * - top
     - ``u_link_control``
     - 0.27
     - 0.27
   * - both levels
     - all other units
     - 52.67
     - 0.54

The idle power that is left is the top's ungated root and its counters, which the plan keeps running so that
counter reads and configuration writes complete while the links are idle, and leakage.
