Plan
====

Design
------

The block is the datapath of a standalone DisplayPort 2.1 UHBR20 retimer (LTTPR) for two four-lane links with
128b/132b coding and RS FEC. It is built on ASAP7 at 1.0 GHz in two levels. Eight identical lane partitions
(``lttpr_lane``, instances ``u_lane_0`` to ``u_lane_7``) each receive, deskew, correct and retransmit one lane. The top
(``lttpr``) holds the link control, the lane-remap crossbars, training pattern generation and checking, the error
counters and the APB4 register file that the chip's AUX controller programs. Lanes 0 to 3 form link A and lanes 4 to 7
link B.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Standard cells, planned
     - Standard cells at synthesis
     - SRAM macros
   * - ``lttpr_lane``
     - 8
     - 22,000
     - 21,825 (run 13, commit c8a549a)
     - ``fakeregfile_64x64``, ``fakeregfile_128x64``
   * - ``lttpr``
     - 1
     - 12,000
     - 16,817 (commit c8a549a on)
     - none outside the partitions
   * - Total
     -
     - 188,000
     - 191,417
     - 16

The counts are standard cells, without the SRAM macros and the partition instances. The top is synthesized with the
partitions as black boxes (Yosys, ASAP7 LVT at SS), and Yosys's own total of 16,825 includes the eight partition
instances. ``make lane-synth top-synth`` on commit a1aae39, whose RTL and synthesis settings are those of c8a549a, gave
21,825 and 16,817. On the RTL freeze b1fe23c the top had 16,779 standard cells (run 12, sign-off figure
``synth_cells``), which ``make top-synth`` on that commit reports as 16,787 with the partition instances, and the
partition had 21,811 (run 11). The rx gate change of c8a549a, the only RTL change since, added 38 cells at the top and
14 in each partition. The top is about 40% above the estimate, mostly in the boundary registers to and from the
partitions and in the 42 saturating counters. Release 1.1's RTL synthesizes to 16,862 standard cells at the top (runs 24 and 27),
45 more, and the partition is unchanged.

Data flow
~~~~~~~~~

A receive word (``rx_data_N``, 20 bits) arrives on the lane's recovered clock ``rx_clk_N`` at the west edge and goes
straight into partition N. There the lane finds block lock on the sync headers, assembles 132-bit blocks, follows frame
boundaries by position, and tags each boundary block as a frame start or a compensation block (CB). The blocks are
written into the skew buffer, which carries them into ``core_clk``, absorbs the skew between lanes and lets the link add
or drop CBs. When all four lanes of a link hold a frame start at their read heads, the link control releases them
together, and from then on each lane reads one block every 6.6 cycles. Each read is marked by ``block_tick`` inside the
partition.

Behind the skew buffer the decoder turns blocks into bytes and forms the syndromes while the frame is written into the
frame buffer. The locator is solved as soon as the frame is complete, and the bytes are corrected as they are read back
in output order. Each corrected codeword's parity is checked, the bytes are packed back into 20-bit words, and the
word leaves the partition on ``tx_data``. In the top, each link's four words pass the remap crossbar and the training
mux into the TX output register and leave the east edge as ``tx_data_N``. Nothing in the path applies back-pressure,
and each lane sends one word per cycle.

Line format
-----------

A lane carries a continuous stream of 132-bit blocks, each a 4-bit sync header and 128 payload bits. Twenty-four blocks
form one FEC frame of 3,168 bits, which holds two interleaved RS(198,194) codewords over GF(256). The frame is 396
bytes, the even bytes in codeword 0 and the odd bytes in codeword 1, and its last 8 bytes are parity. A block takes 6.6
receive words and a frame 158.4, so a frame spans 159 cycles. The first block of each frame is a control block with the
frame-start (FS) code.

The far-end transmitter sends one CB after every 16th frame. A CB belongs to no codeword. It is 16.5 bytes long, so the
frame after it sits 4 bits off the byte grid. The retimer may drop or add a CB only at a frame boundary, and always in
all four lanes of a link together.

After frame lock, boundaries are found by position, and each boundary block is classified by the nearer of the FS and CB
codes, which are complements of each other. A block exactly halfway between them (distance 64) is taken as a CB. A bit
error in either block therefore neither loses the frame nor turns a CB into a frame start. A CB corrupted past this rule
is taken for a weak frame start. When a clean frame start follows it directly, the lane takes the second block as its
frame start, so its frame does not shift by one block, and the second block ends the run of misses. Both blocks carry
a frame start tag into the skew buffer. A true frame start is followed by a data block, so a frame start tag followed
by another boundary tag (a frame start or a CB) is read as a CB. The lane does not hold at it, and the link's majority
sends it as a CB. CBs are retransmitted with the clean code. Training patterns are framed the same way, with a PRBS-31
payload and no parity. The header values, codes, field polynomial, bit and byte order, lock rules and the pattern are
defined in Interface, Line format.

Lane partition
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``lane_rx_align``
     - rx
     - Input register, sync-header hunt, block lock and loss of lock, barrel alignment of 20-bit words into 132-bit
       blocks, frame lock by position and boundary classification.
   * - ``lane_skew_buffer``
     - rx, core
     - Asynchronous FIFO around ``u_skew_ram`` with Gray-coded pointers. The payload is stored as two 64-bit entries per
       block, and the header and tags in a 32-entry flop sideband.
   * - ``lane_skew_read``
     - core
     - Holds at a frame start until ``deskew_release``, drops, passes or adds a CB at each boundary slot on the link's
       command, paces one block every 6.6 cycles and reports its fill.
   * - ``lane_fec_syndrome``
     - core
     - Block-to-byte gearbox at P bytes per cycle, the eight syndromes (four per codeword), and the frame write into
       ``u_frame_ram``. Takes the FEC enable of each frame as its frame start enters, and holds the syndromes of a
       frame forwarded unchanged at zero.
   * - ``lane_fec_solve``
     - core
     - Error locator and evaluator for t = 2 in closed form, in 5 cycles, with two inverters (locator scale and Forney
       scale). Each inverter forms 1/x as x^16 / x^17, because x^17 lies in the 16-element subfield.
   * - ``lane_fec_correct``
     - core
     - Chien search and Forney values at P positions per cycle in output order, and correction of the bytes read back
       from ``u_frame_ram``.
   * - ``lane_fec_parity``
     - core
     - Parity check of each corrected codeword, by its four syndromes, with one multiplier shared over 12 cycles.
   * - ``lane_tx_pack``
     - core
     - Packs bytes back into 20-bit words on 4-bit boundaries, inserts CBs from their tag, and holds the output
       register ``tx_data`` with the start, offset and kind of each block it sends.
   * - ``lane_control``
     - core
     - Configuration, the ``rx_clk`` gate, status and event outputs, and the reset of the skew buffer's core side and
       the rx status, which is released only after the rx side has left reset.

Each unit's latency budget is given in the Latency table below.

Decoder
~~~~~~~

The decoder's width is set by the parameter ``FEC_BYTES`` (P), the number of bytes handled per cycle. P sets the
syndrome update width and the Chien and Forney positions per cycle. P = 3, 4 and 6 are supported. With even P each
codeword gets P/2 bytes in each cycle, and each loop multiplies by one constant. With odd P a codeword gets alternately
more and fewer bytes, so each loop selects between two constants. P = 5 is not supported because 5 does not divide
396. The syndrome update and the Chien register update each close in one cycle. The evaluation sums and zero tests are
pipelined outside the loops.

``FEC_BYTES`` is 6, set as the default of ``lttpr_lane``, because it comes nearest the planned 22,000 cells. The
partition has 22,216 cells at first synthesis at P = 6 (run 3, commit 3c3d409) against 20,702 at P = 4 (run 1, commit
842f295 tree).

The rates are set by the line. A lane brings 20 bits, or 2.5 bytes, per cycle, so P = 3 is the least that keeps up. At
P = 6 each codeword gets 3 bytes a cycle, and the Chien search covers the 396 positions of a frame in 396 / 6 = 66
cycles. The parity check then takes 12 cycles. The 388 data bytes leave at 2.5 bytes per cycle over 388 / 2.5 = 155
cycles, so each codeword's outcome is known about 78 cycles after its first results, well before its parity leaves.

Correction streams behind the Chien search. The parity is not regenerated with a shift register. Instead the four
syndromes of the corrected codeword are checked for zero, which is the same test as comparing the regenerated parity
with the corrected received parity, because g(x) has the roots alpha^0 to alpha^3 and n = 198 is below 255. A
codeword that does not fail is sent with its corrected parity, which equals the regenerated parity. A codeword that
fails keeps its received parity, so the sink's decoder sees it as uncorrectable, as it would without the retimer. Note
that a byte changed at a root found before the failure was known stays changed. This is accepted because such a
codeword already held three or more errors. The exact decoding rule is in Interface, Reed-Solomon code. With FEC off
(training) the same path forwards frames unchanged at the same latency.

