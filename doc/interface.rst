Interface
=========

The block is the datapath of a two-link DisplayPort 2.1 UHBR20 retimer. Each of the eight lanes receives a 20-bit word per
cycle, finds block and frame lock, is deskewed against the other three lanes of its link, has up to two symbol errors per
Reed-Solomon codeword corrected, and is sent out again at one word per cycle. Lanes 0 to 3 form link A and lanes 4 to 7
link B. An APB4 slave gives access to configuration, status, interrupts and counters.

Line format
-----------

Bit order
~~~~~~~~~

Bit 0 of ``rx_data_N`` and ``tx_data_N`` is the first bit in time. A lane carries a continuous stream of 132-bit blocks.
Block bit 0 is the first bit in time. Bits 0 to 3 are the sync header and bits 4 to 131 the payload, so payload bit k is
block bit 4 + k. Blocks have no fixed relation to word boundaries.

Sync headers
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Header
     - Block bits 0, 1, 2, 3
     - As a value h[3:0] with h[i] = block bit i
   * - data
     - 0, 0, 1, 1
     - 4'b1100
   * - control
     - 1, 1, 0, 0
     - 4'b0011

Any other header is invalid.

Frames
~~~~~~

Twenty-four consecutive blocks form a frame of 3,168 bits. Frame bit 132k + b is bit b of block k. Frame byte n (0 to
395) is frame bits 8n to 8n + 7, with bit 8n as the least significant bit of the byte.

Block 0 of a frame is the frame-start block: a control header followed by the frame-start payload. Blocks 1 to 23 have
data headers. Bytes 388 to 395 (payload bits 64 to 127 of block 23) are parity.

.. list-table::
   :header-rows: 1

   * - Code
     - Payload, as a 128-bit value whose bit k is payload bit k
   * - frame start (FS)
     - 128'h0F1E2D3C4B5A69788796A5B4C3D2E1F0
   * - compensation block (CB)
     - the bitwise complement of FS

A compensation block (CB) is a control header followed by the CB payload. CBs stand between frames and belong to no
frame or codeword. The transmitter sends one CB after every 16th frame. A receiver accepts any number of CBs at any frame
boundary, because a retimer upstream may have added or dropped some.

Reed-Solomon code
~~~~~~~~~~~~~~~~~

Each frame holds two interleaved RS(198,194) codewords over GF(256). Codeword 0 is the even bytes (0, 2, ..., 394) and
codeword 1 the odd bytes (1, 3, ..., 395). Within a codeword, its j-th byte (j = 0 to 197, in frame order) is the
coefficient of x^(197 - j), so the first byte is the highest-degree coefficient and the last four bytes are the parity.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - field polynomial
     - x^8 + x^4 + x^3 + x^2 + 1 (0x11D)
   * - primitive element
     - alpha = 0x02
   * - generator
     - g(x) = (x + alpha^0)(x + alpha^1)(x + alpha^2)(x + alpha^3)
   * - encoding
     - systematic: the parity is the remainder of m(x) x^4 divided by g(x)
   * - syndromes
     - S_j = r(alpha^j), j = 0 to 3
   * - error position
     - an error in the coefficient of x^i has locator X = alpha^i

The decoder is a bounded-distance decoder for two errors, and its outcome is fixed exactly, since the testbench and the
reference model compare every byte:

1. With D = S1 S1 + S0 S2: if D is not 0, then L1 = (S0 S3 + S1 S2) / D and L2 = (S1 S3 + S2 S2) / D, and the locator
   degree v is 2 (1 when L2 is 0).
2. Else if S0 is not 0: L1 = S1 / S0, L2 = 0, v = 1.
3. Else if S1, S2 and S3 are all 0: no error, v = 0.
4. Else the codeword fails and no byte of it is changed.

For v of 1 or 2 the locator is L(x) = 1 + L1 x + L2 x^2. Position i (0 to 197) is a root when L(alpha^-i) = 0. Every
root found changes its byte by the Forney value e = X (S0 + (S1 + S0 L1) X^-1) / L1 with X = alpha^i, where the
inverse of 0 is taken as 0. Data bytes are
changed at every root found, even in a codeword that later fails. The codeword fails when the number of roots among
the 198 positions differs from v, or when the parity regenerated from the corrected data bytes differs from the
corrected received parity. A codeword that fails is sent with its parity bytes as received. A codeword that does not
fail is sent with the corrected parity, which equals the regenerated parity.

