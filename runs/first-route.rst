First route of both levels
==========================

Runs 9 and 10 carried the partition and then the top from placement through clock tree, routing, fill and GDS for the
first time, on the RTL of a6e6598 with the flow of 877cf3a and ac08ba6 (uncommitted changes on top of each). The
partition then had a whole ``signoff run`` and the top a partial one.

Partition clock tree
--------------------

The first tree left the SRAM clock gates as they were. Each gate drives its macro's clock pin alone, which the tree
builder skips (``CTS-0041 ... has 1 sinks. Skipping``), and the ICGx1 could not drive the pin::

    u_frame_ram/u_read_gate/u_icg/GCLK    120.00  313.81 -193.81 (VIOLATED)
    u_skew_buffer/u_skew_ram/u_write_gate/u_icg/GCLK  120.00  311.86 -191.86 (VIOLATED)

The clock stage now sizes every gate that drives a macro to ICGx8DC_ASAP7_75t_L, after which the worst estimated
clock slew was 42 ps. Global routing had no overflow (M2 46.6%, M3 35.6%), and detailed routing reached 0 markers in
five iterations. Hold repair inserted 535 buffers, most of them on the SRAM inputs and the shift paths.

The whole sign-off run passed 22 checks. It failed:

* ``clocks``: 71.8 ps of clock slew at TT on 8 pins of one leaf net of 20 flops (``clknet_leaf_26_rx_gated_clk_regs``,
  BUFx8, 11 fF of wire), against 60 ps. The estimate had given 42 ps. Leaf clusters are now 16 flops within 25 um,
  driven by BUFx12f.
* ``electrical``: 3 pins at up to 127.8 ps of data slew against 120 ps. Repair now keeps a 15% slew margin.
* ``crossings``: no entries yet. The drafts became the three entries of ``signoff/lttpr_lane.toml``.
* ``gatesim``: run ``errors`` failed from seed 3, on the RTL as well. The cause is the recovery after a buffer
  underflow (run record Lanes out of step after an underflow).
* ``mutants``: the copy of the RTL failed every traffic run. The cause is a simulator fault (run record Mutant check's
  copy of the RTL).
* ``record``: no ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - Figure (run 9)
     - Value
   * - setup slack, func, SS
     - +31.9 ps
   * - hold slack, func, FF
     - +6.1 ps
   * - clock latency, skew, port skew
     - 203 ps, 34.2 ps, 29.5 ps
   * - power at TT in the workload, of which the two SRAMs
     - 11.36 mW, 1.59 and 1.59 mW
   * - static IR drop
     - 0.38% (limit 0.8%)
   * - wire length, vias, router markers
     - 105,014 um, 231,442, 0
   * - trunk-layer share (``scripts/trunk_share.py``)
     - 94.5% on M5 and M6

Both SRAMs draw more than the 1.5 mW that the IR split assumes, so no top-up is configured.

Top clock tree
--------------

The top's tree is built by ``flow/lttpr_cts.tcl``. A root buffer beside ``core_clk`` feeds the eight partition gates
and one delayed branch. Each partition trunk runs from its gate along the strip and then west to the partition's
pin, with the same number of BUFx12f for all eight. With one buffer every 45 um the trunks had five stages and 245 ps
of latency at SS; with one every 90 um they have three and the same balance. BUFx2 delay buffers after the gates of
the shorter trunks then bring all eight within 10 ps::

    cts: partition clock arrivals u_lane_0 261.4 u_lane_1 259.6 u_lane_2 256.3 u_lane_3 253.9 u_lane_4 251.6 ...
    cts: top registers at 405.4 ps, partition registers at 417.8 ps (trunk 261.4, partition 156.4)

The branch that carries the top's own registers and the two link gates gets BUFx2 delay buffers until its registers
clock within one buffer of the partitions' registers, whose insertion delay the partition's views give.

Repair after the tree first failed on ``scan_out[31]`` at -165 ps: lane 7's rx chain ends 430 um from the north edge,
and the func SDC gave the scan outputs a quarter of the period outside. The scan outputs carry nothing in
functional operation, so they are now timed against the clock with no outside budget. Hold repair inserted 1,898
buffers for 492 endpoints, most of them shift paths between the link-gated and root registers (-18 ps before
repair).

Global routing had no overflow and detailed routing reached 0 markers. The trunk-layer share came out at 85.8%,
under 90%. The vertical runs of the trunks that leave the gate bank northward or southward lie on neighbouring M7
tracks, and the router stepped down to M5 in 4 um pieces along them::

    trunk_share: 68.2 um off M6 and M7 on u_lane_0_trunk_delay_7_clk
    trunk_share: 44.9 um off M6 and M7 on u_lane_1_trunk_1_clk

The trunks now run 1.08 um apart.