Frame N+1's first Chien results appear before frame N's parity has left. The results are therefore held in two sets,
one per frame slot, to avoid applying them to frame N's parity decision.

Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Clock
     - Function
   * - ``lttpr_link_control``
     - ``u_link_control_a``, ``u_link_control_b``
     - core, root
     - Deskew release and time-out, compensation commands, re-deskew after a lane's lock loss or fill alarm, and
       the restart request after an overflow.
   * - ``lttpr_remap``
     - ``u_remap_a``, ``u_remap_b``
     - core, link gate
     - 4x4 crossbar of 20-bit lanes, registered in and out, with the training mux ahead of the TX output register.
       The mux selects by nibble, so that a change between data and pattern falls on a block boundary.
   * - ``lttpr_train_gen``
     - ``u_train_gen_a``, ``u_train_gen_b``
     - core, link gate
     - Framed PRBS-31 pattern, one stream per link sent on all four lanes. While the link is up it follows the
       framing of the link's first partition output, and it changes between data and pattern at a forwarded frame
       start.
   * - ``lttpr_train_check``
     - ``u_train_check_a``, ``u_train_check_b``
     - core, link gate
     - PRBS-31 checker per lane on the partition output, used with FEC off.
   * - ``lttpr_counters``
     - ``u_counters``
     - core, root
     - Saturating counters per lane (corrected symbols, failed codewords, lock losses, fill alarms, pattern errors) and
       per link (deskew time-outs), and the interrupt events.
   * - ``lttpr_clock_control``
     - ``u_clock_control``
     - core, root
     - Root clock gates for the eight partitions and the two links' top logic, lane resets, the link enable,
       disable and restart sequences and the running configuration (the map from each enable, FEC and training while enabled).
   * - ``lttpr_apb_regs``
     - ``u_apb_regs``
     - pclk
     - APB4 register file, interrupt status and enable, ``irq``.

Link control, the counters and the core end of each handshake run on the ungated root clock, with fine-grained enable
gating. Counter reads and configuration writes therefore complete while both links are idle. Configuration takes effect
only when its link is enabled. The registers are listed in Interface, Registers.

A change of FEC enable or training while a link is up takes effect at a frame boundary, in all four lanes together.
The decoders take the FEC enable of each frame as its frame start enters them, which the four deskewed lanes do in the
same cycle. A forwarded frame keeps zero syndromes, so the solver, the search and the parity check leave it unchanged
and count nothing, whatever the setting by the time it is corrected. The partition reports the kind of each block it
sends (``event_block_kind``), so that the training generator of a link that is up sends a clean FS or CB in the block
time of each forwarded FS or CB and a pattern payload in place of each data block. The CBs and compensation of the
forwarded stream therefore carry over. The generator registers the first partition's block events in step with the
crossbar's input register, so its words line up with the crossbar output and the latency is unchanged. A change of
``TRAIN_GEN_x`` is applied at the next forwarded frame start, where the mux selects the nibbles before the frame start
from one source and those from the frame start on from the other. The generator is held in reset while the link sends
data, so that every pattern starts from the all-ones state.

Latency
-------

The latency from a receive word to its transmit word, excluding the deskew wait, must be at most 220 cycles without
contention. It is made up of the receive side, up to the read of a block from the skew buffer (``block_tick``), the
decoder chain from that read to the partition output ``tx_data``, and the top's output path.

.. list-table::
   :header-rows: 1

   * - Stage
     - Units
     - Cycles
   * - RX register, alignment and boundary tag, up to the skew buffer write
     - ``lane_rx_align``, ``lane_skew_buffer``
     - 4
   * - Pointer synchronization and decode, read at minimum fill, compensation band
     - ``lane_skew_buffer``, ``lane_skew_read``
     - 17 to 33 (estimate)
   * - Decoder chain at P = 6, from ``block_tick`` to ``tx_data``
     - ``lane_fec_syndrome``, ``lane_fec_solve``, ``lane_fec_correct``, ``lane_fec_parity``, ``lane_tx_pack``
     - 170
   * - Crossbar in, crossbar out, training mux, TX output register
     - ``lttpr_remap``
     - 3
   * - Total
     -
     - 194 to 210 (estimate)

The receive side was measured at 14 to 30 cycles from the rx word to ``block_tick`` at 0 and +/-300 ppm, in a
receive-side unit bench on commit 3c3d409, with a minimum fill of 1 block. That bench is not kept in the repository.
The minimum fill of 2 blocks adds one block time (6.6 cycles), which gives the second row and the total as estimates.
The compensation band accounts for about 14 cycles of the spread. The decoder chain is fixed by the RTL. A frame's
first block is held until the frame has arrived and its locator is solved, because correction needs it, and frame
arrival alone is 159 cycles. At P = 4 the chain is 171 or 172 cycles.

The top testbench measures the latency end to end in every run that carries traffic. The workload run measured 206
cycles (``bench_latency_cycles``) with 1,000 transmitted words per 1,000 cycles (``bench_tx_words_per_kcycle``, at least
1,000 required). The highest figures are the ``ppm`` run's 214 cycles, with the rx clocks 300 ppm from the core and the
compensation band at its widest, and ``cbcorrupt`` at 215 (sign-off bench logs of run 43 at da900f5). This leaves
5 cycles of margin, and these are the figures that the repository reproduces.

The bound applies to a link in service. A new deskew of a sending link (after a lock loss, a fill alarm or lanes out
of step) leaves up to one block more in every lane than the band, until drops at CBs take it back (see Deskew and
compensation). That block is part of the deskew wait, like the extra fill of the earlier lanes, and is not counted in
the latency.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Domain
   * - ``core_clk``
     - top, east edge, mid-height
     - 1.000 ns
     - Transmit side and all core logic, gated per partition and per link at the root.
   * - ``rx_clk_0`` to ``rx_clk_7``
     - top, west edge, at partition N (partition pin ``rx_clk``)
     - 1.000 ns
     - Recovered receive clock of lane N, asynchronous to ``core_clk``, up to 300 ppm from nominal. The four lanes of
       a link share one frequency.
   * - ``pclk``
     - top, north edge
     - 10.0 ns
     - APB, asynchronous to the core.

Every clock is defined on its port under these names. Mode ``func`` times the clocks at the periods above. Mode
``shift`` times each clock at 10 ns with ``scan_mode`` held at 1 by case analysis and ``scan_en`` timed as an input
(Timing exceptions). The flow's own repair uses one SDC in which ``scan_en`` and ``scan_mode`` are left free, to avoid
hiding the shift hold paths through clock gates from repair. The clock uncertainty is 30 ps for setup and 8 ps for
hold.

Port budgets
~~~~~~~~~~~~

A budget is the share of a cycle outside the block, given as an input or output delay with 0 as the minimum. The top's
functional budgets are the specification's. The partition's are set from the top's floorplan.

.. list-table::
   :header-rows: 1

   * - Ports
     - Top, ``func``
     - Partition, ``func``
     - Both, ``shift``
   * - ``rx_data``
     - input 400 ps, from the ``rx_clk_N`` pin
     - input 430 ps, from the clock at the rx registers
     - input 4 ns at the top, 4.5 ns at the partition
   * - ``tx_data``, ``status_*``, ``event_*``, ``fill_level``, ``deskew_held``, ``comp_slot*``
     - output 450 ps (``tx_data``), 500 ps (``status_*``)
     - output 700 ps
     - as ``rx_data``
   * - ``config_*``, ``deskew_release``, ``deskew_skip``, ``comp_command``
     - inside the top
     - input 650 ps
     - as ``rx_data``
   * - ``apb_*``, ``irq``
     - 4.5 ns each way, ``irq`` output 500 ps
     - none
     - 4 ns each way
   * - ``scan_in``
     - input a fifth of the chain's clock period (200 ps, 2 ns on ``pclk``)
     - input 650 ps
     - as ``rx_data``
   * - ``scan_out``
     - output a twentieth of the period (50 ps, 500 ps on ``pclk``)
     - output 700 ps
     - as ``rx_data``

Every budget counts from the mean clock arrival at the registers of its clock, except the top's budgets on
``rx_clk_N`` (``rx_data_N`` and the scan ports of the rx chains), which count from the pin because no register of the
top is on ``rx_clk_N``. A link's units sit in the
strip at the middle of its four partitions, so the farthest partition pin is about 1.5 lane pitches (81 um) north or
south and half the strip across, or about 100 um of buffered wire and 100 ps at SS. With its own setup or
clock-to-output and 30 ps of skew against the partition model, the top needs about 200 ps each way. It keeps 650 ps in
and 700 ps out, because the strip carries the riskier paths, and the partition has 320 ps in and 270 ps out at its
edge. The exception is the lane lock status. Its registers sit under the north status pins (Floorplan), so the path
from partition 7's ``status_frame_lock`` pin runs about 390 um north, 427.6 ps of flight at SS, and met its 700 ps
with 292.9 ps to spare at the clock-tree stage of the top's first 1.2 layout (estimate).

The partition's ``rx_data`` budget is the top's 400 ps and about 30 ps of port buffer in the RX column. Because it
counts from the partition's rx registers' clock, which arrives 211.8 ps (SS) and 123.8 ps (FF) after its ``rx_clk`` pin
(run 15), its maximum is pessimistic by that delay, and its minimum of 0 assumes that ``rx_data`` changes no earlier
than that clock. The top meets that hold requirement with hold buffers on ``rx_data``, and the top's sign-off checks it
on the partition's FF model. A top that reuses the partition must do the same.