With FEC disabled (``LINK_CONTROL.FEC_ENABLE_x`` = 0) frames are forwarded unchanged at the same latency, and no decoder
event is counted. Each frame is either decoded or forwarded whole, by the setting in force when its frame-start block
enters the decoder. The four lanes of a deskewed link enter frame starts in the same cycle, so a change of the setting
takes effect in all four at the same frame.

Block lock
~~~~~~~~~~

A lane hunts by testing one bit position at a time. A candidate position with an invalid header is abandoned at once for
the next bit position. Block lock is declared after 16 consecutive valid headers at one position, and lost after 8
consecutive invalid headers. Received words are written to the skew buffer only under block lock.

Frame lock
~~~~~~~~~~

Under block lock, the distance d of a block is the number of payload bits in which it differs from the FS code. A lane
without frame lock takes the first control block with d of 8 or less as a frame start, and has frame lock from there.
With frame lock, block 24 after a frame start is a boundary slot. A boundary block is a frame start if d is below 64 and
a CB otherwise, so a tie at 64 counts as a CB. A CB is followed by another boundary slot. A boundary block with d
from 33 to 95 is a miss, but is still classified by the nearer code. When a boundary block taken as a frame start was a
miss, the block right after it is classified too, so that a CB corrupted past the nearer-code rule does not shift
the lane's frame by one block. A block with d of 32 or less there is taken as the frame start instead. It is a
classified boundary block and no miss. Both blocks are then tagged as frame starts, and a frame start tag followed
directly by another boundary tag is taken for a CB (see Deskew and compensation protocol). Any other control block there is a boundary block and is classified as
above, so a CB makes the block after it a boundary slot again. When a boundary block taken as a CB is followed by a
data block with d from 33 to 95, that data block is block 1 of a frame, because the CB was a frame start corrupted
past the nearer-code rule. A frame start or CB whose header alone took an error keeps its own distance, so it is
still classified. Four misses in a row, or loss of block lock, end frame lock. No other block outside a boundary slot
is classified.

Training pattern
~~~~~~~~~~~~~~~~

A training stream is framed like data (an FS block, 23 data blocks, and a CB after every 16th frame) with no parity.
The payload bits of all data blocks, taken in order, are the PRBS-31 sequence b[n] = b[n-28] XOR b[n-31], which runs on
across blocks and frames and is skipped over FS blocks and CBs. The generator's state before the first payload bit is 31 ones, so the first 28
payload bits are 0.

While the link is not up, the generator frames its stream itself as above. While the link is up, it follows the
framing of the forwarded stream. Every FS and CB of the forwarded stream is sent as a clean FS or CB in the same block
time, and the payload of every data block is replaced by the next 128 bits of the pattern, so that the CB rate and the
compensation of the forwarded stream carry over unchanged. At link-up the generator changes from its own framing to the
forwarded one at the first forwarded FS, and the downstream receiver may then lose frame lock once. When the link goes
down, the generator completes the frame in flight and frames its stream itself from there. Its next own CB comes
at the first frame boundary at which at least 16 frames have been sent since the last CB that it sent, forwarded
frames included.

``TRAIN_GEN_x`` can be changed while the link is up. The transmitted stream then changes between the forwarded data and
the pattern at the next FS block time of the forwarded stream, in all four lanes together, so that frame boundaries
and the CB positions of the transmitted stream are kept. A change while the link is not up takes effect at once.

The checker is
self-synchronizing. It predicts each data block's 128 payload bits from the last 31 payload bits of the data block
before it and counts one pattern error for each data block that differs from the prediction. A pattern error is counted
in ``COUNT_N_4`` within 10 cycles after its block has left ``tx_data``. The first data block after lock or after an FS,
CB or idle block that followed a disable is not checked. A block with an invalid header is not checked, and neither is
the data block after it.

Retimed stream
~~~~~~~~~~~~~~

Once a link is deskewed, each of its lanes sends one block every 6.6 cycles (five blocks in 33 cycles), all four lanes
together, at a fixed delay from reception. CBs are sent with the clean CB code. A block time in which no block is
available is sent as 132 zero bits. A lane that is not deskewed sends zeros.

Ports of the top level ``lttpr``
---------------------------------

``N`` is the lane, 0 to 7, with lane 0 at the north end of the die.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rx_clk_N``
     - in
     - 1
     -
     - recovered receive clock of lane N, 1.0 GHz +/- 300 ppm; the four lanes of a link share one frequency
   * - ``rx_data_N``
     - in
     - 20
     - ``rx_clk_N``
     - received word
   * - ``tx_data_N``
     - out
     - 20
     - ``core_clk``
     - transmitted word
   * - ``status_link_up``
     - out
     - 2
     - ``core_clk``
     - bit 0 link A, bit 1 link B: the link is deskewed and sending
   * - ``status_lane_lock``
     - out
     - 8
     - ``core_clk``
     - frame lock of each lane
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to the core
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - byte strobes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, 0 on writes and errors
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer error, valid with ``apb_pready``
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - interrupt, active high, level
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable and scan mode; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 35
     - each chain's clock
     - chains 0 to 31 are the partitions' (4k + c for chain c of lane k), 32 and 33 the top's core chains, 34 the
       top's ``pclk`` chain. ``scan_out`` is 0 in the RTL.

