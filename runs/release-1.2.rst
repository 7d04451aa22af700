Release 1.2
===========

Release 1.2 lays out release 1.1's RTL afresh at both levels, with spare cells, so that later fixes can be made in
metal alone (Plan, Spare cells and Releases). Three pieces were tried on copies of release 1.1's databases before the
rebuild: the spare groups on the placed partition and top of runs 28 and 29, the partition's clock trunks on the
placed partition (run 31), and the top's status outputs to the clock-tree stage (run 32).

Spare cells
-----------

The first reach took the wire as a lumped capacitance and gave 36 um for NAND2x1. The plan's review showed that the
wire's resistance shortens it, and the reach is now taken on M2 as a ladder of 20 segments, with the edge at the load
pin (``make spare-reach``)::

    spare_reach: M2 at 0.0462 kohm and 0.1845 fF per um, load XOR2x1_ASAP7_75t_L/A of 1.473 fF, 120 ps input edge
    spare_reach: nand2  NAND2x1        31 um, 118.5 ps at the load
    spare_reach: buf    BUFx2          70 um, 119.4 ps at the load
    FIGURE spare_reach_um 31

With one row of eight groups in the partition, the stage on the placed 1.1 partition gave 33.5 um to the farthest
cell, within the first reach and beyond the second. Two rows of five gave 26.8 um, and the top's layout of 18 groups in
the strip and 8 in the RX column gave 28.8 um on the placed 1.1 top. Each group left out in turn failed the check, in
the partition at 37.2 to 48.2 um and at the top, for groups 0, 9 and 20, at 38.3 to 54.1 um. The count at the
top's placement was 366 spares, 1.98% of 18,490 cells, with 20 strip groups 2.14%, which failed the check's 2% bar.
The flops of the top's RX groups were left out after the review showed that no clock leaf lies within their reach.

A clock-tree run on the partition with spares (tied-low ``CLK``, flops and gates ``dont_touch``) gave the same worst
clock slew as release 1.1, 35.0 ps at the frame RAM's read clock, and setup +26.9 ps against +26.0 ps, so the tree
builder takes no notice of the spare flops. ``signoff run --early`` on that database passed its ``constrained``
check, so the tied clock pins leave no register unclocked in sign-off's view.

Partition trunk share (run 31)
------------------------------

Release 1.1 had 90.3% of the partition's trunk length on M5 and M6. Of the 167 um off those layers, 84 um were M4
runs longer than 1 um on six trunk nets, the worst ``clknet_4_11__leaf_core_clk_regs`` with 31.1 um, and the rest pin
access. These nets are clock nets to the global router, and the M5 to M6 range applied to them. On the partition, M6
carries the supply straps, and a VDD and VSS pair spans 0.672 um, wider than a 0.57 um gcell, so some gcell rows have
no free M6 track::

    M6 y39: 8.0/8.0

A trunk edge along such a row found no room on M5 or M6, and the router then lowered the net's minimum layer, after
which its other horizontal edges fell to M4 as well (``clknet_4_11__leaf_core_clk_regs`` had guides on M4 and M5 and
none on M6). Of the 36 cells on trunk nets that lay under a strap pair, 29 were leaf cluster buffers. The clock-tree
stage now moves every cell on a trunk net that lies under a pair to the nearest clear row, before the tree's timing is
repaired. Run 31 took the placed 1.1 partition through the new clock-tree, global-route and detailed-route stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Run 31
   * - Trunk share, routed DEF
     - 90.3% (167 um off)
     - 95.0% (86.7 um off, 73.1 um of it in pieces of 1 um or less)
   * - Trunk guides on M5 and M6 after global routing
     - 93.7%
     - 100%
   * - Setup and hold at the end of the clock tree (SS, FF)
     - +26.03, +10.02 ps
     - +26.78, +10.02 ps
   * - Worst clock slew at the end of the clock tree
     - 35.0 ps
     - 35.0 ps
   * - Setup and hold on the extracted detailed routes
     - +34.49, +8.22 ps
     - +37.08, +8.29 ps
   * - Detailed-route DRC, antennas
     - 0, 0
     - 0, 0

Run 31 had 36 cells moved, by at most 0.8 um more in the legalization that followed, and left no trunk cell under the
straps. It was not taken through post-route repair, finishing or sign-off, and the partition of the rebuild below
was.

Top status outputs (run 32)
---------------------------