The scan budgets add up across the levels. In ``func`` the top's 200 ps and at most 430 um of strip to the southmost
partition stay within the partition's 650 ps, and the partition's 700 ps output budget covers the 430 um back and the
top's 50 ps. In ``shift`` the tester takes 4 ns at the top's pins and the strip up to 0.5 ns more, which the
partition's 4.5 ns each way covers.

Crossings
~~~~~~~~~

Every crossing goes through a wrapper: ``cdc_sync`` (two flops per bit, for levels and Gray codes), ``cdc_handshake``
(multi-bit transfer with request and acknowledge toggles), ``cdc_pulse`` (events merged into a handshake),
``cdc_reset`` (a reset carried into a domain that keeps running) and ``reset_sync``.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Scheme
   * - Lane blocks
     - rx
     - core
     - ``lane_skew_buffer``. Payload in ``u_skew_ram`` and header and tags in the flop sideband, written on ``rx_clk``
       and read on ``core_clk`` only after the synchronized write pointer covers the entry.
   * - Write pointer, read pointer
     - rx, core
     - core, rx
     - Gray-coded block pointers through ``cdc_sync``.
   * - Block and frame lock
     - rx
     - core
     - ``cdc_sync`` (levels).
   * - Lock loss and overflow events
     - rx
     - core
     - One toggle per event through ``cdc_sync``. The core forms a one-cycle pulse from each change.
   * - ``config_rx_clock_enable``
     - core
     - rx
     - ``cdc_sync`` on the ungated ``rx_clk``, ahead of the lane's ``rx_clk`` gate.
   * - Lane reset
     - core
     - core, rx
     - ``reset_sync`` in each domain of the partition, two in series in rx.
   * - Release of the lane's rx reset
     - rx
     - core
     - ``reset_sync`` (``u_buffer_reset_sync``) on ``core_clk``, asserted with the lane reset and released two cycles
       after the rx side has left reset. It resets the core side of the skew buffer and the rx status synchronizer.
   * - ``core_rst_n``, ``presetn``
     - pin
     - core, pclk
     - ``reset_sync`` in the domain that each resets.
   * - Core reset, APB reset
     - core, pclk
     - pclk, core
     - ``cdc_reset`` (``u_core_reset_pclk``, ``u_apb_reset_core``), synchronized on assertion and release, with the
       applied reset reported back through a second ``cdc_sync``.
   * - Configuration writes, counter clear, counter reads
     - pclk
     - core
     - ``cdc_handshake`` (``u_command_handshake``), 26-bit command and 16-bit response.
   * - Interrupt events
     - core
     - pclk
     - ``cdc_pulse`` (``u_irq_event_pulse``). Events that arrive during a transfer are merged into the next one, which
       is harmless because the status bits are sticky.
   * - Link status (link up, block and frame lock)
     - core
     - pclk
     - ``cdc_sync`` (``u_link_status_sync``, levels).

Timing exceptions
~~~~~~~~~~~~~~~~~

Every exception bounds one of the crossings above or an asynchronous reset, or sets the scan controls of a mode. A
crossing between two clocks is bounded to one period with ``set_max_delay -ignore_clock_latency 1000`` and has its hold
check removed with ``set_false_path -hold``. Each reset gets the same pair from its pin. The constraints hold no
multicycle path, clock group or disabled arc. Two kinds of exception cover paths inside one clock. The first is the
flat analysis's pair through the partitions' ``core_rst_n``. The second is the flow SDCs' ``set_max_delay`` from
``scan_en`` and ``scan_mode`` at both levels, which bounds setup only, on inputs timed on ``core_clk`` into
``core_clk`` registers, and which no sign-off mode reads. The bound is the shift window that sign-off leaves: 6 ns at
the top, where shift gives the pins 4 ns of the 10 ns period, and 5.5 ns in the partition, whose shift budget is
4.5 ns (Port budgets).

The table gives the endpoints that each exception covers when it is counted alone, with the case analysis of its mode
set and no other exception applied. The two commands of a pair select the same paths, so one count serves both. A case
analysis covers the endpoints of every path from its pin, which are the paths that its constant can remove. The counts
are from ``make exceptions`` on the constraints of commit 5e11def, at SS on the synthesized netlists of runs 18 and 20,
with the partition at the top read as the SS timing model of run 18. They equal those of commit d9e6baa. The routed netlists
hold more endpoints, because every scan flop adds a scan input and a scan enable check. Mode ``flow`` is the flow's own
repair SDC.

.. list-table::
   :header-rows: 1
   :widths: 8 8 16 14 8 30 16

   * - Level
     - Mode
     - Command
     - Clock pair or port
     - Endpoints
     - Reason and startpoints
     - Proof or assertion
   * - ``lttpr_lane``
     - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - 5
     - Functional operation holds the scan controls low. The endpoints are the test enables of the rx gate and the
       four SRAM clock gates.
     - mode definition, both pins tied low by the chip (Integration, Scan)
   * - ``lttpr_lane``
     - func
     - ``set_case_analysis 0``
     - ``scan_mode``
     - 2,698
     - As above. The endpoints are the registers with a synchronous reset, which ``scan_mode`` reaches through the
       bypass of the reset synchronizers.
     - mode definition
   * - ``lttpr_lane``
     - shift
     - ``set_case_analysis 1``
     - ``scan_mode``
     - 2,698
     - Shift bypasses the reset synchronizers, which holds every synchronous reset inactive.
     - scan shift simulation through every chain with ``scan_mode`` at 1
   * - ``lttpr_lane``
     - func, shift, flow
     - ``set_max_delay``, ``set_false_path -hold``
     - from ``core_rst_n``
     - 4
     - The reset is asserted asynchronously and released through synchronizers. The endpoints are the reset pins
       of ``u_core_reset_sync`` and ``u_rx_reset_early``.
     - no clock at the start
   * - ``lttpr_lane``
     - func, flow (shift)
     - ``set_max_delay``, ``set_false_path -hold``
     - ``rx_clk`` to ``core_clk``
     - 53 (51)
     - From the Gray write pointer (6), block and frame lock, the lock-loss and overflow toggles into their
       synchronizers, from the 192 sideband flops read below the synchronized write pointer into the read side, and
       from ``u_rx_reset_sync`` into ``u_buffer_reset_sync``, which ``scan_mode`` holds in shift.
     - crossing
   * - ``lttpr_lane``
     - func
     - ``set_max_delay``, ``set_false_path -hold``
     - ``core_clk`` to ``rx_clk``
     - 7
     - From the Gray read pointer (6) and ``rx_clock_enable`` into their synchronizers.
     - crossing
   * - ``lttpr_lane``
     - shift, flow
     - ``set_max_delay``, ``set_false_path -hold``
     - ``core_clk`` registers to ``rx_clk``
     - 7
     - As in func. The scan controls, timed on ``core_clk``, keep their checks into the rx domain.
     - crossing
   * - ``lttpr_lane``
     - flow
     - ``set_max_delay 5500``
     - from ``scan_en``, ``scan_mode``
     - 2,703
     - Both are static in function, and shift leaves them 5.5 ns of the 10 ns cycle inside the partition. Their hold
       checks stay.
     - setup bound only
   * - ``lttpr``
     - func
     - ``set_case_analysis 0``
     - ``scan_en``
     - 18
     - The test enables of the ten root gates and the partitions' ``scan_en`` pins.
     - mode definition
   * - ``lttpr``
     - func
     - ``set_case_analysis 0``
     - ``scan_mode``
     - 2,459
     - The top's registers with a synchronous reset and the partitions' ``scan_mode`` pins.
     - mode definition
   * - ``lttpr``
     - shift
     - ``set_case_analysis 1``
     - ``scan_mode``
     - 2,459
     - As for the partition.
     - scan shift simulation through every chain
   * - ``lttpr``
     - func, shift, flow
     - ``set_max_delay``, ``set_false_path -hold``
     - from ``core_rst_n``, ``presetn``
     - 12
     - Both resets are asserted asynchronously and released through synchronizers. The endpoints are the reset
       pins of ``u_core_reset_sync`` and ``u_apb_reset_sync`` and the eight partitions' ``core_rst_n``.
     - no clock at the start
   * - ``lttpr``
     - func, shift, flow
     - ``set_max_delay``, ``set_false_path -hold``
     - ``pclk`` to ``core_clk``
     - 734
     - From the command word (26 bits, held until acknowledged), the request toggle, the interrupt handshake's
       acknowledge toggle and the pclk flops of the two reset carriers. Besides four synchronizers, the endpoints are
       those that decode
       the command after its toggle has passed the synchronizer: the 672 counter bits that it clears, the counter
       read mux (17), the running configuration (24), the response word (16) and the acknowledge toggle.
     - crossing
   * - ``lttpr``
     - func
     - ``set_max_delay``, ``set_false_path -hold``
     - ``core_clk`` to ``pclk``
     - 45
     - From the response word (16) and interrupt event word (7), held until acknowledged, the link status levels
       (18), two toggles and the core flops of the two reset carriers. The endpoints are the status synchronizer
       (18), the read data
       register that takes the response (16), the interrupt status (7) and four synchronizers.
     - crossing
   * - ``lttpr``
     - shift, flow
     - ``set_max_delay``, ``set_false_path -hold``
     - ``core_clk`` registers to ``pclk``
     - 45
     - As in func. The scan controls keep their checks into the pclk domain.
     - crossing
   * - ``lttpr``
     - flow
     - ``set_max_delay 6000``
     - from ``scan_en``, ``scan_mode``
     - 2,461
     - As for the partition, with the 6 ns that shift leaves inside the top.
     - setup bound only
   * - flat
     - func, shift
     - ``set_max_delay``, ``set_false_path -hold`` (eight pairs each way)
     - ``rx_clk_N`` to ``core_clk``, ``core_clk`` registers to ``rx_clk_N``
     - 53 (51 in shift) and 9 per lane
     - The partition's own crossings under the top's names, and the link's release register into the partition's
       early rx reset synchronizer (2).
     - crossing
   * - flat
     - func, shift
     - ``set_max_delay``, ``set_false_path -hold``
     - through ``u_lane_*/core_rst_n``
     - 32
     - The lane reset is the AND of ``core_rst_n`` and the link's release register. From that register to the
       partition's core reset synchronizer the path lies inside ``core_clk``.
     - the 32 endpoints are the reset pins of each partition's core and early rx reset synchronizers, two flops
       each, whose second stage resolves a release in any cycle; ``enable`` and ``resets`` release the lanes in
       mid-traffic

