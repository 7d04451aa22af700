Integration
===========

The block ``lttpr`` is the complete logical datapath of a two-link DisplayPort 2.1 UHBR20 retimer, delivered as one hard
macro of 179.28 x 429.30 um on ASAP7 (run 6, commit 6e15daf tree). It sits between the eight receive SerDes lanes on its
west edge and the eight transmit SerDes lanes on its east edge, and the chip's AUX controller programs it over APB4 from
the north edge. Inside are eight hardened lane partitions (``lttpr_lane``, 139.968 x 46.980 um each) and the top logic.
Lanes 0 to 3 form link A and lanes 4 to 7 link B, with lane 0 at the north end.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout with the installed tools and collects them in
``build/handoff``. The GDS, netlist, DEF and SPEF of each level are written to ``build/LEVEL/final/``, and the
partition's abstract and timing models to ``build/lttpr_lane/views/``. The views of runs 11 and 12 are the ones the
README's figures come from.

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Content
   * - GDS
     - ``lttpr``
     - Full layout, partitions and SRAMs included.
   * - LEF
     - ``lttpr_lane``
     - Abstract with pins and obstructions, the one the top is built on.
   * - Liberty
     - ``lttpr_lane``
     - One timing model per corner (SS, TT, FF), each written in its own session from an SDC without
       ``set_driving_cell``. Beside each, ``lttpr_lane_CORNER.latency`` gives the mean insertion delay of the
       partition's registers (148.3 ps at SS in run 11), which the top's tree matches.
   * - Netlist
     - ``lttpr_lane``, ``lttpr``
     - Final Verilog netlists with scan chains stitched.
   * - SPEF
     - ``lttpr_lane``, ``lttpr``
     - Parasitics extracted with the kit's rules, one set for every corner. A flat analysis reads the partition's
       SPEF under each ``u_lane_N`` (``scripts/flat_timing.py``).
   * - SDC
     - ``lttpr_lane``, ``lttpr``
     - One per mode (``func``, ``shift``), in ``constraints/``. Each reads the long-life fragment from
       ``build/tech`` and the sign-off command's port-budget procedures (``/opt/signoff/sdc.tcl``), which set the
       port budgets against the mean clock arrival of the built tree.
   * - Long-life set
     - both
     - ``scripts/longlife.tcl``, which writes the derate and transition fragment and the layer settings from the
       installed kit.

The SS corner is 0.63 V and 100 C, and FF is 0.77 V. Setup is timed at SS and hold at SS and FF. The long-life fragment
applies a late cell derate of 1.1025 and an early one of 0.95, 5% each way on nets, 1.155 and 0.90 on the SRAMs, and
maximum transitions of 120 ps on data and 60 ps on clock paths. A chip-level analysis must read the same fragment to
reproduce the block's timing.

The SRAM Liberty in the kit is typical only, so every timing and power figure that involves the SRAMs is an estimate.

Pins
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - External budget
   * - ``rx_clk_N``
     - in
     - 1
     - west, at partition N
     -
     -
   * - ``rx_data_N``
     - in
     - 20
     - west, at partition N
     - ``rx_clk_N``
     - input delay 400 ps
   * - ``tx_data_N``
     - out
     - 20
     - east, at partition N
     - ``core_clk``
     - output delay 450 ps
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - east, mid-height
     -
     - reset bounded by ``set_max_delay``
   * - ``pclk``, ``presetn``
     - in
     - 1, 1
     - north
     -
     -
   * - ``apb_*``
     - in, out
     -
     - north
     - ``pclk``
     - 4.5 ns each way
   * - ``irq``
     - out
     - 1
     - north
     - ``pclk``
     - output delay 500 ps
   * - ``status_link_up``, ``status_lane_lock``
     - out
     - 2, 8
     - north
     - ``core_clk``
     - output delay 500 ps
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - north
     -
     - static in ``func``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35, 35
     - north
     - each chain's clock
     - mode ``shift``

