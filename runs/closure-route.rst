Closure route
=============

Runs 13 and 14 rebuilt both levels on the rx gate change of ``lane_control`` and ``lttpr_clock_control`` (commit
c8a549a) and found the causes of the top's open items. Run 15 is the rebuild that followed from a clean clone.

Partition outline (run 13)
--------------------------

The floorplan still took the partition's width from its cell area at 53%. The rx gate change added 16 cells, and the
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
diameter from its leaf buffer to the nearest leaf buffer below the same gate (39 sinks in run 15). Moving the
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