The flat analysis also reads the top's own exceptions. There the reset pair covers 36 endpoints (four synchronizer
flops in each partition in place of its pin), the crossings the same 734 and 45 as at the top, and the case analysis
50 endpoints for ``scan_en`` and 24,035 for ``scan_mode``. Every startpoint in the table belongs to a
crossing that the sign-off configuration lists, and every endpoint of a crossing exception lies in the receiving
domain's synchronizer or in the logic that a qualified crossing lets read.

In mode ``shift``, ``scan_en`` is not held by case analysis. With its test enable at a constant 1, sta disables the
unconditional CLK to GCLK arc of the kit's clock gates, because the conditional falling arc is then always true, and the
unconditional arc is the only one with a rising edge. Every register behind a gate would lose its clock. ``scan_en`` is
timed as an input with 4 ns each way instead, like the other ports in shift. The crossing exceptions from ``core_clk``
start at its registers in shift, in the flow SDC and in the flat analysis, because ``scan_en`` and ``scan_mode`` are
timed on ``core_clk`` and a clock pair would also remove their hold checks into ``rx_clk`` and ``pclk``. The table
below counts the endpoints that each mode times with all its exceptions applied.

.. list-table::
   :header-rows: 1

   * - Level
     - Endpoints timed in func
     - In shift
     - In shift with ``scan_en`` held at 1
     - In flow
   * - ``lttpr_lane``
     - 2,916
     - 2,917
     - 2,178
     - 2,921
   * - ``lttpr``
     - 2,945
     - 2,954
     - 1,408
     - 2,971
   * - flat
     - 25,641
     - 25,658
     - 1,296
     - no flow SDC

``make exceptions`` prints one figure per level, the endpoints under a path exception in func or shift: 64 for the
partition, 791 at the top and 1,295 flat.

Resets
------

``core_rst_n`` resets the datapath and ``presetn`` the APB domain. Each is asserted asynchronously and released through
a two-stage synchronizer in each domain that it resets (core and pclk at the top, core and rx in each partition).
``core_rst_n`` is also carried into pclk and ``presetn`` into core, because the other domain keeps running. There the
reset passes a two-stage synchronizer on assertion as well as release, so that every flop of that domain sees it at the
same edge. The source domain stays in reset until the other domain has applied the reset, which a second synchronizer
reports back, so that a pulse of any length reaches both domains. A short ``core_rst_n`` therefore keeps the core in
reset for about three ``pclk`` cycles. Either reset resets both ends of each handshake, so that no handshake is left
half done. The pclk side learns of a core reset two to three ``pclk`` cycles after it asserts, so an access whose
acknowledge was already on its way completes normally within that time. All other flops use a synchronous reset, because
the ASAP7 scan flop (``SDFH``) has no reset pin. Each root gate is held open while its domain's reset is asserted, so
that the synchronous resets behind it take effect. A lane's rx gate passes at least one ``rx_clk`` edge with the rx
reset applied before that reset is released, and it closes during the disable sequence while the lane stays in reset.
While a domain is in reset its ports accept nothing. The one exception is ``config_rx_clock_enable``, which a lane takes
while it is in reset, because its rx gate must close while the disable holds the lane in reset.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - core (``core_rst_n``)
     - Every lane returns to hunting, link control returns to idle, the counters clear and ``tx_data_N`` is 0. Received
       words are discarded. An APB access that crosses to the core completes with ``apb_pslverr``. The registers keep
       their values, and the links are enabled again from ``LINK_CONTROL`` once the core is out of reset.
   * - APB (``presetn``)
     - The registers return to their defaults, which disables both links through their disable sequence. The counters
       keep their values. ``apb_pready`` stays low until the pclk domain is released.
   * - A lane's rx domain
     - The rx domain has no reset pin. It is reset with its lane, by ``core_rst_n`` or by the link's sequence, and
       writes nothing into the skew buffer while in reset.
   * - A link (``ENABLE_x`` cleared)
     - The link's lanes and its top datapath logic are reset as described below. Counters and configuration are not
       part of a link's reset.

The SRAMs are not reset. Their pointers are, so that no entry is read before it has been written after a reset. The
exact outcomes at the ports, including accesses in the first cycle after a reset, are given in Interface, Resets and
link enable.

Link disable and enable
~~~~~~~~~~~~~~~~~~~~~~~

A disabled link is held in reset. On disable, the link's partition gates and top gate stay open while its four lanes
and its top datapath logic are held in reset for 16 core cycles, which is more than three cycles of each clock. The
gates then close. Eight cycles into the sequence, the link control drops each lane's rx gate enable
(``config_rx_clock_enable``). The partition's core clock still runs then, and the lane takes the enable although it is
in reset. The lane's rx gate closes a few ``rx_clk`` cycles later, so a disabled lane's gated rx clock has no edges
while the link stays disabled. A core reset is the exception, since it opens the gates again for its own sequence.

On enable, the gates open and the rx gate enable rises at the start of the 16-cycle sequence, so that the rx registers
see their reset on a running gated clock. The lanes are held in reset for the 16 cycles, and the reset is then released
through the lanes' synchronizers. The running configuration (FEC enable, training, remap) is taken from the registers at
the start of the enable, and FEC enable and training also follow the registers while the link is enabled. The lanes
then hunt, lock and deskew again. An enable that arrives during the disable sequence waits until the sequence
completes. A disable that arrives during the enable sequence ends it at once, so the lanes' reset is never released and
the disable sequence runs in full. Only ``presetn`` can do this, because a write that clears ``ENABLE_x`` reaches the
link control long after the sequence that the write before it started has ended.

A restart after an overflow (see Recovery after an overflow) enters the enable sequence from a running link. The
lanes and the link's top logic are reset for the 16 cycles and released, while the gates, the rx gate enable and the
running map stay as they are. A disable during a restart ends it at once, as it ends an enable sequence.

The lane reset pin is the AND of ``core_rst_n`` and the link's release flop, so that a core reset reaches the lanes at
once and its release is timed by the sequence.

The lane's rx reset passes four ``rx_clk`` stages, two ``reset_sync`` in series (``u_rx_reset_early`` and
``u_rx_reset_sync``), all cleared by the lane's reset pin. While the last two stages release the reset, the rx gate is
held open, so that the rx registers see the reset on at least one edge even if ``rx_clk`` was stopped throughout the
reset and the disable. The release therefore comes at the fourth ``rx_clk`` edge after the lane's ``core_rst_n`` rises.

The last edge of a lane's gated rx clock comes at most 9 ``core_clk`` cycles plus 4 ``rx_clk`` cycles after the edge at
which the link control starts the disable sequence. The lane's input register takes the dropped enable at the ninth
edge, and the enable synchronizer and the gate flop close the gate at the third ``rx_clk`` edge after that, which is the
last to pass. A metastable first synchronizer stage adds one ``rx_clk`` cycle. The lane's core gate closes at the
sixteenth edge, so the drop is taken with seven cycles to spare. The link control leaves a core reset in its disable
sequence, so after a core reset the same bound runs from the release of the top's reset. An ``rx_clk`` that stops
before the gate has closed and restarts while the link is disabled passes at most three more edges, all with the reset
applied. In scan mode ``scan_en`` opens every gate.

Both sequences are counted on ``core_clk`` alone, so they also complete while a lane's ``rx_clk`` is stopped. The rx
flops are then reset only when the clock returns, and until then they hold their old write pointer, sideband and lock
state. The core side of the skew buffer and the rx status synchronizer are therefore kept in reset by
``u_buffer_reset_sync`` until the rx side has left reset, so that the lane shows no lock and no fill and sends zeros
while its ``rx_clk`` is stopped, and then hunts and locks as after any enable.

