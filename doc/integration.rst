Integration
===========

The block ``lttpr`` is the complete logical datapath of a two-link DisplayPort 2.1 UHBR20 retimer. It is delivered as
one hard macro of 179.28 x 429.30 um on ASAP7 (run 20). It sits between the eight receive SerDes lanes
on its west edge and the eight transmit SerDes lanes on its east edge, and the chip's AUX controller programs it over
APB4 from the north edge. Inside are eight hardened lane partitions (``lttpr_lane``, 137.808 x 46.980 um each, run 18)
in a column along the west edge and the top logic in a strip 33.05 um wide along their east side. Lanes 0 to 3 form
link A and lanes 4 to 7 link B, with lane 0 at the north end.

Figures in this document name the run in the table of runs that gave them. Run 18 (partition) is the rebuild of
commit 270f6ca from a clean clone by ``make signoff``. Run 20 (top) is the same clone at commit 5e11def, whose top grid
adds one VSS strap. The hand-off views of release 1.0 are built from their databases.

Release 1.3 mends frame lock, compensation and the training generator, and lays both levels out afresh (runs 43 and
44). Its hand-off views are built from the databases of those runs. The table below says what they change against
release 1.2's (runs 39 and 40, commit 0a0baa7), which had in turn added spare cells to release 1.1's.

.. list-table::
   :header-rows: 1

   * - Views
     - Release 1.3 against release 1.2
   * - Top and partition GDS, netlists and SPEF
     - New layouts from the same stages, with the same spare groups (300 spares in the partition, 366 at the top).
   * - Partition abstract
     - One more output pin, ``comp_next_cb``, on the east edge among the other core outputs. The outline, the other
       pins' layers and the supply straps are unchanged.
   * - Top abstract
     - Unchanged ports, die and pin order.
   * - Partition timing models
     - New, from the new layout, with the ``comp_next_cb`` arc.
   * - SDCs
     - The same constraints with ``comp_next_cb`` among the partition's core outputs, written again on the new layouts.
   * - Spare lists and scan
     - New, from the new placements.
   * - Long-life technology set
     - Unchanged.

Release 1.1 changed the top alone, as an ECO on the routed top of release 1.0, and its views are built from commit
8953d22. The figures in the rest of this document are release 1.3's, from the runs they name.

Pins
----

Signal pins are placed on M4 along the east and west edges and on M5 along the north edge. No pin is on the south
edge. Each lane's pins lie within the height of its partition, so the SerDes lanes should be placed in the same north
to south order. The top's abstract covers the whole outline on M1 to M9, so the chip routes no signal over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
   * - west
     - M4
     - 168
     - ``rx_clk_N`` and ``rx_data_N``, within partition N's height
   * - east
     - M4
     - 162
     - ``tx_data_N`` within partition N's height, ``core_clk`` at mid-height (y = 214.65 um), ``core_rst_n`` within
       4 um of it
   * - north
     - M5
     - 173
     - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``status_*``, ``scan_en``, ``scan_mode``, ``scan_in``,
       ``scan_out``, all over the top strip (x = 144.07 to 177.12 um)

.. list-table::
   :header-rows: 1

   * - Lane
     - Partition height (y, um)
   * - 0
     - 380.16 to 427.14
   * - 1
     - 326.16 to 373.14
   * - 2
     - 272.16 to 319.14
   * - 3
     - 218.16 to 265.14
   * - 4
     - 164.16 to 211.14
   * - 5
     - 110.16 to 157.14
   * - 6
     - 56.16 to 103.14
   * - 7
     - 2.16 to 49.14

The partition has 21 signal pins on M4 along its west edge (``rx_clk``, ``rx_data``) and 63 on M4 along its east edge,
with ``core_clk`` at the middle. Its supply pins are M6 straps across the whole outline. The functions of all ports are
defined in Interface, Ports of the top level and Ports of the lane partition.

``status_link_up`` and ``status_lane_lock`` are registered on ``core_clk``, so a consumer in another clock domain must
synchronize them. ``irq`` is a level, active high, registered on ``pclk``.

Clocks
------