Ports of the lane partition ``lttpr_lane``
-------------------------------------------

Every port other than ``rx_clk``, ``rx_data`` and the scan ports is on ``core_clk``, registered at the partition edge,
and is driven to or from the link control in the top.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rx_clk``, ``rx_data``
     - in
     - 1, 20
     - receive clock and word
   * - ``core_clk``
     - in
     - 1
     - the partition's gated core clock
   * - ``core_rst_n``
     - in
     - 1
     - the lane's reset, active low, asserted asynchronously; synchronized inside into core and rx
   * - ``config_fec_enable``
     - in
     - 1
     - 1 corrects, 0 forwards frames unchanged; sampled as each frame-start block enters the decoder, and held for
       that frame
   * - ``config_rx_clock_enable``
     - in
     - 1
     - 1 opens the lane's ``rx_clk`` gate and 0 closes it (synchronized inside). It is the one input that the lane
       takes while it is in reset.
   * - ``deskew_release``
     - in
     - 1
     - one-cycle pulse: a lane that asserts ``deskew_held`` starts sending from its held frame start
   * - ``deskew_skip``
     - in
     - 1
     - one-cycle pulse: the lane moves to its next frame start and holds there. A held lane discards its held frame and
       every block up to the next frame start. A sending lane sends on up to the end of the current frame (and any CBs)
       and holds at the next frame start, sending that slot's block time as a zero block time.
   * - ``comp_command``
     - in
     - 2
     - 0 pass as a frame start, 1 drop, 2 add, 3 pass as a CB; sampled in the cycle of the boundary slot's block time
   * - ``tx_data``
     - out
     - 20
     - transmitted word, registered
   * - ``event_block_start``, ``event_block_offset``
     - out
     - 1, 3
     - with ``tx_data``: a block starts in this word at bit 4 x ``event_block_offset``
   * - ``event_block_kind``
     - out
     - 2
     - with ``event_block_start``: the block that starts is 0 a zero block time, 1 a CB, 2 any other block of a frame,
       3 a frame start. The zero blocks that complete a short frame are reported as 2.
   * - ``deskew_held``
     - out
     - 1
     - the lane has frame lock, a frame start at its read head and the block behind it, not tagged as a frame start or
       a CB, in the buffer, and is waiting for release; asserted in the cycle in which this first holds
   * - ``comp_slot``, ``comp_slot_cb``, ``comp_next_cb``
     - out
     - 1, 1, 1
     - the next block time is a boundary slot; whether this lane's slot block is a CB; whether the block behind the
       slot block is a CB
   * - ``fill_level``
     - out
     - 6
     - blocks in the skew buffer, as seen by the core side
   * - ``status_block_lock``, ``status_frame_lock``
     - out
     - 1, 1
     - lock state, synchronized into core. At a loss of block lock, ``status_frame_lock`` can fall one cycle after
       ``status_block_lock``.
   * - ``event_corrected``
     - out
     - 3
     - nonzero for one cycle per frame: roots found in the codewords of that frame that did not fail (0 to 4)
   * - ``event_failed``
     - out
     - 2
     - nonzero for one cycle per frame: codewords that failed in that frame (0 to 2)
   * - ``event_lock_loss``
     - out
     - 1
     - one-cycle pulse when block or frame lock is lost
   * - ``event_fill_alarm``
     - out
     - 1
     - one-cycle pulse when the skew buffer overflows or a frame runs short of blocks
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - chains 0 to 2 on ``core_clk``, chain 3 on ``rx_clk``; ``scan_out`` is 0 in the RTL

Deskew and compensation protocol
--------------------------------

A lane with frame lock writes every block into its skew buffer. Its read side discards blocks up to a frame start and
holds there. It asserts ``deskew_held`` in the cycle in which the frame start and the block behind it are both in the
buffer (a fill of 2 blocks). A frame start tag followed directly by another boundary tag, a frame start or a CB, marks a
CB corrupted into a weak frame start (see Frame lock), since a true frame start is followed by a data block, so the read side discards that block like any other before the frame start, also when it
hunts after a skip or a time-out. While a lane has no frame lock, its read side discards every block in the buffer and
asserts no hold, so no block written before a lock loss is sent. A held lane that loses frame lock drops
``deskew_held`` and hunts again.