The budgets are the external share of each cycle that the block assumes, and the chip must stay within them. Each pin is
placed at the height of its lane, so the SerDes lanes should be placed in the same north-to-south order. The north
pins are placed over the top strip, at the east end of the north edge. The functions
of the ports are defined in Interface, Ports of the top level.

``status_link_up`` and ``status_lane_lock`` are registered on ``core_clk``. A consumer in another clock domain must
synchronize them. ``irq`` is a level, active high, registered on ``pclk``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - ``core_clk``
     - 1.0 GHz, within 300 ppm
     - The chip's transmit clock. The TX SerDes must take ``tx_data_N`` on this clock, or on one balanced to it,
       because the output budget is referred to ``core_clk`` at the pin.
   * - ``rx_clk_N``
     - 1.0 GHz, within 300 ppm
     - The recovered clock of RX SerDes lane N, which also launches ``rx_data_N``. The four lanes of a link must share
       one frequency.
   * - ``pclk``
     - 100 MHz
     - The AUX controller's APB clock, asynchronous to the core.

The three groups are asynchronous to each other, and the block synchronizes every crossing itself. The compensation
assumes at most 600 ppm between a lane and the core, which is the sum of the two 300 ppm tolerances.

A link's ``rx_clk_N`` must run cleanly whenever the link is enabled. The enable sequence resets the lanes with
``rx_clk`` running and releases them through synchronizers on ``rx_clk``, so a lane whose clock is stopped stays in
reset and never locks. While a link is disabled its rx clocks are gated at the partition pins and may run or stop.

Resets
------

``core_rst_n`` resets the datapath and ``presetn`` the APB domain. Both are active low, asserted asynchronously and
released through synchronizers inside, so the chip may drive them from any domain. They are independent, and either may
be asserted alone. The block's behaviour for each case is given in Interface, Resets and link enable.

The clocks must run during and after a reset, because every flop other than the synchronizers takes its reset on a clock
edge. ``core_rst_n`` also reaches the lane partitions through an AND gate, not only through the synchronizers, so its
path is bounded by ``set_max_delay`` and the chip's reset net must be timed to it.

Scan
----

The block has full scan with 35 chains, each within one clock domain and at most about 1,500 flops long. In each
partition the three ``core_clk`` chains hold about 300, 850 and 850 flops and the ``rx_clk`` chain 568 (run 5, commit
6e15daf tree).

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
   * - 4k + c, c = 0 to 2 (partition k)
     - ``core_clk``
   * - 4k + 3 (partition k)
     - ``rx_clk_k``
   * - 32, 33
     - ``core_clk``
   * - 34
     - ``pclk``

In shift, ``scan_mode`` and ``scan_en`` are held at 1 and every clock (``core_clk``, ``rx_clk_0`` to ``rx_clk_7`` and
``pclk``) is driven by the tester at 10 ns. ``scan_mode`` bypasses the reset synchronizers, which holds every
synchronous reset inactive, and ``scan_en`` opens every clock gate. In functional operation both must be tied to 0. The
chains are stitched by placement, so their order is found only in the final netlist, and the RTL drives ``scan_out``
with 0.

The ``shift`` SDC holds ``scan_mode`` at 1 by case analysis but times ``scan_en`` as an input with 4 ns each way. With
``scan_en`` held at 1, sta drops the only rising CLK to GCLK arc of the kit's clock gates and leaves every gated
register without a clock (Plan, Timing exceptions). A chip-level shift analysis in sta must do the same.

Power
-----

The block has one supply, VDD and VSS, with no power domains. Its supply pins are the M9 straps of the top's mesh
(1.6 um straps on M8 and M9 at a 10.8 um pitch). The partitions' M6 pins are picked up by the top's M7 straps inside the
GDS.