Each clock enters at its own pin and is buffered inside the block, and the chip's tree ends at the pin. The budgets
on ``core_clk`` and ``pclk`` count from the mean clock arrival at the top's registers, so the chip must clock the TX
SerDes and the AUX controller as if they shared a tree with those registers, which is the pin's arrival plus the
insertion delay below. ``rx_clk_N`` reaches no register of the top, only the partition, so its budgets count from the
clock at the pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Insertion delay at SS, TT, FF
   * - ``core_clk``
     - east, mid-height
     - 1.0 GHz, within 300 ppm
     - 352.8, 264.0 and 213.7 ps to the top's port registers. The partitions' port registers clock 183.0, 137.6
       and 111.9 ps after the partition's ``core_clk`` pin (run 43).
   * - ``rx_clk_N``
     - west, at partition N
     - 1.0 GHz, within 300 ppm
     - No register at the top. Behind the port buffer in the RX column, the partition's rx port registers clock
       195.6, 146.4 and 119.2 ps after its ``rx_clk`` pin (run 43).
   * - ``pclk``
     - north
     - 100 MHz
     - 76.1, 56.9 and 46.4 ps

The delays are the mean arrivals at SS, TT and FF of the registers that take or drive the level's ports, as the
sign-off runs 43 (partition) and 44 (top) report them, with the SDC's ``BUFx4_ASAP7_75t_L`` driving each pin.

``core_clk`` is the chip's transmit clock. The TX SerDes must take ``tx_data_N`` on this clock, balanced to the block's
registers, because the output budget is referred to ``core_clk`` at those registers. ``rx_clk_N`` is the recovered clock
of RX SerDes lane N, which also launches ``rx_data_N``. The four lanes of a link must share one frequency. A word must
reach the ``rx_data_N`` pins between 0 and 400 ps after its launching edge reaches the ``rx_clk_N`` pin. ``pclk`` is
the AUX controller's APB clock.

The three groups are asynchronous to each other, and the block synchronizes every crossing itself. The compensation
assumes at most 600 ppm between a lane and the core, which is the sum of the two 300 ppm tolerances.

A lane whose ``rx_clk`` is stopped shows no lock and sends zeros until the clock runs again, and then hunts and locks
(Interface, Resets and link enable). While a link is disabled its rx clocks are gated at the partition pins and may run
or stop.

Port budgets and exceptions
---------------------------