The link control releases the link in the cycle after all four lanes assert ``deskew_held`` and ``status_frame_lock``,
with one pulse of ``deskew_release`` to all four. If a lane has asserted ``deskew_held`` for more than 75 cycles and
the link is not released, the link control pulses ``deskew_skip`` to that lane alone and counts one deskew time-out.

After release, the four lanes read in the same cycles. A lane raises ``comp_slot`` in the cycle after the block time
that precedes a boundary slot and holds it up to the cycle before the slot's block time, in which it is low. Two slots
in a row therefore show ``comp_slot`` low for that single cycle. The link control takes the slot's content as
the majority of the four ``comp_slot_cb`` bits (two of four is a CB), the kind of the block behind it as the majority
of the four ``comp_next_cb`` bits, and the lowest ``fill_level``. It drives ``comp_command`` within 4 cycles of
``comp_slot`` rising and holds it until ``comp_slot`` falls:

* drop, when the slot holds a CB, the block behind it is not a CB, and the lowest fill is above the band (minimum
  fill + 1), so that only the last CB of a run is dropped;
* add, when the lowest fill is below the minimum fill but not 0, the slot holds a frame start, and the lanes did not
  send a CB in the block time before the slot;
* pass as a CB, when the slot holds a CB otherwise;
* pass as a frame start otherwise.

A lane given drop skips the slot's block and sends the next block in that block time as a frame start, whatever
its own copies of the two blocks are. A lane given add sends a clean CB in that block time and leaves the slot's block
in the buffer, so that the next block time is again a boundary slot. A lane given a pass sends the slot's block as the
command says, a CB (clean) or a frame start, whatever its own copy. The minimum fill is fixed by the skew buffer's design and given in the plan.
An add therefore never puts a CB next to another CB, and the retimed stream holds CBs in a row only where the source
sent a run, less the one dropped. When the slot holds a CB and the fill is low, the CB is
passed, and the add waits for the next boundary slot that holds a frame start with no CB sent before it, one frame
later.

A lane's ``comp_slot_cb`` shows the slot's block only if that block is in the buffer when ``comp_slot`` rises, and the
lane then reports a ``fill_level`` of 1 or more. Its ``comp_next_cb`` shows the block behind only if that block is in
the buffer too, and is 0 otherwise. A drop needs a lowest fill of 4 or more, so every lane's ``comp_next_cb`` is then
valid. Both bits report the lane's own tags as frame lock wrote them. A lowest fill of 0 at a slot means that some lane's slot block had not
arrived, so the slot's content is unknown. The link control then makes no add, lowers ``status_link_up``, pulses
``deskew_skip`` to all four lanes and deskews again.

When a lane of a sending link loses frame lock or pulses ``event_fill_alarm``, the link control pulses ``deskew_skip``
to all four lanes, lowers ``status_link_up`` and deskews again. A frame that a lane cannot complete because its buffer
runs empty is completed with zero blocks, and ``event_fill_alarm`` pulses. A frame start or CB that reaches the read
head where a block of the frame body is due is treated in the same way, and every block that reaches the head up to
the end of that frame is discarded, so the lane holds next at a frame start that arrives at a boundary. A buffer overflows only when it is full (see
the plan, Skew buffer capacity), and every block that arrives while it is full is discarded with one pulse of
``event_fill_alarm``. The blocks that arrive after an underflow or an overflow keep the lane's own skew, so without a
new deskew the lanes would take their next frame starts up to the skew apart. For the same reason the link deskews again
when the four lanes do not raise ``comp_slot`` in the same cycles. An overflow restarts the link instead, as described
below.

Recovery after an overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~

A fill alarm is taken as an overflow when the lane's ``fill_level`` is above 16 blocks in the cycle in which the alarm
reaches the link control. A lane holds at most 16 blocks in normal operation, and no overflow is raised below 31 (see
the plan, Skew buffer capacity). The buffers of a link that overflowed hold streams with blocks missing, and a deskew
on them could release the lanes a frame apart. An enabled link that sees an overflow is therefore restarted, whether it
is up or already down for another cause, such as a lock loss. ``status_link_up`` falls if it was high, and
``deskew_skip`` pulses as for any fill alarm. Three cycles after the lane raises the alarm, the link's four lanes and
its top datapath logic are put in reset for 16 cycles and released as in the enable sequence, with every gate left open
and no register written. The buffers are then empty, and the lanes hunt, lock and deskew as after an enable.