In the fresh layout at the clock-tree stage, the worst status output was ``status_link_up[1]``, with
``status_lane_lock[6]`` next. Both registers lie in link B's region, at y = 118 to 132 um, and their pins at the north
edge, y = 429 um. Of the 470 ps budget, about 340 ps went on the buffered flight to the output buffer::

    u_link_control_b/status_link_up$_SDFFE_PP0P_/CLK   385.7
    u_link_control_b/_446_/Y (INVx4)                   483.9
    output2821/Y -> status_link_up[1]                  857.6   required 877.1   slack 19.4

The ten status registers and their output inverters now sit in a region under their pins, below the register file.
Moving them alone moved the miss onto their synchronous reset, whose synchronizer the placer had put at the north
edge, 200 um from the gate bank that passes the reset on to every link unit (+18.0 ps). The core reset synchronizer
and the core end of its crossing to ``pclk`` now sit in the gate bank's region, and the crossings' ``pclk``
registers in the register file's. Left at mid-height, those ``pclk`` registers read 148 to 152 ps of clock slew in the
flow's timing. The link-up state cannot move north, because it feeds itself through the release and relock terms and
has 11 loads in link B's control, training generator and counters, one path with 203 ps of slack. The port
``status_link_up`` is therefore driven by a copy register whose next value is computed from the state. A plain
duplicate was merged with the state by synthesis. Yosys ``equiv_induct`` proved the copy equal to the state at every
port, on the link control (163 of 163 signal pairs) and on the whole top with the partitions cut out (9,405 of
9,405), and each proof failed on a deliberately broken copy.

.. list-table::
   :header-rows: 1

   * - Figure, clock-tree stage, func, SS unless named
     - Before
     - Run 32
   * - Worst status output setup
     - +19.4 ps (``status_link_up[1]``)
     - +309.0 ps (``status_link_up[1]``)
   * - ``status_lane_lock[6]`` setup
     - +41.9 ps
     - +323.2 ps
   * - Top worst setup
     - +7.96 ps (``scan_out[31]``)
     - +6.88 ps (same path)
   * - Worst core_clk register-to-register setup
     - +55.2 ps
     - +69.6 ps
   * - Worst hold, SS and FF
     - +32.5, +14.97 ps
     - +35.3, +15.00 ps
   * - Link B ``restart`` clock slew, SS and FF
     - 20.5, 12.4 ps
     - 19.1, 11.2 ps
   * - Worst register clock slew, SS and FF
     - 28.5, 22.3 ps
     - 31.9, 24.1 ps

Every register, link B's ``restart`` included, hangs on a buffer that the tree builder placed (2,467 of 2,467). Run 32
used the partition views of release 1.1 and stopped after the clock tree, with estimated parasitics. The
``scan_out[31]`` budget in the table is the flow's estimate before routing.

Both trial runs also showed clock pins over 60 ps that the flow's own slew report does not list: the input of
``delaybuf_0_rx_clk`` behind the partition's rx clock gate at 70.1 ps on the extracted routes (70.8 ps in 1.1), and
leaf buffer inputs on upper tree nets of the top, up to 105.7 ps at SS before the change and 96.9 ps after, at the
clock-tree stage. Sign-off's clock slew figure covers register and macro clock pins, and this was not examined
further.

Clock-network slew (run 35)
---------------------------

The long-life set limits clock nets to 60 ps. Sign-off's ``electrical`` check and the flow's repair take the SDC's
``set_max_transition -clock_path`` at register and macro clock pins only, as OpenSTA does, so the clock tree's own
buffer and gate pins were held to the 120 ps data limit. ``scripts/clock_net_slew.tcl`` walks the clock network from
the clock ports through buffers, inverters and gates and reads every pin. On release 1.1's final layouts at SS::

    clock_net_slew: 229 clock nets, 3189 pins at SS, 9 over 60.0 ps
    clock_net_slew: 70.8 ps at delaybuf_0_rx_clk/A on rx_gated_clk
    FIGURE clock_net_slew_ps 70.8

and at the top 102.0 ps on 35 leaf-buffer inputs of ``clknet_3_7_0_clock_top_delay_0_clk_regs`` and its neighbour.
At FF the partition read 55.2 ps.