Deskew and compensation
-----------------------

A lane with frame lock writes each block into its skew buffer. The read side discards blocks up to a frame start and
holds there. In the cycle in which the frame start and the block behind it are both in the buffer (the hold fill of
2 blocks), the lane asserts ``deskew_held``. The block behind must not carry a frame start or CB tag, since a frame start tag with
another boundary tag behind it is a corrupted CB (see Line format), and the lane discards it and holds further on. The link
control releases the link in the cycle after all four lanes hold
and report frame lock. After release the four lanes read in the same cycles. The signal protocol is given in
Interface, Deskew and compensation protocol.

Fill is counted as the lane reports it on ``fill_level``, in blocks left in the buffer after the block time's read.
The minimum fill is 2 blocks. The first block behind the one being read covers the phase between the rx and core
block times and the pointer synchronization, and the second keeps the slot's block in the buffer when a slot is
announced, so that the compensation command acts on a block that every lane has seen (see Compensation). The decoded
write pointer is registered on the read side to keep the Gray decode out of the read decision (run record Skew buffer
pointer path). A block then becomes visible one cycle later, but still at least two cycles before it is read.

The release reaches a lane at least 4 cycles after its hold. Block 24 after the held frame start becomes visible at
most 152 cycles (23 blocks on the rx word grid) plus one synchronizer cycle after block 1, while block 23 is read at
least 4 + 151 cycles after block 1. Every lane therefore reports at least 1 block at the first slot after a release,
at any rx phase, and the compensation brings the lowest fill up to the band.

A lane without frame lock discards every block in its buffer in every cycle and asserts no hold, because the blocks
were written under a framing that it no longer has. The lock reaches the read side through a two-register
synchronizer, while a block written with it passes the two-register pointer synchronizer and the decode register, so
the frame start written as lock returns is never discarded.

The accepted skew is 11 blocks (1,452 bits, 72.6 cycles). A lane that has held for more than 75 cycles without a
release is told to skip to its next frame start, and a deskew time-out is counted. The limit follows from the spread of
hold starts at that skew:

* the lanes see the last bit of the held frame's second block less than 72.6 + 1 cycles apart, at edges of their own
  rx clocks;
* the first core edge after each adds less than a cycle, which gives at most 74 cycles;
* a synchronizer that resolves a cycle late adds one, which gives at most 75 cycles.

A release and a time-out in the same cycle give the release, so every skew up to 11 blocks is released. The window
follows from the frame length. The link control counts a lane as held from the cycle in which its hold arrives up to
its time-out, at most 76 cycles, and its settle count hides the lane after a skip until the dropped hold has come back.
Frame k is therefore seen held on any lane at most 75 + 76 = 151 cycles after the first lane's hold of it began, while
that lane holds frame k + 1 no earlier than 158.4 - 2.4 = 156 cycles after (the word grid and a late synchronizer).
The link therefore cannot be released with its lanes a frame apart.

A sending lane that is told to skip holds at the frame start of its next boundary slot and sends that block time as a
zero block time. It asserts ``deskew_held`` in that block time if the hold fill is there, and is released one block time
later at the earliest. A new deskew of a sending link therefore leaves up to one block more in every lane than the
band, until drops at CBs take it back.

Recovery after an overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane whose buffer is full discards each block that arrives, and the blocks discarded differ from lane to lane. A
discarded frame start makes a lane hold a later frame than the others, and since every lane of a released link
still holds a full buffer, the next block discarded takes the link down again. Release 1.0 deskewed again on such
buffers, and at the nominal rate a link came up ten times and went down nine before it stayed up. The cause is the
link control's release of lanes whose buffers hold a broken stream, so the fix lies in the top, in the link control
and the sequencer. The lanes report the overflow correctly and cannot know how the link will recover, so the
partition is unchanged.

The link control tells an overflow from an underflow by the lane's ``fill_level``. An overflowing lane reports close
to 32 blocks, a lane that ran empty reports none, and in normal operation no lane reports more than 16 (see Skew
buffer capacity), so an alarm from a lane that reports more than 16 is an overflow. The link control then lowers
``status_link_up`` if it was high, pulses ``deskew_skip`` as for any fill alarm, and sends the sequencer a restart. It
does so also while the link is down for another cause, because a lane that overflows while its link deskews after a
lock loss holds the same broken stream. The sequencer takes a restart only from a running link, resets the lanes and
the link's top logic for 16 cycles and releases them as in the enable sequence. The link control is in reset with
them, so overflows of other lanes in the same cycles add no second restart. The lanes start with empty buffers and
hunt, lock and deskew as after an enable. The restart request is registered, and
the sequencer's release flop acts on the lane reset pin a cycle later, so the lane reset pins fall two cycles after the
alarm reaches the link control and three after it leaves the lane. The lane's output flops take the reset at the next
edge, so an alarm that leaves a lane up to three cycles after the first is still counted. A lane discards one block
in 6.6 cycles, so each lane raises at most one alarm before its reset.

The link comes up within the bound below, from the cycle in which the alarm leaves the lane. The bound
assumes rx clocks within 300 ppm, error-free headers and frame starts during the recovery, and CBs only as the far end
sends them. A header error during the count of 16 restarts the hunt, and an errored frame start costs a frame. The
deskew row assumes that one time-out brings the lanes together, which the skew window gives for a skew of 11 blocks
(Deskew and compensation). The block lock allowance rests on the payload being scrambled. The hunt abandons a wrong bit position at its first invalid header,
and a random header is valid in one case in eight, so a wrong position costs 8/7 blocks on average, against the two
allowed.

.. list-table::
   :header-rows: 1

   * - Step
     - Blocks
     - Cycles
   * - Alarm register, restart request and sequencer
     -
     - 3
   * - Lanes held in reset
     -
     - 16
   * - Release through the lane's core synchronizer, the four rx stages and the buffer reset synchronizer
     -
     - 10
   * - Block lock: at most 131 wrong bit positions at two blocks each, then 16 valid headers
     - 278
     - 1,835
   * - Frame lock: the next frame start, after at most a frame and a CB
     - 25
     - 165
   * - Deskew: the frame start held with the hold fill, a time-out and the next frame start, and the skew to the
       last lane
     - 2 + 24 + 11
     - 245
   * - Release and ``status_link_up``
     -
     - 2
   * - Total
     -
     - 2,276, taken as 2,300

The lanes of a link lock in parallel, so the slowest lane sets the time. The ``overflow`` run measures the recovery at
the nominal rate from the link going down, which is two cycles after the alarm leaves the lane, against 2,298 cycles.
Its late lane is less than a block behind the others, so the deskew row is tested apart by ``make recovery-sweep``. It
runs one recovery of link A, with the same check, for 12 bit offsets of the lanes, 0 to 121 in steps of 11, with each
lane in turn late by 660, 1,386 and 1,452 bits (5, 10.5 and 11 blocks).

Compensation
~~~~~~~~~~~~

At each boundary slot the link control issues one command to all four lanes. It takes the slot's content as the
majority of the four lanes (two of four count as a CB), takes the kind of the block behind the slot's block in the same
way, and compares the lowest lane fill with the band:

* Drop, when the slot holds a CB, the block behind it is not a CB, and the lowest fill is above 3 blocks (minimum
  fill + 1).
* Add, when the lowest fill is 1 block, the slot holds a frame start, and the lanes sent no CB in the block time
  before the slot.
* Pass as a CB, when the slot holds a CB otherwise.
* Pass as a frame start otherwise.

Every lane sends the slot's block as the command says, whatever its own copy holds, so one corrupted copy cannot put
the four lanes out of step. A drop replaces the CB with the block behind it in the same block time, so the command
must name that block's kind too. Only the last CB of a run is therefore dropped, and every lane sends the block
behind it as a frame start. The encoding of ``comp_command`` is given in Interface, Ports of the lane partition.

An add never puts a CB next to another CB, so the retimed stream holds CBs in a row only where the source sent a run.
The link control knows that the lanes sent a CB in the block time
before a slot when the slot follows the previous one at once, which shows as a single low cycle of ``comp_slot``, and
the previous command was a pass as a CB or an add. A CB slot with a low fill is therefore passed, and the add is
made at the next frame start that does not follow a CB.

A lane shows the slot's content on ``comp_slot_cb`` only if the slot's block is in its buffer when ``comp_slot``
rises, which it reports as a fill of at least 1 block. A lowest fill of 0 at a slot therefore means that the content
is unknown, and the link control deskews the link again as after a lock loss, with no add. The band keeps the lowest
fill at 2 blocks or more in normal service, so that with the rx clocks 300 ppm slow the far end's CB is in every
buffer when its slot is announced. A buffer that runs empty (the ``rx_clk`` of a link stopped for longer than the
fill) ends in a new deskew at the first slot.

The lowest fill is steered into the band of 2 to 3 blocks. The earlier lanes carry their skew as extra fill, which is
the deskew wait and is not part of the latency. The highest fill serves only as an overflow alarm. Steering by the
highest fill instead would let every lane's fill climb toward the drop threshold at +300 ppm and add about 112 cycles
of latency.