The link comes up once, within 2,300 cycles of the cycle in which the alarm leaves the lane (see the plan, Recovery
after an overflow). The bound holds while the link's rx clocks run within 300 ppm of nominal, its headers and frame
starts arrive without errors during the recovery, and CBs come only as the far end sends them. A header error during
the hunt, an errored frame start, an added CB or a stopped rx clock delays the link-up as it delays an enable.

An underflow, a lock loss and lanes out of step at a slot make the link deskew again without a reset, as above.

.. list-table::
   :header-rows: 1

   * - Seen at
     - During a recovery
   * - ``status_link_up``, ``IRQ_STATUS``
     - The link-down bit of the link is set once, as the link goes down, unless it was already down, and its link-up
       bit once, as it comes up. The fill-alarm bit is set.
   * - Events that leave the link's lanes
     - Every fill alarm, lock loss and decoder event that leaves a lane of the link in the cycle of the first alarm or
       in the three cycles after it is counted as at any time. From then on the lanes are in reset and send no
       event until they run again. A lane sends at most one fill alarm in those four cycles, because its alarms
       come at least one block time apart. Alarms at the edge of the window can fall either side of it, by one
       cycle of synchronizer delay.
   * - ``COUNT_N_2``, ``LINK_STATUS``
     - The reset itself counts no lock loss. The lanes' block and frame lock bits read 0 from the reset until each
       lane locks again.
   * - ``DESKEW_TIMEOUT_x``
     - Time-outs of the new deskew are counted as after an enable.
   * - ``COUNT_N_0``, ``COUNT_N_1``
     - Frames inside the lanes at the reset are dropped. A dropped frame whose decoder event left the lane before
       the reset is counted, and no event is reported for the others.
   * - ``COUNT_N_4``
     - The first data block after the link's frames resume is not checked, as after an enable.
   * - ``tx_data_N``
     - The link's lanes send zeros from the reset until frames are sent again. With ``TRAIN_GEN_x`` set, the
       generator is held in reset with the link for the 16 reset cycles, and then sends its own framing until the
       link is up.

Registers
---------

All registers are 32 bits wide. Unlisted bits read 0 and ignore writes. ``apb_pstrb`` selects the bytes written.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4C54_5052
     - identification
   * - 0x004
     - ``LINK_CONTROL``
     - RW
     - 0x0000_0030
     - [0] ``ENABLE_A``, [1] ``ENABLE_B``, [4] ``FEC_ENABLE_A``, [5] ``FEC_ENABLE_B``, [8] ``TRAIN_GEN_A``,
       [9] ``TRAIN_GEN_B``, [12] ``TRAIN_CHECK_A``, [13] ``TRAIN_CHECK_B``
   * - 0x008
     - ``REMAP``
     - RW
     - 0x0000_E4E4
     - [7:0] link A, [15:8] link B: output lane i of a link sends the partition output of input lane ``REMAP[2i+1:2i]``
       of that link
   * - 0x00C
     - ``LINK_STATUS``
     - RO
     - 0
     - [7:0] block lock per lane, [15:8] frame lock per lane, [16] link A up, [17] link B up, [24] core in reset
   * - 0x010
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] link A up, [1] link B up, [2] link A down, [3] link B down, [4] failed codeword, [5] fill alarm,
       [6] deskew time-out
   * - 0x014
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits as ``IRQ_STATUS``
   * - 0x018
     - ``COUNTER_CLEAR``
     - WO
     -
     - [0] writing 1 clears every counter
   * - 0x100 + 0x20 N + 4 k
     - ``COUNT_N_k``
     - RO
     - 0
     - [15:0] counter k of lane N, saturating at 0xFFFF: k = 0 corrected symbols, 1 failed codewords, 2 lock losses,
       3 fill alarms, 4 pattern errors
   * - 0x200, 0x204
     - ``DESKEW_TIMEOUT_A``, ``_B``
     - RO
     - 0
     - [15:0] deskew time-outs of the link, saturating

The fields of ``LINK_CONTROL`` other than the enables and all of ``REMAP`` are configuration of a link.
``REMAP`` takes effect at the next enable. ``FEC_ENABLE_x``, ``TRAIN_GEN_x`` and ``TRAIN_CHECK_x`` also take effect
while the link is enabled, so that a trained link can change from training to traffic without a disable. ``TRAIN_GEN_x``
replaces the link's four transmitted streams with the training pattern (one generator per link, the same stream on all
four lanes). ``TRAIN_CHECK_x`` counts pattern errors on each lane's partition output, ahead of the remap.

Access timing
~~~~~~~~~~~~~

