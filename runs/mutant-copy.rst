Mutant check's copy of the RTL
==============================

The ``mutants`` check judged no mutant at either level. With no mutant on, every traffic run failed on the copy of the
RTL that the check simulates, while the ``bench`` check passed all ten runs on the same RTL::

    OPEN  mutants      0 of 1 items passed, 103 s
            error run: with no mutant on, run test=workload of lttpr_tb does not pass on the RTL as Yosys reads it:
            BENCH FAIL, after: ERROR at 12453.5 ns: link A not sending after 12000 cycles: link up 1, lane lock 1111

The check reads the RTL with ``read_slang``, runs ``proc``, ``flatten`` and a few ``opt`` passes, writes JSON, reads
it back, runs ``pmuxtree`` and ``bwmuxmap``, and writes the flattened module with ``write_verilog -noattr``. Verilator
builds the bench against that file, with the same flags as in the ``bench`` check. The same steps outside the check
gave the same failure. A copy in which only the ``$shiftx`` cells were mapped to gates (``techmap`` on ``t:$shiftx``),
with every ``$mem`` cell kept, passed all ten runs. Taken one at a time with the rest of the RTL as written, the
copies of ``lane_fec_solve``, ``lane_fec_correct``, ``lane_fec_parity`` and ``lane_tx_pack`` each failed the workload
run. The copy of ``lane_tx_pack`` alone gave the original symptom.

Cause
-----

The four modules hold 13 writes at a variable slice index, such as ``chien_first[8*output_word +: 8] <= first_start``.
``read_slang`` turns such a write into a ``$shiftx`` with a negative shift, and ``write_verilog`` writes it as a
part-select whose base is negative. For this module::

    module part_write (input wire clk, input wire select, input wire [7:0] value, output reg [15:0] word);
      always @(posedge clk)
        word[8*select +: 8] <= value;
    endmodule