The drop rate is checked against the drift. The receive and core clocks are each within 300 ppm of nominal, so the worst
offset between them is 600 ppm. Over a frame of 158.4 cycles that is 158.4 x 600e-6 = 0.095 cycles of drift, and one
block (6.6 cycles) accumulates in 6.6 / 0.095 = 69 frames. The far end offers a run of CBs, of which one can be
dropped, every 16 frames, which is more than four times the rate needed. An add can be made once a frame, at every frame start that does not follow a CB,
so the slow case has still more room.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Write clock
     - Read clock
     - Use
   * - ``u_skew_ram``
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``rx_clk``
     - ``core_clk``
     - 32 blocks of payload
   * - ``u_frame_ram``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - ``core_clk``
     - ``core_clk``
     - two frame slots of 50 entries, one arriving and one being corrected, with address bit 6 selecting the slot

Each macro sits behind a wrapper (``lane_ram_64x64``, ``lane_ram_128x64``) with the project's behavioural model, because
the kit's model has other ports. Each wrapper gates the macro's write and read clocks per access, and a port's clock
must pulse only in cycles in which the port's enable (``wen_in`` or ``ren_in``) is asserted. The Liberty charges
1.345 pJ per clock edge, which would come to 5.4 mW a macro if both clocks ran every cycle. Read data (218 ps clock to
output) is registered before any logic. The macros' Liberty is typical only, so every figure that rests on them is an
estimate.

Skew buffer capacity
~~~~~~~~~~~~~~~~~~~~

A block's 128 payload bits take two 64-bit entries, so the 64 entries hold 32 blocks. The highest occupancy in normal
operation is built up as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - Blocks
   * - Block being read
     - 1
   * - Minimum fill
     - 2
   * - Compensation band
     - 1
   * - Growth while a drop waits for a CB (16 frames x 0.095 cycles = 1.5 cycles, within one block)
     - 1
   * - Block left by a new deskew of a sending link, until drops take it back
     - 1
   * - Lane skew
     - 11
   * - Block in write and pointer synchronization
     - 1
   * - Highest occupancy in normal operation
     - 18
   * - Margin
     - 14
   * - Capacity
     - 32

Without the lane skew the items come to 7 blocks, which is the most that a lane holds when it arrives together with the
latest lane of its link. The block being read and the block in write are not counted in ``fill_level``, so no lane
reports more than 16 blocks in normal operation.

The overflow alarm is raised at the capacity. A block that arrives while the write side sees 32 blocks is discarded and
``event_fill_alarm`` pulses. The write side sees the read pointer at most one block late, so its fill is never lower
than the true one and never more than one block higher. No overflow is missed, and none is raised while the buffer
holds fewer than 31 blocks. The link control therefore takes an alarm from a lane that reports more than 16 blocks
as an overflow (see Recovery after an overflow). The margin is large because ``fakeregfile_64x64`` is the smallest
register file in the kit that holds 16 blocks (the 32x46 macro would hold 10).

Frame buffer capacity
~~~~~~~~~~~~~~~~~~~~~

A frame of 3,168 bits takes 3,168 / 64 = 49.5 entries, rounded to 50. Entry e holds positions 4e to 4e + 3 of both
codewords. Two frame slots (100 of the 128 entries) are enough. Frame N is read for correction while frame N+1 is
written into the other slot. Frame N+2 then reuses frame N's slot and writes entry k no earlier than about 317 + 3.2k
cycles after frame N's first ``block_tick``. Frame N's entry k is fetched 6 cycles ahead of its output, at about 164 +
3.2k cycles, from the 170-cycle decoder chain. Each entry is therefore read about 150 cycles before it is overwritten,
even with frames back to back.

Floorplan
---------

The die is 179.28 x 429.30 um, an aspect of 1:2.39 (run 20). The eight partitions are stacked
north to south in one column along the west edge, lane 0 at the north, with plain channels of 7.02 um between them (at
most 12 um is allowed). A column 3.024 um wide between the core edge and the partitions holds the RX port buffers in
rows 1.944 um wide, and the partitions' 1.08 um halo takes the rest. The top logic is placed in a strip 33.05 um wide
along the partitions' east side, the full height of the die.
The core margin is 2.16 um on every side.

Data flows west to east. The RX pins enter each partition on its west edge, and the TX pins leave the strip's east edge
at the height of their lane. Each link's crossbar, link control and training units are placed in a region centred on
the channel in the middle of its four partitions, so that no lane bus crosses more than two partitions' height. The
APB register file is placed in a region at the north end of the strip, under the APB pins. The registers of
``status_link_up`` and ``status_lane_lock`` are placed in a small region below it, under their own pins, because those
outputs have half a cycle outside the block and link B's region lies 300 um away. The port ``status_link_up`` is
driven by a copy of the link control's link-up state, so that the state itself stays beside the deskew logic, training
generator and counters that read it. The clock-gate bank is placed in a region beside ``core_clk`` at mid-height on
the east edge, together with the core reset synchronizer, because the bank passes the core reset on to every link
unit. The regions guide global placement only and are removed before
legalization, so that port and repair buffers can be placed freely. The north pins are kept over the strip, because
no rows lie along the north edge of partition 0 for their buffers.

.. list-table::
   :header-rows: 1

   * - Pins
     - Level
     - Edge
   * - ``rx_clk_N``, ``rx_data_N``
     - top
     - west, at partition N
   * - ``tx_data_N``
     - top
     - east, at partition N
   * - ``core_clk``, ``core_rst_n``
     - top
     - east, mid-height
   * - ``pclk``, ``presetn``, ``apb_*``, ``irq``, ``status_*``, scan
     - top
     - north
   * - ``rx_clk``, ``rx_data``
     - partition
     - west
   * - all other signal pins, scan included (62 pins)
     - partition
     - east, ``core_clk`` at the middle

Partition outline and die
~~~~~~~~~~~~~~~~~~~~~~~~~

A partition is wide and short, so that its pipeline runs west to east and the strip stays narrow. Its outline is fixed
at RTL freeze at 53% utilization. The height must be a whole number of 0.27 um rows. It was chosen from first
estimates so that the die comes out near 1:2.4 with a strip of about 30 um: the partition of run 3 at 53% (about
6,580 um²), seven 6.75 um channels and 2.16 um margins. With h the partition height, 8h + 51.6 = 2.4 (6,580 / h +
37.4) gives h = 46.9 um, or 174 rows (run record Die aspect). The outline and die below follow from those 174 rows
and the partition area at RTL freeze, as the floorplan scripts derive them.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - Partition outline
     - 174 rows of 0.27 um, and the width from the area at 53% in steps of 0.432 um (a whole number of sites and of
       M5 tracks), fixed at RTL freeze
     - 137.808 x 46.980 um (6,474 um²)
   * - Partition utilization
     - at the floorplan (run 18)
     - 53.0%
   * - Channel
     - the first whole number of rows of at least 6.0 um that puts the partition pitch on the 2.16 um grid (8 rows):
       26 rows, for a pitch of 200 rows or 54.0 um
     - 7.02 um
   * - Die height
     - 2 x 2.16 + 8 x 46.98 + 7 x 7.02
     - 429.30 um
   * - Die width
     - 429.30 / 2.4 = 178.875 um, rounded up to a step of 0.432 um
     - 179.28 um (1:2.39)
   * - Strip
     - the rest of the width, 179.28 - 2.16 (margin) - 3.024 (RX column) - 137.808 - 1.08 (partition halo) - 2.16
       (margin), at least the 30 um that the floorplan script requires
     - 33.05 um

The strip holds the top's 16,817 standard cells, 2,167 um² at synthesis (commit c8a549a on), in about 14,050 um²
(33.05 x 424.98 um), so it is mostly wiring for the lane buses and the clock trunks.

Macro placement
~~~~~~~~~~~~~~~

Inside a partition, the rx logic and ``u_skew_ram`` are placed at the west end, ``u_frame_ram`` in the middle, and the
decoder, parity check and output register at the east end. A macro's pins are all on one long edge (M4). Each macro
stands upright (28.0 and 33.6 um of the 46.98 um height) with a 2 um halo. ``u_skew_ram`` is placed unrotated with its
pins facing west toward the rx writer. ``u_frame_ram`` is mirrored (``MY``) so that its pins face east toward the
decoder that reads it, and the syndrome unit's write port is registered and reaches it round its far side. Along the
rows, a macro is placed flush with the core edge or at least 14 um from it, because shorter row segments get no tap
cells. The rule does not apply north to south, where the frame RAM leaves only 13.4 um.

Clock plan
----------

``core_clk`` enters at mid-height on the east edge. The root buffer and the clock-gate bank are placed beside the pin.
The bank holds ten gates, one per partition and one per link's top logic, and their enable flops are on the ungated
root. Gating whole partitions this close to the root is what the idle limit needs, and keeping the enable flops beside
the gates keeps the enable paths short.