Reads of ``ID``, ``LINK_CONTROL``, ``REMAP``, ``LINK_STATUS``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` and writes of
``IRQ_STATUS`` and ``IRQ_ENABLE`` complete without wait states. They act at the ``pclk`` edge that ends the setup
phase. A write of ``LINK_CONTROL``, ``REMAP`` or ``COUNTER_CLEAR`` and a read of a counter cross to the core through a
handshake, and ``apb_pready`` stays low until it completes (at most 8 ``pclk`` cycles while the core runs). Reads and
writes take the same path, so two transfers whose setup phases end at the same ``pclk`` edge reach the core in the same
cycle. A crossing write updates its register in the ``pclk`` domain when the core acknowledges it, before
``apb_pready`` rises.

After either reset, once the ``pclk`` domain is out of reset and sees the core out of reset, it sends the contents of
``LINK_CONTROL`` and ``REMAP`` to the core again. Every access waits while that transfer runs (see Requests that
meet).

A crossing access that finds the core in reset, as the ``pclk`` domain sees it, waits up to four ``pclk`` cycles, and
then completes normally if the core has left reset, otherwise with ``apb_pslverr``.

``apb_pslverr`` is asserted, with ``apb_prdata`` 0 and no register changed, for an access to an unlisted address, a
write to a read-only register, a read of ``COUNTER_CLEAR``, a crossing access that still finds the core in reset after
that wait, and an access whose handshake is pending when either reset reaches the ``pclk`` domain. A ``core_rst_n``
reaches it through a two-stage synchronizer, two to three ``pclk`` cycles after it asserts, so an access whose
acknowledge is already on its way in that time can still complete normally.

Interrupts
~~~~~~~~~~

Each ``IRQ_STATUS`` bit is set by its event and cleared by writing 1. ``irq`` is the OR over the bits of ``IRQ_STATUS``
AND ``IRQ_ENABLE``, registered on ``pclk``. Failed codeword, fill alarm and deskew time-out are the OR over the lanes of a
nonzero ``event_failed``, ``event_fill_alarm`` and a time-out of either link.

Resets and link enable
----------------------

``core_rst_n`` and ``presetn`` are asserted asynchronously and released through two-stage synchronizers in each domain
that they reset. Each is also carried into the other main domain, which keeps running. There both its assertion and
its release pass through a two-stage synchronizer, so that every flop of that domain sees the reset at the same clock
edge, and the source domain holds the reset asserted until the other domain has seen it. A reset pulse of any length
therefore reaches both domains, and the access outcomes below hold for a reset that asserts in any phase of either
clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Every lane returns to hunting, the counters clear, link control returns to idle, ``tx_data_N`` is 0 from the
       cycle after the reset asserts until frames are sent again, and received words are discarded. Registers in the
       ``pclk`` domain keep their values. Once the core is out of reset, the links are enabled again from
       ``LINK_CONTROL``. Interrupt events that have not reached ``IRQ_STATUS`` when the reset asserts are lost. An
       access that crosses to the core while it is in reset completes as given under Access timing.
   * - ``presetn`` alone
     - Every register returns to its default, which disables both links through their disable sequence. Counters keep
       their values. ``apb_pready`` is low while the ``pclk`` domain is in reset.

A link is enabled by setting its ``ENABLE`` bit. Its partition, rx and top clock gates open, the lanes are held in
reset for 16 core cycles with ``rx_clk`` running, the reset is released through the lanes' synchronizers, and the lanes
hunt, lock and deskew. A link is disabled by clearing the bit. Its lanes are put in reset with the gates open and held
so for 16 core cycles, and then the gates close. The rx gates close earlier, a few ``rx_clk`` cycles after the eighth
cycle of that sequence, so a disabled lane's ``rx_clk`` drives only the flops of its rx gate. A disabled link sends
zeros. ``status_link_up`` and the lane lock bits of a disabled link are 0. A link whose skew buffer overflows is
restarted by the same 16-cycle reset of its lanes, with its gates open and no register written (see Recovery after an
overflow).

From 40 ``core_clk`` cycles after a link's ``ENABLE`` bit is cleared until the bit is set again, the gated rx clock of
each of its lanes (the output of ``u_rx_gate`` in the lane's ``lane_control``) has no edges, while ``rx_clk`` keeps
running. A core reset opens every gate for its duration, so after ``core_rst_n`` rises with the bit clear the 40
cycles count again from the release.

The disable and enable sequences are timed on ``core_clk`` alone, so that they complete while a lane's ``rx_clk`` is
stopped. A lane's rx side is reset at the first ``rx_clk`` edges after its reset asserts, which with a stopped
``rx_clk`` is when the clock returns. Its rx reset is released at the fourth ``rx_clk`` edge after the lane's
``core_rst_n`` rises, and at least one edge before that reaches the rx registers with the reset applied, also when
``rx_clk`` first starts after the release. The core side of the lane's skew buffer stays in reset until the rx side has
left reset, as seen through a synchronizer, so that no stale entry or write pointer is read after an enable. A lane
whose ``rx_clk`` is stopped through an enable therefore shows no block lock and no fill, and sends zeros, until
``rx_clk`` runs.

Requests that meet
------------------

The tables give the outcome wherever two requests can meet on one register, counter, interrupt bit, link sequence or
partition port. Cycles are ``core_clk`` cycles where no clock is named, and a request reaches the core as given under
Access timing.

Registers and counters
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - counter read and an increment of that counter in the same cycle
     - The read takes its snapshot from the counter in the cycle in which the request reaches the core. The snapshot
       holds the increments of earlier cycles. The increment of that cycle is counted and shows in the next read.
   * - ``COUNTER_CLEAR`` and an increment in the same cycle
     - The clear acts in the cycle in which the request reaches the core. It wins, and the increment of that cycle is
       lost with the earlier counts. An increment one cycle later is counted.
   * - ``COUNTER_CLEAR`` and a counter read in the next transfer
     - The read returns only the increments after the clear.
   * - write of a register and a read of it in the next transfer
     - The read returns the value written, within the register's fields. For ``IRQ_STATUS`` it returns the bits left
       set and any set by new events.
   * - access while the configuration is sent to the core after a reset
     - The access waits until that transfer has completed. This adds at most 4 wait states, so a crossing access takes
       at most 12. The order of the two is not visible, because the transfer carries the registers' own contents.
   * - access in the first ``pclk`` cycle after ``presetn`` rises
     - The access waits while the ``pclk`` domain is in reset and while the configuration is sent, and then completes
       normally, with at most 8 wait states.
   * - access in the first ``pclk`` cycle after ``core_rst_n`` rises
     - A crossing access waits and completes as given under Access timing. After a ``core_rst_n`` pulse of at least
       four ``pclk`` cycles it completes normally, with at most 12 wait states. A local access is answered as at any
       other time.
   * - handshake pending when ``core_rst_n`` or ``presetn`` asserts
     - Both ends of every handshake return to idle. The pending access completes with ``apb_pslverr`` once ``pclk``
       runs out of reset, within 12 ``pclk`` cycles of the reset's release, and a write has no effect. The 12 cycles
       are the release through the ``pclk`` synchronizer, the wait for the core's acknowledgment of the reset through
       its own synchronizer, and the error response.

Interrupts
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - ``IRQ_STATUS`` write-1-to-clear and a new event on that bit in the same ``pclk`` cycle
     - The event wins and the bit stays set.
   * - events of both links in the same cycle
     - Every bit that an event sets is set. A failed codeword, fill alarm or deskew time-out in both links sets its one
       bit.
   * - an event while an earlier one is crossing to ``pclk``, from the cycle in which that crossing starts
     - The later event is merged into the next crossing, and no event is lost.

Link enable and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two crossing writes reach the core at least five ``pclk`` cycles apart, which is longer than a 16-cycle sequence at the
rated ``core_clk``. The rows on writes inside an enable or disable sequence apply when ``core_clk`` runs slower. A
restart after an overflow can meet a write at any clock rate (see Recovery after an overflow).

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - write of ``FEC_ENABLE_x``, ``TRAIN_GEN_x`` or ``TRAIN_CHECK_x`` while the link is enabled
     - The write completes and reads back at once. ``FEC_ENABLE_x`` takes effect at the next frame that enters the
       decoders, and ``TRAIN_GEN_x`` at the next FS block time of the forwarded stream, in all four lanes together
       (see the line format). ``TRAIN_CHECK_x`` takes effect at once, and the first data block after it is not
       checked.
   * - write of ``REMAP`` while the link is enabled
     - The write completes and reads back at once. The link keeps its running map, and the new one takes effect at
       the next enable.
   * - configuration write that also enables the link
     - The new configuration takes effect, then the link is enabled.
   * - write that disables a link
     - The link enters its disable sequence. Its configuration is taken from the register at the next enable.
   * - enable while the disable sequence runs
     - The sequence completes, then the enable sequence starts with the configuration of the enabling write.
   * - disable while the enable sequence runs
     - The enable sequence ends at once. The lanes' reset is never released, the link does not come up and sends
       zeros, and the disable sequence runs in full. At the rated clocks only ``presetn`` can meet the sequence.
   * - other configuration written while either sequence runs
     - It takes effect as if written when the sequence completes. ``FEC_ENABLE_x``, ``TRAIN_GEN_x`` and
       ``TRAIN_CHECK_x`` written during the enable sequence therefore apply from the link's first frame.

Partition ports and lane events
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - CB command and deskew release in one cycle
     - Cannot occur, because a held lane raises no ``comp_slot``. A ``deskew_skip`` while ``comp_slot`` is high takes
       effect after the slot. A ``deskew_skip`` in the three cycles before ``comp_slot`` rises takes effect at that
       slot or after it.
   * - ``deskew_release`` and ``deskew_skip`` to a lane in one cycle
     - Cannot occur. The link control releases only a link that is not up, and sends ``deskew_skip`` to all four
       lanes only while the link is up, or to a lane that timed out in a cycle without a release.
   * - all four lanes held and a lane's time-out in the same cycle
     - The release wins, and no time-out is sent or counted.
   * - all four lanes held and a lock loss or fill alarm of one of them in the same cycle
     - The link is not released in that cycle.
   * - time-outs of several lanes of a link in the same cycle
     - Each of those lanes gets ``deskew_skip``, and ``DESKEW_TIMEOUT_x`` counts each of them.
   * - block lock and frame lock of a lane lost in the same cycle
     - One lock loss is counted.
   * - skew buffer overflow and a frame running short in the same cycle
     - One fill alarm is counted.
   * - lock loss and fill alarm of a lane in the same cycle
     - Each is counted once in its own counter, and the link deskews once, or is restarted once if the alarm is an
       overflow.
   * - corrected symbols and a failed codeword in one frame
     - Both are reported in the same cycle, and each counter adds its own count.

Recovery after an overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~

A recovery runs from the cycle in which the alarm leaves the lane until ``status_link_up`` rises again. Its first 19
cycles are the restart (three cycles to the reset and the 16 reset cycles), and the rest is the hunt, lock and deskew
that follow. A restart can meet any write at the rated clocks, because it is not started by a write.

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - write that disables the link during a recovery
     - The disable wins. During the restart it ends the restart at once, as it ends an enable sequence, and the
       disable sequence runs in full. Later it runs the disable sequence as for any link that is not up. The link
       stays down, and no second link-down bit is set.
   * - write that keeps ``ENABLE_x`` set during a recovery
     - No effect on the recovery. A disable and a new enable before the link is up give one enable sequence after the
       disable sequence, and the link comes up once, through that enable.
   * - ``core_rst_n`` during a recovery
     - As at any time. The recovery ends, the counters clear, and the link is enabled again from ``LINK_CONTROL`` once
       the core is out of reset. ``IRQ_STATUS`` keeps the bits already set, and the link-up bit is set once, as the
       link comes up after the reset.
   * - write of ``REMAP`` during a recovery
     - The restart is not an enable. The link keeps its running map, and the new one takes effect at the next enable.
   * - write of ``FEC_ENABLE_x``, ``TRAIN_GEN_x`` or ``TRAIN_CHECK_x`` during a recovery
     - As while the link is enabled, since a restart leaves the running configuration following the register.
       ``FEC_ENABLE_x`` applies from the link's first frame after the restart, and ``TRAIN_GEN_x`` and
       ``TRAIN_CHECK_x`` at once, since the link is not up. The row on other configuration written while a sequence
       runs does not apply to a restart.
   * - ``presetn`` during a recovery
     - As at any time. The registers return to their defaults, which disables both links, so the disable wins as
       above, ``IRQ_STATUS`` clears, and the link does not come up.
   * - events of the other link during a recovery
     - The links recover independently. Each link sets its own link-down and link-up bits, and a failed codeword,
       fill alarm or deskew time-out of either link sets the shared bit. ``irq`` follows ``IRQ_STATUS`` and
       ``IRQ_ENABLE`` as at any time.
   * - overflows of other lanes of the link, or a second overflow, during a recovery
     - The sequencer takes a restart only from a running link, so an overflow of another lane in the cycles before
       the reset adds no second restart, and from the reset on the link control is held in reset with the lanes.
       Their alarms in the cycle of the first one and the three after it are counted. After the release the
       buffers are empty, and a lane holds for at most 11 block times before it is released or skips a frame, so no
       buffer overflows before the link is up. An overflow after the link is up starts a new recovery, with its
       own link-down and link-up bits.
   * - overflow while the link is down after a lock loss or an underflow
     - The link is restarted as from an up link, and no second link-down bit is set. It comes up once, through the
       restart.