The budgets are the external share of each cycle that the block assumes, and the chip must stay within them. Each is
an input or output delay with 0 as the minimum, counted as the Clocks section gives. Every input is
assumed to be driven by a ``BUFx4_ASAP7_75t_L`` and every output to see 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Mode ``func`` (ps)
     - Mode ``shift`` (ps)
   * - ``rx_data_N``
     - ``rx_clk_N``
     - input 400
     - input 4,000
   * - ``tx_data_N``
     - ``core_clk``
     - output 450
     - output 4,000
   * - ``status_link_up``, ``status_lane_lock``
     - ``core_clk``
     - output 500
     - output 4,000
   * - ``apb_*`` inputs and outputs
     - ``pclk``
     - 4,500 each way
     - 4,000 each way
   * - ``irq``
     - ``pclk``
     - output 500
     - output 4,000
   * - ``scan_in`` (chain's clock)
     - ``core_clk``, ``rx_clk_N`` or ``pclk``
     - input 200, or 2,000 on ``pclk``
     - input 4,000
   * - ``scan_out`` (chain's clock)
     - ``core_clk``, ``rx_clk_N`` or ``pclk``
     - output 50, or 500 on ``pclk``
     - output 4,000

In mode ``func`` the scan ports carry no data and the tester holds them. A fifth of the period at the inputs leaves
the flight from the north edge to the southern partitions within the partition's own budget, and a twentieth at the
outputs leaves a southern chain's end the 430 um back to the north edge. The partition's budgets and the way the two
levels add up are derived in the plan (Port budgets). The partition's ``rx_data`` budget counts from the clock at its
rx registers, so the top holds each ``rx_data_N`` bit at the partition pin for that insertion delay with buffers in the
RX column, and the top's sign-off checks this on the partition's FF model.

.. list-table::
   :header-rows: 1

   * - Exception
     - Modes
     - Reason
   * - ``scan_mode`` held at 0 by case analysis in ``func`` and at 1 in ``shift``, ``scan_en`` held at 0 in ``func``
     - both
     - Both are static in ``func``. In ``shift``, ``scan_en`` is an input on ``core_clk`` with 4 ns each way like
       the other shift ports, and must not be held at 1 there: sta then drops the only rising CLK to GCLK arc of the
       kit's clock gates and leaves every gated register unclocked.
   * - ``core_rst_n`` and ``presetn``: ``set_max_delay -ignore_clock_latency`` 1,000 ps, no hold check
     - both
     - Each reset is asserted asynchronously and released through a synchronizer in every domain that it resets.
   * - ``pclk`` to ``core_clk`` and back: ``set_max_delay -ignore_clock_latency`` 1,000 ps, no hold check
     - both
     - Every crossing goes through two-flop synchronizers or a request and acknowledge handshake whose data is held
       until acknowledged.
   * - ``rx_clk`` to ``core_clk`` and back, inside each partition: the same form
     - both
     - Gray pointers, two-flop synchronizers and skew-buffer entries read only below the synchronized write pointer.
       At the top these paths lie inside the partition's timing model. A flat analysis must add them under the top's
       names, as ``constraints/lttpr_flat.sdc`` does, and the partition's ``core_rst_n`` exception with them.

The reset bound covers the paths inside the block from each reset pin to its synchronizers. Note that ``core_rst_n``
also reaches the partitions through an AND gate, not only through synchronizers, which is why its path is bounded. The
chip's reset nets need no timing against the block's clocks.

Resets and scan by mode
-----------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Mode ``func``
     - Mode ``shift``
   * - ``scan_en``, ``scan_mode``
     - tied to 0
     - held at 1
   * - Clocks
     - ``core_clk`` and ``rx_clk_N`` at 1.0 GHz, ``pclk`` at 100 MHz
     - every clock driven by the tester at 10 ns
   * - Clock gates
     - opened by the link sequencer and the SRAM wrappers
     - every gate is opened by ``scan_en``
   * - ``core_rst_n``, ``presetn``
     - asserted asynchronously, released through two-stage synchronizers
     - no effect on any scan flop, because ``scan_mode`` holds every synchronous reset inactive
   * - Port budgets
     - as in the table above
     - 4 ns of the 10 ns period each way

``core_rst_n`` resets the datapath and ``presetn`` the APB domain. Both are active low and may be driven from any
domain. They are independent, and either may be asserted alone. The block's response to each is given in Interface,
Resets and link enable. The clocks must run during and after a reset, because every flop other than the synchronizers
takes its reset on a clock edge.

The block has full scan with 35 chains, each within one clock domain. Every flop is a scan flop except the reset
synchronizers. The chains are stitched by placement, so their order is found only in the final netlist, and the RTL
drives ``scan_out`` with 0. The kit's scan flop has only an inverting output, so a chain with an odd number of flops
inverts its data. The lengths and polarities below are those that ``make lane-scan top-scan`` shifted through the
final netlists of runs 25 and 27, the latter release 1.1's, and of runs 22 and 24 before them. Every partition has the same four chains. Each register that
release 1.1 adds entered the chain of the nearest register on its clock, so chains 32 and 33 grew by five flops each
and changed polarity.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Inverted
   * - 4k (partition k)
     - ``core_clk``
     - 584
     - no
   * - 4k + 1
     - ``core_clk``
     - 777
     - yes
   * - 4k + 2
     - ``core_clk``
     - 768
     - no
   * - 4k + 3
     - ``rx_clk_k``
     - 568
     - no
   * - 32, 33
     - ``core_clk``
     - 1,157 each (1,152 in release 1.0)
     - yes (no in release 1.0)
   * - 34
     - ``pclk``
     - 147
     - yes

A capture cycle with ``scan_mode`` at 1 and ``scan_en`` at 0 has no timing mode of its own.

The ``shift`` SDC holds ``scan_mode`` at 1 by case analysis but times ``scan_en`` as an input with 4 ns each way. With
``scan_en`` held at 1, sta drops the only rising CLK to GCLK arc of the kit's clock gates and leaves every gated
register without a clock (Plan, Timing exceptions). A chip-level shift analysis in sta must do the same.

Power
-----

The block has one supply, VDD and VSS, with no power domains. Its supply pins are the M9 straps of the top's mesh, 2.0
um wide in VDD and VSS pairs on a 5.4 um pitch, with M8 straps of the same size beneath them (run 20). The partitions'
M6 straps are picked up by the top's M7 straps inside the GDS. The chip's supply must land on the M9 straps, since the
abstract leaves nothing else open above the block.

The grid was designed and analyzed for one bump per rail every 50 um, VDD bumps at (25 + 50i, 25 + 50j) um and VSS
bumps at (50 + 50i, 50 + 50j) um from the lower left corner. Each bump feeds the M9 straps of its net under a 16 um
pad, which gives 36 VDD bumps (99 feed points) and 24 VSS bumps (64 feed points) over the die. A chip whose bumps over
the block are sparser than that must repeat the top's analysis with its own bump map.

The static IR-drop limit of 2.5% per rail is used up inside the block, counted from ideal supplies at the bump points.

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - Measured
   * - Partition, from its M6 pins
     - 0.8%
     - 0.39% (run 43, estimate)
   * - Top, from the bumps to the partition pins and its own cells
     - 1.7%
     - 1.28% (run 44, estimate)
   * - Chip, bumps and package
     - none of the 2.5%
     -

The drop in the package, the bumps and any chip wiring above M9 therefore comes on top of the 2.5% and belongs to the
chip's own supply budget. The two measured shares add to 1.70%, which leaves 0.80% of the block's limit unused. Each
of the 16 SRAMs is taken at 1.5 mW in the IR analysis.

Hand-off views
--------------

``make handoff`` collects every view in ``build/handoff`` from the databases that ``make signoff`` judged. It builds
nothing that is committed. The GDS, netlists and SPEFs come from the finishing stage of each level, the partition's
abstract and models from ``make lane-views``, and the top's abstract and the SDCs from ``flow/handoff_lef.tcl`` and
``flow/handoff.tcl``.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff``
     - Built by
     - Checked with
   * - Top GDS
     - ``lttpr/lttpr.gds``
     - ``make top-final``
     - The sign-off ``drc`` and ``lvs`` checks on the same file (run 44: both clean). ``make handoff``
       counts eight ``lttpr_lane`` in ``lttpr`` and one of each SRAM in ``lttpr_lane`` (``flow/handoff_gds.py``).
   * - Top abstract
     - ``lttpr/lttpr.lef``
     - ``make handoff``
     - Read back in the same session, it must hold one macro of the die's size with a pin for every port.
   * - Top netlist
     - ``lttpr/lttpr.v``, and ``lttpr/lttpr_power.v`` with supply pins
     - ``make top-final``
     - ``make flat-timing`` and ``make idle-power`` read it (runs 43 and 44).
   * - Top SPEF
     - ``lttpr/lttpr.spef``
     - ``make top-final``
     - ``make flat-timing``, which fails on an unread line or a loaded driver without parasitics (runs 43 and 44).
   * - Top SDC
     - ``lttpr/lttpr_func.sdc``, ``lttpr/lttpr_shift.sdc``
     - ``make handoff``
     - Read back in a second session, it must time the same endpoints as the project's SDC at SS, TT and FF, with
       the worst slack within 0.1 ps and the sum of every endpoint's slack within the rounding of the written delays.
   * - Partition abstract
     - ``lttpr_lane/lttpr_lane.lef``
     - ``make lane-views``
     - The top is built and signed off on it (``macros``, run 44).
   * - Partition timing models
     - ``lttpr_lane/lttpr_lane_ss.lib``, ``_tt.lib``, ``_ff.lib``, and a ``.latency`` file for each
     - ``make lane-views``
     - The top's sign-off timing (run 44), and ``make flat-timing``, which times the top on the models beside the
       flat netlists.
   * - Partition netlist
     - ``lttpr_lane/lttpr_lane.v``
     - ``make lane-final``
     - ``make flat-timing`` and ``make idle-power`` (runs 43 and 44).
   * - Partition SPEF
     - ``lttpr_lane/lttpr_lane.spef``
     - ``make lane-final``
     - ``make flat-timing`` (runs 43 and 44).
   * - Partition SDC
     - ``lttpr_lane/lttpr_lane_func.sdc``, ``lttpr_lane/lttpr_lane_shift.sdc``
     - ``make handoff``
     - As the top's SDC.
   * - Spare cells
     - ``lttpr/lttpr_spares.csv``, ``lttpr_lane/lttpr_lane_spares.csv``
     - ``make handoff``
     - Written by ``scripts/spare_check.py`` from the final DEF, which must pass the spare check first.
   * - Long-life technology set
     - ``tech/longlife.tcl`` and the fragment it writes, ``tech/longlife.sdc``
     - ``make tech``
     - The sign-off ``sdc`` check, which holds derates and limits to the specification in every run.

The kit's extraction rules have one corner, so one SPEF per level serves SS, TT and FF. The SRAM cells in the GDS are
empty, because the kit ships their abstracts only. The chip must merge the SRAM layouts by cell name
(``fakeregfile_64x64``, ``fakeregfile_128x64``). Each hand-off SDC holds the mode's constraints as read on the final
layout, with the long-life fragment written out and each port budget referred to a named register clock pin by
``-reference_pin``, so it is read without the project's files. Because one SDC serves every corner, its budgets refer to the register whose clock
arrival lies nearest the mean at SS, TT and FF together, while the sign-off command picks one at each corner alone. On
release 1.1's layout (runs 24 and 27) the hand-off SDC therefore read setup at SS 1.9 ps below sign-off on the
``status_lane_lock[6]`` output. On release 1.3's layout (run 44) the hand-off SDC of mode ``func`` reads setup at SS
+15.46 ps and hold at FF +11.30 ps, as sign-off does. On run 42, an earlier layout of the same stages, it read hold at
FF +6.96 ps against sign-off's +5.51 ps on a path from the input ``scan_in[33]``, 1.45 ps optimistic. The project's own SDCs in ``constraints/`` give the reason for each exception.
``make handoff`` requires that each level's last sign-off report reads PASS or OPEN and that every file it read is
unchanged, so the views come from the judged databases. It was run on the databases of runs 43 and 44 after their
sign-off, and every check above passed.

The long-life fragment applies a late cell derate of 1.1025 and an early one of 0.95, 5% each way on nets, 1.155 and
0.90 on the SRAMs, and maximum transitions of 120 ps on data and 60 ps on clock paths. The SS corner is 0.63 V and
100 C, and FF is 0.77 V. Setup is timed at SS and hold at SS and FF. A chip-level analysis must read the same fragment
to reproduce the block's timing.

Spare cells and metal fixes
---------------------------

Both levels hold groups of spare cells for fixes made in metal and vias alone (Plan, Spare cells). Each spare list
gives every spare and tie cell with its name, cell, group, kind, lower-left corner in um and orientation. A spare's
inputs are tied through its group's tie cells, its output is open, and a spare flop's ``CLK`` is tied low, so no spare
is timed, simulated as live logic or on a scan chain.

A fix that uses them takes the spares nearest the logic it changes. An x1 spare drives at most 31 um of M2 to a
1.47 fF input within the 120 ps slew limit at SS, and ``BUFx2`` 70 um. The spares and nets used are cleared of their
``dont_touch`` mark, the used inputs are taken off the tie net and connected, and the other inputs stay tied. A tie
cell whose loads are all taken stays in place. A spare flop's ``CLK`` goes to the nearest leaf net of its clock, which
then drives one more register, and hold at FF and the clock slew of that leaf must be checked. The flop is stitched
into the nearest chain of its clock, with ``SE`` on ``scan_en``, so that the block stays full scan. The fix changes
only the routing layers (M1 to M6 in the partition, M1 to M7 at the top), and is proved by equivalence against the
synthesis of the changed RTL. The partition is placed eight times, so a fix to its spares changes all eight lanes, its
abstract and its timing models, and suits only a change that every lane needs.

Partition timing models
-----------------------

The top is timed with the partition as a Liberty model, one per corner. Each model is written by
``write_timing_model`` in a session of its own, from the routed partition and its SPEF, because with several corners
loaded every model gets the slow clock-to-output, which hides hold at the top. The session reads the functional SDC
without its ``set_driving_cell`` lines, since the tool counts an input's driving cell into every arc (about 25 ps on
the clock port). The top's own drivers are timed at the top.

A session that times the top must read the model of its own corner, or each model with ``read_liberty -corner`` where
several corners are defined. The models include the partition's clock tree. ``lttpr_lane_CORNER.latency`` gives the
mean insertion delay of the partition's registers (144.4 ps at SS in run 18), and the top's tree delivers ``core_clk``
to the partition pins so that those registers clock with the top's own.

The models are written in mode ``func``, with ``scan_en`` and ``scan_mode`` at 0, so a session that times the top in
mode ``shift`` on the models sees the partition's arcs as they are in ``func``. Shift across the partition pins is timed
by the flat analysis (``make flat-timing``), which links the partition netlist in all eight places with both levels'
SPEFs and adds the partition's own exceptions under the top's names. On the final netlists of runs 43 and 44 it gave
the worst slacks below, in ps. The ``model`` rows time the same top with the partition's models in place of its
netlist.

.. list-table::
   :header-rows: 1

   * - Mode
     - Partition as
     - Setup at SS
     - Hold at FF
   * - ``func``
     - netlist
     - +16.7
     - +7.8
   * - ``shift``
     - netlist
     - +180.5
     - +7.8
   * - ``func``
     - model
     - +16.7
     - +11.3
   * - ``shift``
     - model
     - +180.5
     - +11.3

Hold inside a partition reads up to 6 ps worse flat than alone, so the partition keeps its own hold margin (+8.1 ps at
FF in run 43).

Estimates from the SRAM model
-----------------------------

The kit's Liberty for both SRAMs is typical only. Timing uses it at every corner with the derates above, and power
uses it directly, so every figure below is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of each SRAM in the workload, against 1.5 mW taken for IR
     - 1.57 mW (``u_skew_ram``), 1.60 mW (``u_frame_ram``), over the whole ``workload`` run
     - 18
   * - Partition power in the workload at TT, SRAMs included
     - 12.04 mW
     - 18
   * - Block power in the workload at TT
     - 105.8 mW
     - 19
   * - SRAM power in the windows of the idle-power ratio, idle and traffic, all 16 together
     - 2.06 mW, 28.75 mW (1.80 mW each while traffic flows)
     - 18 and 20
   * - Static IR drop, partition and top
     - 0.43%, 1.27%
     - 18, 20
   * - Slack of the paths to and from the SRAMs, and the model arcs that pass through them
     - not reported apart from the partition's worst, +34.5 ps of setup at SS and +8.2 ps of hold at FF
     - 18

Open items
----------

The design is not signed off. Each item below stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
     - Cause
   * - Partition mutants
     - 25 of 30 caught over all modules, against 26. Control logic passes with 18 of 20.
     - 18
     - The five survivors change no output of the partition. They are the reset value of the frame-miss count, which
       every block clears before block lock, the solver's failure flag held at 0, whose codewords fail the parity
       residue anyway, and three reset writes of the root lists, which are read only where marked valid (run record
       Mutant check's copy of the RTL).
   * - Top sign-off of the levels
     - open while the partition's own run is SIGNOFF OPEN
     - 18, 20
     - Follows the partition's mutants.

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
core. ``REMAP`` written while the link is enabled takes effect at the next enable. ``FEC_ENABLE_A``, ``TRAIN_GEN_A``
and ``TRAIN_CHECK_A`` take effect while it is enabled (Interface, Registers). A link's counters and configuration
survive its disable.

For training, ``TRAIN_GEN_A`` sends the framed PRBS-31 pattern on all four lanes of the link. ``TRAIN_CHECK_A`` with
``FEC_ENABLE_A`` at 0 counts pattern errors per lane in ``COUNT_N_4``. The CDR and equalization patterns are the
SerDes's own.

Known limits
------------

* Lane skew within a link is accepted up to 11 blocks (73 words). Larger skew is not supported. The link may then time
  out on deskew repeatedly (counted in ``DESKEW_TIMEOUT_x``) or come up with its lanes a frame apart.
* Up to two symbol errors per RS codeword are corrected. A codeword with more is sent with its received parity, so the
  sink sees it as uncorrectable, but bytes changed at roots found before the failure stay changed.
* The compensation can drop only CBs that the far end sends, one from each run, the last. At the worst offset of
  600 ppm one drop is needed about every 69 frames, so an upstream that sends CBs less often than that cannot be
  followed. The far-end transmitter sends one after every 16th frame.
* The latency from receive word to transmit word, excluding the deskew wait, is within the limit of 220 cycles and
  varies with the fill of the skew buffer (figures in Plan, Latency).
* The block applies no back-pressure and sends zeros on a lane that is not deskewed or whose link is disabled.
* A core reset clears the counters. An APB reset does not.