In the partition, the clock-tree stage sized up only the gates that drive a macro, so the rx clock gate stayed an
``ICGx1`` driving the rx tree's two roots (73.9 ps on the stage's estimate), and the tree builder put the rx tree's
second-level buffer above the skew RAM, from where it drove eight leaf buffers round it (63 to 66 ps). At the top, the
tree builder stops splitting a region below 15 sinks, so each last net above the leaves drove 9 to 14 leaf buffers
over up to 130 um of a strip 230 um tall::

    clknet_3_7_0_clock_top_delay_0_clk_regs  Wire capacitance: 31.953 ... Total capacitance: 55.243-63.717

Every clock gate is now an ``ICGx8DC``, the trees' upper levels use ``BUFx16f``, the partition's clock wires longer
than 40 um are buffered (five buffers), and at the top every net above the leaf buffers gets one ``BUFx16f`` for each
group of at most five leaves (39 buffers on 16 nets), and the delay chain of the top's branch is placed at the branch
buffer, which legalization had moved 37 um from the port. ``repair_clock_nets`` is not used at the top, because it
would also buffer the hand-built partition trunks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (run 33)
     - Run 35
   * - Partition clock-network slew, extracted, SS
     - 70.2 ps, 3 pins over 60 ps
     - 47.5 ps
   * - Partition register clock slew, extracted
     - 33.5 ps
     - 33.2 ps
   * - Partition skew, core_clk and rx_clk, extracted
     - 105.7, 237.3 ps
     - 126.8, 209.4 ps
   * - Partition mean insertion delay, core_clk
     - 166.5 ps
     - 187.5 ps
   * - Partition setup and hold, extracted
     - +37.80, +8.35 ps
     - +41.62, +5.85 ps
   * - Partition trunk share
     - 95.2%
     - 95.3%
   * - Top clock-network slew, SS
     - 101.4 ps at the clock tree, 47 pins over 60 ps
     - 46.2 ps at the clock tree, 51.0 ps at global route
   * - Top setup and hold at global route
     - +17.31, +15.01 ps
     - +16.66, +15.00 ps

Hold in the partition fell by 2.5 ps at FF, and the path was not traced. The top was judged on run 33's partition
views; with the new partition its trunk target rises with the partition's insertion delay. The top was not routed in
detail with this change, and neither level was judged by the sign-off command with it.

First rebuild (runs 33 and 34)
------------------------------