the copy holds::

    assign _02_ = - { select, 3'h0 };
    wire [7:0] _17_ = value;
    assign _03_ = _17_[$signed(_02_) +: 16];

With ``select`` at 1 the base is -8, so bits 15 to 8 of ``_03_`` are ``value`` and bits 7 to 0 are out of range (IEEE
1800-2017, 11.5.1). Icarus gives that result. Verilator 5.046 warns ``SELRANGE: Extracting 16 bits from only 8 bit
number`` and returns ``value`` in bits 7 to 0 and zero above. Writing ``3c`` at select 0 and then ``a5`` at select 1
leaves ``word`` at ``a53c`` in the RTL in both simulators and in the copy under Icarus, and at ``003c`` in the copy
under Verilator. A plain expression ``a[$signed(b) +: 8]`` with ``a`` = ``8'ha5`` and ``b`` = -4 gives ``0a`` in
Verilator and ``5x`` in Icarus, so the fault is Verilator's handling of a partly out-of-range part-select with a
negative base. The RTL and the bench are not at fault, and the copy is correct Verilog.

Fix
---

Each of the 13 writes now selects its slice by comparing the index with a loop constant, the form the skew buffer's
sideband already used. ``read_slang`` then makes no negative shift. The copy of the partition passed all ten runs, and
no ``$shiftx`` with a negative base was left in a copy of either level. The bench figures did not move, and the
partition came out 426 cells smaller at synthesis.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (bc55946)
     - After (03dc805)
   * - Cells at synthesis, ``lttpr_lane``
     - 22,169
     - 21,743
   * - Cell area (um2, with SRAMs)
     - 3,230.3
     - 3,177.8
   * - Flops
     - 2,700
     - 2,700
   * - ``lane_fec_correct``, ``lane_fec_solve``, ``lane_fec_parity``, ``lane_tx_pack`` (cells)
     - 3,539, 3,696, 1,857, 3,017
     - 3,484, 3,642, 1,666, 2,891
   * - ``bench_latency_cycles``, ``bench_tx_words_per_kcycle``
     - 199, 1,000
     - 199, 1,000
   * - Mutants judged
     - none
     - both levels

Mutants and bench checks
------------------------

The first judged run (commit 03dc805) left 10 survivors at the partition and 4 at the top. Five of them are now caught
by additions to the bench. The workload and ppm runs fail above the latency limit of 220 cycles (a tag pointer reset
to 4 gave 225). A lane may not show frame lock before a frame start has been sent to it since its link was enabled or
the core was reset (a frame-lock status reset to 1 showed for three cycles). ``apb_pready`` may not be high outside
the access phase of a transfer, and the resets run asserts the core reset a second time while the configuration is
sent to the core again (where the refresh state went to the hold state instead of idle, ``apb_pready`` rose with no
transfer). The cbcorrupt run has one slot in each link where two lanes see a frame start and two a CB, which counts as
a CB (lane 5 never reporting its slot went unnoticed). The errors run lets a second lane miss three frame starts in a
row and keep frame lock (the mutant dropped it after three). Each addition was seen to fail on its mutant and to pass
on the RTL from zero, all-ones and random initial values.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``lttpr_lane``
     - 03dc805
     - 20 caught, 1 equivalent
     - 17 caught, 1 equivalent
   * - ``lttpr_lane``
     - 996db4c
     - 22 caught, 1 equivalent
     - 18 caught, 1 equivalent
   * - ``lttpr``
     - 03dc805
     - 28 caught
     - 18 caught, 4 equivalent
   * - ``lttpr``
     - 996db4c
     - 29 caught
     - 19 caught, 4 equivalent

The top meets both bars. The partition misses the first. Its eight survivors change no port, or only in a case that no
run of the bench can reach. Three invert the reset values that ``lane_fec_correct`` writes into its root lists
(``store_locator``, ``store_value``), which are only read under ``store_valid``. One holds the solver's
``decode_failed`` at 0, but every codeword that the solver flags also fails the parity residue. One corrupts the rx
copy of the skew buffer's read pointer, which only decides a full buffer, and a held lane is skipped long before that.
One holds the skew RAM's write clock gate open, which costs power only. One starts ``miss_count`` at 4, which is
cleared before the first lock unless the very first block after reset is a frame start. One leaves the first stage of
the core reset synchronizer unreset, so the lane leaves reset one cycle early, which no run shows at a port. At the
top the survivors are ``search_step[7]`` inverted, which changes no comparison with the last step, and one lane's
``comp_slot`` held at 0, which the other three lanes of the deskewed link always raise in the same cycle.

The smaller partition was placed again (run 8): outline 137.81 x 46.98 um against 139.97 x 46.98 um, WNS +34.2 ps
against +29.1 ps at SS with ideal clocks, hold +20.0 ps, and ``make lane-check`` passes. The four changed modules were
also proved equal to their previous versions with Yosys (``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``,
``equiv_status -assert``), which reports unproven cells for a copy of ``lane_tx_pack`` with one wrong select.

Not run: gate-level simulation, and the top's synthesis and placement on the narrower partition, so the die figures
of the README are still those of run 7.

Partition survivors
-------------------

At commit 5c68f85 the partition still had the eight survivors above, against a bar of 26 of 30. Two of them are now
caught by rules that the specification states and the bench checks. The other six change nothing that the top's ports
can show, and five of them change no output of the partition at all. They are argued below and not counted.

The plan (Memories) now requires that a macro port's clock pulses only in cycles in which the port's enable is asserted.
The macro models of the bench stop the run at any other edge. With the skew RAM's write gate held open (mutant 16) every
run stops at the first rx edge::

    [1000000] %Error: fakeregfile_64x64.v:26: Assertion failed in lttpr_tb.dut.u_lane_0.u_skew_buffer.u_skew_ram.u_macro: write clock edge without a write

The other three clock checks failed in the same way on a scratch copy of the RTL with the skew RAM's read gate, or one
of the frame RAM's gates, held open.

The new ``overflow`` run drives link A's rx clock 2% fast, with no skew between its lanes and no CBs from its source, so
each skew buffer gains one block every 330 cycles. The plan (Skew buffer capacity) now states that no overflow alarm is
raised while a buffer holds fewer than 31 blocks, and that an unskewed lane holds at most 5 blocks. The link must
therefore go down between (31 - 5) x 330 = 8,580 and 32 x 330 + 20 = 10,580 cycles after the clock change. The RTL went
down after 9,802 cycles. With the rx copy of the read pointer corrupted (mutant 7) the write side saw a full buffer at
about 17 blocks::

    ERROR at 7363.5 ns: link A goes down 5041 cycles after its rx clock ran fast, before its buffers can be full

The run then requires the link to deskew again within 400 cycles (it took 106), a fill alarm in ``COUNT_N_3`` and
``IRQ_STATUS``, no lock loss counted, and correct frames after a disable and an enable. Each of these checks failed on a
scratch copy of the RTL with one fault: overflow never detected (frames differ, and the link was still up after 10,580
cycles), no release after the first deskew, fill alarms not counted, an overflow counted as a lock loss.

The interface now also says what follows an overflow. The link deskews again with full buffers, so every block discarded
while a lane holds or sends raises the alarm again. At the nominal rx rate the RTL came up ten times and went down again
nine of them, over about 1,700 cycles, before it stayed up. The run therefore disables the link and enables it again
before it sends traffic.

Both additions pass all eleven runs on the RTL from zero, all-ones and random initial values
(``+verilator+rand+reset+0``, ``1`` and ``2`` at seed 1, random values at seeds 2 to 4). The ``overflow`` run also
passes at seeds 1 to 8 from all three starts. It adds about 16 us of simulated time, under a second of CPU.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - All modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - ``lttpr_lane``
     - 5c68f85
     - 22 caught, 1 equivalent
     - 18 caught, 1 equivalent
   * - ``lttpr_lane``
     - 658f146
     - 24 caught, 1 equivalent
     - 18 caught, 1 equivalent
   * - ``lttpr``
     - 5c68f85
     - 27 caught
     - 20 caught, 3 equivalent
   * - ``lttpr``
     - 658f146
     - 27 caught
     - 20 caught, 3 equivalent

The top meets both bars before and after, with the same draw. Its survivors are ``search_step[7]`` inverted in one
partition, the training generator of link B blind to a forwarded frame start in the cycle it arrives, and the buffer
reset synchronizer of lane 6 held out of reset. The partition still misses the first bar with 24 of 30. The six
survivors left are these.

Reset value of ``miss_count`` at 4 (survivor 17, and control survivor 105, which also clears the count at acquisition).
Every block that reaches the distance stage without block lock clears the count, and block lock takes 16 blocks after
any reset, so the count is 0 before anything can read it. A frame start as the first block after a reset cannot reach
it, because frame lock needs block lock first. Neither mutant changes an output of ``lane_rx_align``.

``decode_failed`` held at 0 (survivor 5). The solver flags a codeword only when S0 and S1 are 0 and S2 or S3 is not. Its
residue then stays nonzero whatever roots the search finds, since one root would need e = S0 = 0 and two roots would
need equal locators. The parity check fails the codeword anyway, with the same event, count and kept parity.

Reset values of the root lists (survivors 19, 20 and 26, which invert two data bits and one address bit of the reset
writes of ``store_locator`` and ``store_value``). Both lists are copied into ``root_locator`` and ``root_value`` for
every root slot, but ``lane_fec_parity`` adds an entry's products into the residue only where ``root_valid`` is set, and
the correction reads ``store_value`` only under ``store_valid``. The same reset clears ``store_valid``, which is set
again only together with a new write of both lists.

First stage of the core reset synchronizer never reset (survivor 12). The partition's core side leaves reset one cycle
early. The check applies the mutant to all eight partitions, so the lanes stay in step with each other, and only their
block-time cadence moves by one cycle against the top's logic. Nothing at the top's ports has a stated cycle relation to
a lane's reset release. The release follows a configuration write through the APB handshake, and everything that a lane
shows after it waits for received blocks. In the ``train`` run the bench found link B up and checked 1,085 cycles after
its enable instead of 1,244, a time that the specification leaves free. The release latency could be checked exactly
only at the partition's own ports, by a bench that the project does not have.

Not run: gate-level simulation with the new macro checks, and the ``gatesim`` and ``coverage`` checks at either level.

Draw after the rx gate change
-----------------------------

The rx gate change of ``lane_control`` (commit c8a549a) moved the draw, since the draw follows each expression's
text. The first core reset synchronizer stage left it. On commit c723954 the partition catches 25 of 30 over all modules,
with one more proved equivalent by the check, and passes the control bar. The five survivors are 5, 17, 19, 20 and 26,
each argued above as changing no output of the partition, and control survivors 102 and 105. The bar of 26 is missed by
one mutant that no test can show, so the miss stays in ``signoff/pending``::

    OPEN  mutants      1 of 2 items passed, 257 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
