Metal-only ECO trial
====================

This is a trial of the metal-only ECO stage of release 1.2, not a release. It makes the change of ``trial/rtl.patch``
on a copy of the top's final database with spare cells alone, and judges it with ``signoff/lttpr_trial.toml``. Its
figures stay out of ``runs/signoff.csv``.

Routing the touched nets
------------------------

The first version destroyed the wires of the touched nets and ran ``global_route -end_incremental`` and
``detailed_route`` in the session that read the database, as the ECO recipe does. On release 1.1's routed partition,
with one register input moved to a neighbouring net, the router assigned tracks to every net from its guide::

    [INFO DRT-0184] Done with 98368 vertical wires in 5 frboxes and 69410 horizontal wires in 2 frboxes.
    [INFO DRT-0199]   Number of violations = 29.

Its first iteration took 11 min 25 s at 4 threads over the whole partition and left 29 spacing markers on M1 and M2
for further full iterations, so the run was stopped. The stage now routes the touched nets in a scratch session from
the DEF, in which every other net is a special net with its wires, vias and the router's patches as fixed shapes, and
writes their new wires back into the database with the DEF's own encoding. The same change then routed in 21 s with
0 markers, and the final DEF differed from the start in the two touched nets alone.

Development on the partition
----------------------------

The stage was developed (run 36) on an early 1.2 partition database with spares, before commit 73031f2, with a scratch change
that was not kept: ``lane_control`` resets ``fec_enable`` to 1, and a new register delays frame lock by one cycle. The patch took
2 changed endpoints and 1 added register to 4 gates and 1 flop. The first patch reused a net at the start of a chain
of hold buffers into ``fec_enable``, which lost their delay::

    config_fec_enable (in) -> hold2944/Y -> spare_7_nor2_2/Y -> spare_7_inv_2/Y -> u_control/fec_enable$_SDFF_PP0_/D
    -10.04   slack (VIOLATED)

Equal nets are now taken from the endpoint's old logic first, nearest the endpoint, and the path kept its last hold
buffer at +9.6 ps (FF). The block's worst figures equalled those of the database it started from.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start
     - Scratch change
   * - spares used
     -
     - 1 inv, 1 nand2, 2 nor2, 1 sdfh
   * - nets routed again (``frozen``)
     -
     - 19, with every other net unchanged
   * - wire length of those nets
     - 264.1 um
     - 342.8 um
   * - setup WNS at SS
     - +40.8 ps
     - +40.8 ps
   * - hold WNS at FF
     - +7.6 ps
     - +7.6 ps
   * - clock slew at the new flop (SS)
     -
     - 16.3 to 18.8 ps
   * - scan chain 1 (``make lane-scan``)
     - 777 flops, inverting
     - 778 flops, not inverting

``equiv`` proved 2,711 registers, the spare flop among them, against the synthesis of the changed RTL, and
``frozen`` passed ports, pins, pin order, outline, placement, base layers and M7 to M9. Both ran on copies of the
start and final databases in which every tie net had been renamed, as the next section explains.

Tie nets named as their cells
-----------------------------

The spares stage names each tie net after its tie cell (``spare_0_tie_1``), and ``write_verilog`` then declares a wire
and an instance of the same name, which Verilog forbids. Yosys and Icarus refuse the final netlists::

    ERROR: Cannot add cell `\spare_0_tie_1' because a signal with the same name was already created at
    build/lttpr_lane/final/lttpr_lane.v:15669.7-15669.20!
    netlist.v:24513: error: 'spare_0_tie_1' has already been declared in this scope.

Every check that reads a netlist failed on those databases, the ``frozen`` start and ``make lane-scan`` and
``top-scan`` included. The copies above only renamed the nets (``_net`` appended). Commit 4748ab6 names the tie nets
apart from their cells in the spares stage itself (run record Release 1.2, First rebuild).

Top trial
---------

``make trial-eco`` ran on a copy of the top's final database of run 33, a clean build of commit f3abcdd, in 7 min 35 s
at 4 threads (run 37). The patch took 3 changed endpoints (``irq`` and ``irq_enable[1:0]``) and 1 added register to 10 gates and
1 flop, all in the strip's two northern groups, and reused 8 nets of the final netlist. The flop took the ``pclk``
leaf ``clknet_4_10_0_pclk`` 0.8 um from its clock pin and entered chain 34 ahead of
``u_command_handshake/request_hold[22]``. The scratch route took 2 min 5 s with 0 markers, and 0 antenna
violations.

.. list-table::
   :header-rows: 1

   * - Figure
     - Final database
     - Trial
   * - spares used
     -
     - 3 inv, 1 nand2, 2 nor2, 2 aoi21, 2 oai21, 1 sdfh
   * - nets routed again (``frozen``)
     -
     - 28, with every other net unchanged
   * - wire length of those nets
     - 132.8 um
     - 368.0 um
   * - setup WNS at SS, hold WNS at FF
     - +59.3 ps, +11.8 ps
     - +59.3 ps, +11.8 ps
   * - max slew violations
     - 0
     - 18, worst -2.42 ps
   * - scan chain 34 (``make top-scan``)
     - 147 flops, inverting
     - 148 flops, not inverting

The slew misses lie on one reused net, ``u_apb_regs/net2924`` of the placement buffer ``place2924``, which took four
spare inputs, one of them in the second group 24 um south::

    spare_1_inv_0/A                       120.00  122.42   -2.42 (VIOLATED)
    u_apb_regs/place2924/Y                120.00  121.19   -1.19 (VIOLATED)

The patch should give a reused net that gains several loads a spare ``BUFx2`` of its own. That was not done.

``signoff run --only frozen,equiv`` on ``signoff/lttpr_trial.toml`` failed both checks, because Yosys refused the
start and final netlists of run 33 for the tie names above. On copies with the tie nets renamed, ``equiv`` proved 205 outputs
and 2,476 registers against the trial's synthesis, and ``frozen`` passed its 10 items with 0 cells added, removed,
resized or moved and 28 nets rerouted. The whole sign-off of the trial and the trial's other own checks were not run.