The static IR-drop limit of 2.5% per rail is shared as 0.8% inside a partition and 1.7% at the top. The top's share is
analyzed with supply points on M9 that model a bump array of one bump per rail every 50 um, each bump taken as the strap
points under a 16 um pad. A chip whose bumps over the block are sparser than that must repeat the top's analysis with
its own bump map. Each of the 16 SRAMs is taken at 1.5 mW.

Bringing up a link
------------------

The sequence below brings up link A. Link B is the same with its own bits. Bit positions and reset values are in
Interface, Registers.

1. Start ``pclk`` and ``core_clk``, then release ``presetn`` and ``core_rst_n``. An access in the first cycles after
   ``presetn`` rises is held with ``apb_pready`` low until the domain is released.
2. Read ``ID`` (0x000), which returns 0x4C54_5052, and read ``LINK_STATUS`` (0x00C) until bit 24 (core in reset) is 0.
3. Clear stale events by writing 0x7F to ``IRQ_STATUS`` (0x010), and write the events wanted to ``IRQ_ENABLE`` (0x014).
   Write 1 to ``COUNTER_CLEAR`` (0x018) if the counters are to start from 0.
4. Make sure the SerDes is delivering ``rx_clk_0`` to ``rx_clk_3``.
5. Write the link's lane map to ``REMAP`` (0x008) bits 7:0. The reset value 0xE4 sends each lane straight through.
6. Write ``LINK_CONTROL`` (0x004) with ``ENABLE_A`` set and the link's configuration in the same write, keeping link
   B's bits. For data with FEC on both links and link B disabled, the value is 0x0000_0031.
7. Wait for the link-up interrupt (``IRQ_STATUS`` bit 0), or poll ``LINK_STATUS`` bit 16. Bits 0 to 3 and 8 to 11 show
   each lane's block and frame lock while the link comes up.

A write of ``LINK_CONTROL``, ``REMAP`` or ``COUNTER_CLEAR`` and a counter read wait up to 8 ``pclk`` cycles for the
core. Configuration written while the link is enabled reads back at once but takes effect only at the next enable. To
change it, clear ``ENABLE_A``, write the new configuration and set ``ENABLE_A`` again. A link's counters and
configuration survive its disable.

For training, ``TRAIN_GEN_A`` sends the framed PRBS-31 pattern on all four lanes of the link. ``TRAIN_CHECK_A`` with
``FEC_ENABLE_A`` at 0 counts pattern errors per lane in ``COUNT_N_4``. The CDR and equalization patterns are the
SerDes's own.

Known limits
------------

* Lane skew within a link is accepted up to 11 blocks (73 words). Larger skew is not supported. The link may then time
  out on deskew repeatedly (counted in ``DESKEW_TIMEOUT_x``) or come up with its lanes a frame apart.
* Up to two symbol errors per RS codeword are corrected. A codeword with more is sent with its received parity, so the
  sink sees it as uncorrectable, but bytes changed at roots found before the failure stay changed.
* The compensation can drop only CBs that the far end sends. At the worst offset of 600 ppm one drop is needed about
  every 69 frames, so an upstream that sends CBs less often than that cannot be followed. The far-end transmitter
  sends one after every 16th frame.
* The latency from receive word to transmit word, excluding the deskew wait, is 199 cycles in the testbench's
  workload run (commit 6e15daf), within a limit of 220. It varies with the fill of the skew buffer, and the worst
  case at +/-300 ppm is 203 cycles (Plan, Latency).
* The block applies no back-pressure and sends zeros on a lane that is not deskewed or whose link is disabled.
* A core reset clears the counters. An APB reset does not.
* Only the ``func`` and ``shift`` modes are timed. A capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0 has no
  mode of its own.
* The clock trees, routing, GDS and the sign-off runs have not been run, nor have the IR-drop analysis, the idle-power
  ratio, the trunk-layer share and the SLVT share. The power and IR figures in this document are planned values until
  those runs replace them.