Each partition gate drives its own trunk, on M7 north and south along the strip and on M6 west into the partition's
``core_clk`` pin. The two link gates drive no trunk. They hang with the top's ungated registers on a branch of the
root, which is delayed so that the top's registers clock with the partitions' registers. The tree builder makes the
tree below that branch and below each link gate, and leaves the partition trunks alone.

The eight partition trunks are balanced to the longest, because one timing model serves all eight copies. The longest
goes to partition 0 or 7, about 189 um north or south and 34 um west, or about 223 um in all. Unbalanced, the trunks
would differ by about 160 um, which is roughly 45 to 65 ps at SS (estimate). Each trunk starts with a BUFx12f beside its
gate, since the gate alone is too weak for the first 70 um segment, and carries the same number of BUFx12f along its
path. The shorter trunks are then delayed by BUFx2 stages between the gate and that first buffer, each worth about 16 ps
at SS. Every trunk gets the whole number of stages nearest to its gap to one fixed target, the latest trunk or the
arrival that the top's own tree already implies, so the trunks end within about one stage of each other. At the
clock-tree stage of run 20 the eight trunks reached the partition pins at 193.9 to 206.1 ps at SS, against 153.8 to
198.7 ps before the balance stages, an estimate at placement.
Inside a partition the trunk runs on M6 west across it, with branches on M5, and the leaves use M2 to M4.

The top's registers are spread along the whole strip, so its tree has sparse leaves. The tree builder fills each leaf
cluster to 16 sinks and then hands the sinks left over to leaves with room, wherever those are. One leaf of the
counters then ran on the signal layers from y = 287 to 409 um and reached 72.1 ps of clock slew at TT (run 12). After
the tree is built, every leaf sink that lies more than the 25 um cluster diameter from its leaf buffer is moved to the
nearest leaf buffer below the same tree net. Run 20 moved 45 sinks, and its worst clock slew was 29.6 ps at TT.

Each ``rx_clk_N`` runs from its west-edge pin, through its port buffer in the RX column, straight into partition N. A
gate beside the partition pin stops it while the lane is disabled.

The top's flops that capture partition outputs are balanced to the partitions' insertion delay. That delay is taken from
the partition timing models, which are written one corner per session from an SDC without ``set_driving_cell``.
``write_timing_model`` otherwise counts the clock port's driving cell into every arc (25 ps on ASAP7), and with several
corners loaded every model gets the slow clock-to-output.

At least 90% of trunk length must be on the trunk layers, and clock slew must be at most 60 ps at every corner.

.. list-table::
   :header-rows: 1

   * - Level
     - Trunk layers
     - Signal layers
     - Supply layers
   * - ``lttpr_lane``
     - M5, M6
     - M2 to M6
     - M5, M6
   * - ``lttpr``
     - M6, M7
     - M2 to M7
     - M8, M9

M1 carries only cell pins and rails, so signal routing starts on M2.

Scan
----