Run 33 was one ``make -k -j3 signoff THREADS=10`` in a clean clone of f3abcdd. It routed the partition with 0 DRC
markers, but the partition's sign-off failed eight checks before they judged anything, because the spares stage had
given each tie cell and its net one name::

    ERROR: Cannot add cell `\spare_0_tie_1' because a signal with the same name was already created

and the same clash left 60 tie nets without parasitics. Commit 4748ab6 names the nets ``spare_<group>_tie_net_<i>``.
Run 34 took run 33's placed partition through the spares stage to GDS again at that commit, and judged it::

    SIGNOFF OPEN lttpr_lane (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - Partition figure
     - Release 1.1 (run 25)
     - Run 34
   * - Setup at SS, hold at FF
     - +34.5, +8.2 ps
     - +40.6, +8.1 ps
   * - Clock slew at register pins (TT)
     - 25.4 ps
     - 19.4 ps
   * - IR drop
     - 0.43%
     - 0.41%
   * - DRC, LVS, routing
     - clean
     - clean
   * - Mutants, control mutants
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20 (the same draw)
   * - Placed cells (sign-off's count)
     - 22,038
     - 22,387, with 300 spares and their tie cells
   * - Trunk-layer share
     - 90.3%
     - 95.2%
   * - Spares: count, farthest cell
     -
     - 300 (1.37%), 26.8 um against the 31 um reach

Run 33's own checks that read a final netlist or SPEF (scan shift at both levels, flat timing, idle power) failed on
the same names, which Icarus and OpenSTA also refuse::

    FAIL func_ss_netlist: Warning 1652: build/lttpr/final/lttpr.spef line 112274, pin spare_0_tie_1:44 not found.

The others passed: four-state reset simulation (0 outputs unknown in all three cases), rx gate 0 edges, SLVT 0% at both levels,
the partition's trunk share 95.2% and spare check at 26.8 um. The pins, their layers and the die of both levels equal
release 1.1's in the final DEFs of run 33's top and run 34's partition. Run 33's top reached GDS with the first tie names. Its own checks found a leaf clock buffer that the
straggler move had left without a sink, driving an empty net, which the trunk-share check refuses::

    trunk_share: FAIL trunk net clknet_leaf_44_clock_top_delay_0_clk_regs has no routed wires

The top's clock-tree stage now removes such a buffer (commit e220d38; one removed when the stage was run again on run
33's placement). The top of run 33 was judged by the sign-off command only as a probe, with the tie names of f3abcdd,
and its figures are not release figures. Runs 33 and 34 were made before the clock-network slew changes of run 35,
and neither level has yet been built and judged with them.

Rebuild before the deskew mends (run 38)
----------------------------------------

Run 38 was one ``make -k -j3 signoff THREADS=8`` in a clean clone of 157149b with the top floorplan change of
8bfcd50, the first full build with the clock-network changes of run 35. The partition gave SIGNOFF OPEN with only the
mutant bar open and the top SIGNOFF OPEN with only ``levels`` open, and every own check passed (figures in the run
table). Its logs were on a machine that has since been replaced, so only the figures noted at the time remain.

Release build with the deskew mends (runs 39 and 40)
----------------------------------------------------

The RTL mends of the run record Deskew and compensation protocol runs change both levels, so both were laid out again.
The flow ran by ``make -k -j3 signoff THREADS=12`` in a clean clone of f2f2e31 and reached GDS at both levels. The
partition's sign-off then failed in the gate simulation of the ``overflow`` run from random start 3, on both netlists
and on the RTL alike::

    ERROR at 126773.3 ns: irq is 1 with IRQ_STATUS 00000000 and IRQ_ENABLE 00000024

The testbench compared ``irq`` one ``pclk`` cycle after the read of ``IRQ_STATUS``. Both are registered at the edge
that ends the setup phase, so a status bit set at that edge showed in ``irq`` and not in the data. The comparison is
now made in the cycle that returns the data (149341e), and it still fails with ``irq`` taken from ``IRQ_STATUS``
alone. The same commit ends the ``errors`` run with four new deskews of link B while it sends, so that the sign-off
bench and the gate simulation see that path. At seeds 6 and 7 these first failed with ``frame not recognised as one
that was sent``: a frame with a corrupted frame start left the decoder with its marker bytes changed by the failed
codeword, after ``forget_link`` had stopped the tracking that would have named it. The checker now also names a frame
sent with injected errors by its corrected content, and the run passes at seeds 1 to 9.

The clone was then brought to 686ae0c, whose changes touch only the testbench and the documents, so ``make -k
signoff`` rebuilt no stage and judged the same layouts (runs 39 and 40), then ran the own checks on them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 38 (before the mends)
     - Runs 39 and 40
   * - Partition sign-off
     - OPEN, 26 passed, mutants open
     - OPEN, 27 passed, mutants open (24 of 30 against 26)
   * - Top sign-off
     - OPEN, 28 passed, levels open
     - OPEN, 29 passed, levels open
   * - Partition setup at SS, hold at FF
     - +31.8, +7.6 ps
     - +36.1, +7.6 ps
   * - Top setup at SS, hold at FF
     - not kept
     - +4.0, +12.7 ps
   * - Flat timing, func setup and hold
     - +31.8, +7.6 ps
     - +4.0, +7.6 ps
   * - Clock-network slew at SS (own check)
     - 47.1 and 48.7 ps
     - 50.8 and 48.1 ps
   * - Trunk-layer share
     - 94.6% and 93.5%
     - 95.5% and 94.2%
   * - Spares, count and farthest cell
     - 300 and 366
     - 300 (1.38%, 26.6 um) and 366 (1.70%, 28.6 um)
   * - Idle power ratio
     - 5.87%
     - 5.78% (4.92 of 85.17 mW)
   * - Latency, workload, ppm, cbcorrupt
     - 201, 209, 208 cycles (Verilator)
     - 206, 214, 215 cycles (sign-off bench)

The top's worst setup path now runs from ``u_link_control_b/status_frame_lock[2]`` to ``status_link_up``, the release
term that the mends added (a release needs all four lanes' frame lock). It meets at SS with 4.0 ps, in sign-off and in
flat timing alike, and was not traced further.

The partition's mutant check caught 24 of 30, one fewer than before. Five survivors are those of earlier releases.
The sixth (survivor 22) holds at 0 the ``boundary`` term of the read side's discard of a data block between block
times. All nineteen runs pass with it, the seven protocol runs included. A data block reaches the read head of a
boundary slot only after an underflow or a framing fault, and both now end in a new deskew whose hunt discards the
same blocks, so no port difference is expected, but this was not proven.