Every flop is a scan flop except the reset synchronizers. The flops are swapped to scan flops after synthesis and
stitched by location, so the RTL ties ``scan_out`` to 0. Chains stay within one clock domain, hold at most about 1,500
flops, and never end on a synchronizer's first stage. Every clock gate takes ``scan_en`` on its test enable, and in mode
``shift`` the reset synchronizers are bypassed by ``scan_mode``, which holds the synchronous resets inactive.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Source
     - Clock
   * - 4k + c, c = 0 to 2
     - chain c of partition k
     - ``core_clk`` (partition k's gate)
   * - 4k + 3
     - chain 3 of partition k
     - ``rx_clk_k``
   * - 32, 33
     - top
     - ``core_clk``
   * - 34
     - top
     - ``pclk``

Each partition's chains come out on its own scan ports on the east edge and from there to the top's ports on the north
edge. A partition holds 2,697 scan flops and eight reset synchronizer flops (``make lane-synth`` on commit a1aae39,
RTL of c8a549a). The CI placement of commit 30bd650, before the rx gate change, put 561, 842 and 726 flops on the
three ``core_clk`` chains and 568 on the ``rx_clk`` chain (``make lane-check``). The chains of the current RTL have
not been counted.

Spare cells
-----------

Both levels carry groups of spare cells, so that a later logic fix can be made in metal and vias alone, with every
mask below them kept. The spares stage inserts them after placement (``flow/spares.tcl``), before the clock tree, so
that the tree, repair and routing are built around them. Each group holds every kind below.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Partition group
     - Top group
     - Use
   * - inverter
     - ``INVx1``
     - 4
     - 2
     - polarity, and the second gate of a decode term
   * - NAND, NOR
     - ``NAND2x1``, ``NOR2x1``
     - 4 each
     - 2 each
     - a term added to or taken out of an enable or decode
   * - AOI, OAI
     - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - 1 each
     - a qualified term in one stage
   * - mux, XOR
     - ``AO22x1``, ``XOR2x1``
     - 2 each
     - 1 each
     - a select between two values, a parity or compare bit
   * - buffer
     - ``BUFx2``
     - 4
     - 2
     - a repeater on a long fix, or a hold delay
   * - scan flop
     - ``SDFHx1``
     - 4
     - 2
     - a register like the levels' own, for a missed state or a retimed bit
   * - flop with reset
     - ``DFFASRHQNx1``
     - 2
     - 1
     - a register that must take the asynchronous reset, like the reset synchronizers

A group has 30 spares in the partition and 15 at the top. The groups of the top's RX column hold no flops (see below).
No MUX2 cell is in the kit's library, so the AO22 serves as the mux.

Reach and spacing
~~~~~~~~~~~~~~~~~

The spacing follows from how far an x1 spare can drive. ``scripts/spare_reach.tcl`` loads each kind's output at SS
with a wire on M2, the signal layer of highest resistance and capacitance (0.0462 kohm and 0.185 fF per um in the
platform's estimate), modelled as a ladder of 20 segments, ending at one 1.47 fF input (the largest spare input). With
a 120 ps edge at the spare's own input, it finds the longest wire that keeps the edge at the load within the 120 ps
limit. NAND2x1 is the weakest at 31 um. BUFx2 reaches 70 um and the flops 37 and 38 um. A load larger than 1.47 fF,
such as the input of a strong cell, takes a BUFx2 spare ahead of it. Every cell of a level must therefore lie within
31 um, in Manhattan distance between cell centres, of a spare of each kind.

In the partition the groups stand in two rows of five, each at the centre of a 27.6 x 23.2 um tile, so the farthest
cell of a tile is 13.8 + 11.6 = 25.4 um from its group before legalization spreads the group by a few microns. A centre
that falls inside an SRAM's keep-out moves in x to its nearer edge, by 2.0 um for the frame RAM. The spacing is also
coarse enough that a lost group leaves cells beyond the reach: the cells at the outer edge of its tile lie 23.2 +
11.6 = 34.8 um from the group above or below and 27.6 um plus their height from the groups beside it.

At the top, eighteen groups stand along the middle of the 33.05 um strip at a pitch of 23.7 um, which puts the
farthest cell at 16.5 + 11.9 = 28.4 um. The RX column west of the partitions holds the rx port buffers and their
repeaters, 140 um from the strip, so it has eight groups of its own at a pitch of 53.4 um, about 27.7 um from the
farthest cell along the column. The RX column has no register, and a spare flop there could only be clocked from a
leaf in the strip, about 140 um away, far beyond the 60 ps clock slew limit. Its groups therefore hold no flops, and
the distance to the spare flops is measured over the cells within the reach of a register.

That is 300 spares in the partition, about 1.4% of its cells, and 366 at the top (18 groups of 15 and 8 of 12),
about 1.7% of the cells of the routed top.

Ties and clock pins
~~~~~~~~~~~~~~~~~~~

Every spare input is tied through a tie cell of its own group, with at most 16 inputs per tie cell. The flops' set
and reset inputs are tied high, and every other input low, so that a spare's state is fixed and its leakage is that of
one input state. Outputs are left open. A spare flop's ``CLK`` is tied low, so it is not a sink of the clock tree and
no timing check counts it. ``SE`` and ``SI`` are tied low as well, and no spare is on a scan chain. A fix that uses a
spare flop takes ``CLK`` off the tie net and onto the nearest leaf net of the tree, which then has one more sink, and
stitches the flop into the nearest chain of its clock with ``SE`` on ``scan_en``, so that the design stays full scan.
The spares, their tie cells and the tie nets are ``dont_touch``, so that repair neither uses, sizes nor buffers them. A
fix clears the mark on the spares and nets it uses.

The spares leak, and their leakage counts in the idle figure. ``make idle-power`` lists it as the unit ``spare cells``
at each level. ``make lane-spares top-spares`` measures what the stage built on the final layout: the count against the
level's own cells (1% to 2%), the mix of every group, the ties, the clock pin state, and for each kind the largest
distance from any of the level's own cells to the nearest spare of that kind, against the reach. It prints a
``FIGURE spare_max_distance_um`` line. With ``--drop-group`` it leaves one group out, and the check then fails.

Power
-----

Partitions have M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, and supply pins on M6. The top has its own M1 and
M2 rails, M7 straps 0.544 um wide at a 10.8 um pitch that pick up the partitions' M6 pins, and a mesh of 2.0 um
straps on M8 and M9 at a 5.4 um pitch. M9 carries the block's supply pins. The grid is fed from points on M9 that model
the chip's bump array, one bump per rail every 50 um, each taken as the strap points under a 16 um pad.

The rails reach the M7 straps through via stacks, whose V6 and V8 arrays are given a cut pitch of 0.078 and 0.114 um.
The tool's own arrays put V6 cuts 34 nm apart against a 45 nm rule (21,460 markers in run 12). The M7 straps are placed
so that the last one stays inside the core. A strap cut by the core edge got narrower stacks, whose M5 shapes broke
M5.W.3 (533 markers in run 14).

Two single straps are added to the M7 pattern. The pattern's last VDD strap lies 10 um inside the east core edge, so a
VDD strap is added west of the last VSS strap, after the cells along that edge reached 2.26% of drop (run 16). The
pattern's first VSS strap lies at the strip's west edge, beside the partition halos, where pdngen leaves 136 of its 788
rail stacks out. Those rails reached VSS only at the next strap 10.8 um east, and a clock buffer at the west end of one
of them saw 1.75% of drop (run 19). A second VSS strap beside the first VDD strap feeds
them from 2.4 um away.

IR drop
~~~~~~~

The static drop limit of 2.5% per rail is shared between the levels, because a partition's drop adds to the drop at
its supply pins.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop limit
   * - ``lttpr_lane``, from its M6 pins
     - 0.8%
   * - ``lttpr``, from the bumps to the partition pins and its own cells
     - 1.7%
   * - Total
     - 2.5%

Each SRAM is taken at 1.5 mW. With per-access clock gating each macro's clocks run about 30% of the cycles (two entries
per 6.6-cycle block in the skew buffer, 50 entries per 158.4 cycles in the frame buffer), which gives about 0.3 x 5.4 =
1.6 mW from the Liberty (estimate). Where the workload gives less than 1.5 mW, the sign-off configuration adds the
difference. The SRAM power is not added twice. Two macros at 1.5 mW put 0.46 W/mm² into a 6,474 um² partition, against
1.6 W/mm² had the clocks run freely.

Idle power
~~~~~~~~~~

The standard-cell power with both links idle must stay within 15% of the power in the sustained workload. Every
partition and both links' top datapath logic are gated at the root, and the rx clocks at their partition pins. With both
links idle the following still switch:

* the root buffer and the ten gates of the bank
* link control, clock control and the core ends of the handshakes
* the counters, behind their enables
* the APB domain on ``pclk`` at 100 MHz
* the RX port buffers and the nets up to the rx gates, and in each lane the seven flops that run its rx gate (the two
  rx reset synchronizers, the enable synchronizer and the gate flop), if the SerDes keeps its recovered clocks running

The logic left on the clock is about 4,000 of the 192,000 cells (estimate). Leakage of the whole block counts in the
idle figure as well, and it grows with the SLVT share. The ratio is measured from the idle and workload runs of the
testbench.

Long-life technology set
------------------------

A script derives the set from the installed kit at build time. It writes the constraint fragment that every mode reads
and the flow's layer settings, which are listed under Clock plan.

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - Cell delay derate, late
     - 1.1025 (5% OCV and 5% aging)
   * - Cell delay derate, early
     - 0.95
   * - Net delay derate
     - 1.05 late, 0.95 early
   * - Derate on typical-only SRAMs
     - 1.155 late (10% OCV and 5% aging), 0.90 early
   * - Maximum transition
     - 120 ps on data, 60 ps on clock paths
   * - Timing corners
     - SS (0.63 V, 100 C) for setup and hold, FF (0.77 V) for hold

The base library is LVT, with flops and clock buffers in LVT. SLVT would be allowed on critical paths up to 28% of the
cells, and RVT on hold buffers, but the flow reads the LVT libraries only, in synthesis and in every OpenROAD stage.
No stage can place an SLVT or RVT cell, which is why the measured SLVT share is 0% at both levels (runs 18 and 20).

Flow
----

Each level is built by one script per stage, and every stage starts from the database that the previous one wrote.
Post-route repair (``flow/eco.tcl``) runs between detailed routing and finishing. It is not an ECO in the sense of the
requirements, because it changes no frozen database, applies no patch and has no sign-off configuration of
its own. It is an ordinary stage of every build. It extracts the routed layout and reads the parasitics into both timing
corners under the flow constraints, as the earlier stages read them. The fillers are then removed, and slew,
capacitance, setup and hold are repaired where the extracted routes violate their limits, with no margin. Cells that
kept their master are locked while the placer legalizes the new and resized cells. The nets of every added, resized or
removed cell are routed again globally. Every signal net is then routed again in detail from its guide, because in a new
session the detailed router assigns tracks to a net even where its old wires remain, and the two copies short. Antennas
are checked, fillers placed and supplies connected before a second extraction. The stage reports slew, capacitance,
setup WNS and TNS at SS and hold WNS at FF before and after the repair, side by side. When nothing needs repair, the
routing is left as it was. The database is written before the second extraction, and an unchanged block's input is
passed on as it is, because ``extract_parasitics`` drops the router's patches. A first version wrote the database after
extracting, and sign-off's routing check then found 8,368 minimum-area and 1,600 corner-spacing markers on a partition
that the router had left clean.

At the top, repair also buffers every wire longer than 50 um (``repair_design -max_wire_length``). Without that, the
tx nets from link B's output registers to the east-edge port buffers ran 76 um from a BUFx2, which the global-route
estimate passed. The extracted routes put the port buffers' inputs at up to 147.6 ps of slew at SS on 24 pins in
run 12, and at up to 150.5 ps on 66 pins in run 14. Neither run had the limit.

Releases
~~~~~~~~

Release 1.0 is commit 484b698 and release 1.1 commit 8953d22, and each is built by ``make signoff`` in a checkout of
its own commit. Release 1.1 was an ECO on the routed top of release 1.0: its RTL, testbench and reference-model
changes were patches that make applied to copies, and its stages placed and routed the changed logic in the free
sites of the 1.0 top with every 1.0 cell kept. Release 1.2 holds those changes in ``rtl/``, ``tb/`` and ``model/``
and lays out both levels afresh, with spare cells, from one set of stages. Its function is that of release 1.1 with
the deskew and compensation rules of release 1.2, commit 0a0baa7. Release 1.3 mends frame lock, compensation and the
training generator as this plan describes them, which adds the partition output ``comp_next_cb``, and lays out both
levels afresh from the same stages.

A later fix to release 1.3 is made in metal alone, on a copy of the level's final database. The changed RTL is a patch
that make applies to a copy of ``rtl/`` and synthesizes with the level's own script. ``scripts/spare_patch.py``
expresses the changed logic in the spare kinds, and ``flow/metal_eco.tcl`` connects the nearest spares, stitches a
used spare flop into the nearest chain of its clock and routes only the nets it touched, with every other wire held.
The fix has its own sign-off configuration with the level's limits and a ``[frozen]`` table that starts from the final
database and keeps ports, pins, pin order, outline, placement and every cell in place, so that only the routing layers
may change. ``trial/`` holds a trial of the stage on the top, which is no release (``make trial-eco trial-signoff``).

Figures from runs
-----------------

The figures below are measured. Those that rest on the SRAM models are estimates, because the macros' Liberty is
typical only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
     - Source
   * - Latency
     - at most 220 cycles
     - 206 cycles in ``workload``, 214 in ``ppm``, 215 in ``cbcorrupt``, the highest
     - testbench, ``bench_latency_cycles`` and each run's ``FIGURE latency_cycles`` line, run 43
   * - Throughput
     - at least 1,000 words per 1,000 cycles
     - 1,000
     - testbench workload run, ``bench_tx_words_per_kcycle``, runs 43 and 44
   * - Receive side, rx word to ``block_tick``
     -
     - 14 to 30 cycles at 0 and +/-300 ppm
     - receive-side unit bench on commit 3c3d409, not kept in the repository, so not reproducible from it
   * - Partition standard cells at synthesis
     - about 22,000
     - 21,892 (P = 6)
     - run 43
   * - Top standard cells at synthesis, partitions as black boxes
     - about 12,000
     - 16,817 in release 1.0, 16,862 in release 1.1, 16,878 in release 1.2, 16,710 in release 1.3
     - runs 20, 24, 40 and 44
   * - Partition outline and utilization
     - 53%
     - 137.808 x 46.980 um, 53.0%
     - run 18
   * - Die
     - about 1:2.4, channels at most 12 um
     - 179.28 x 429.30 um (1:2.39), channels 7.02 um, strip 33.05 um
     - run 20

Both levels of release 1.0 are routed to GDS and judged by the sign-off command in runs 18 and 20, release 1.1's
ECO on the top in runs 24 and 27, both levels of release 1.2 in runs 39 and 40, and both levels of release 1.3 in
runs 43 and 44 (runs 41 and 42 laid out its first RTL, before a review widened one mend). The sign-off figures of each, the trunk-layer share, the SLVT share, the idle-power ratio
and the SRAM power are in the README's table of targets, with the run that gave each.
