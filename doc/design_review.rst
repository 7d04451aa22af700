Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it. Each
row gives the failing case that was shown, its severity, the fix now in the plan, and the testbench run (``+test=NAME``
of ``tb/lttpr_tb.sv``) or flow run that covers it. The state column says whether that run has been seen to pass, and
on which commit or on which run of the table in Runs.

.. list-table::
   :header-rows: 1
   :widths: 3 28 6 28 22 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 1
     - With 16 blocks of accepted skew and frame starts every 24 blocks, hunting that starts between two copies of a
       frame start leaves one lane holding frame k and another frame k+1, and the link is released a frame apart.
     - serious
     - Skew capped at 11 blocks (72.6 cycles). A lane held for more than 75 cycles without release is told to skip to
       its next frame start.
     - ``skew``: skew at the limit with the lock phase swept over a whole frame; ``skewlimit`` of
       ``make protocol-runs`` (11 blocks with each lane on its own rx phase, enables spread over a frame)
     - ``skew`` passes (a6e6598); ``skewlimit`` passes (f2f2e31)
   * - 2
     - Frame starts and CBs recognized on uncorrected data: an error in a frame-start block or a CB loses the frame
       or leaves one lane a block behind for good.
     - serious
     - Frame lock by position. Boundary blocks classified by the nearer of two complementary 128-bit codes, a miss
       counted only beyond distance 32, four misses to lose lock. The CB slot decided by the majority of the link.
     - ``workload`` (errors in frame-start blocks and CBs), ``cbcorrupt``
     - passes (a6e6598)
   * - 3
     - Compensation from the highest fill lets every fill climb to the drop threshold at +300 ppm, about 314 cycles of
       latency against 220.
     - serious
     - Add and drop steer the lowest fill into a band one block above the minimum. The highest fill only raises an
       alarm.
     - ``ppm`` (latency at +300 and -300 ppm, with and without skew), ``workload``
     - passes, 206 cycles in workload, 214 in ``ppm`` and 215 in ``cbcorrupt``, the highest (runs 39, 41 and 43)
   * - 4
     - The core end of the counter handshake sat behind a link gate, so with both links idle a counter read never
       completes and the bus hangs.
     - serious
     - Link control, counters and the core end of every handshake run on the ungated root clock.
     - ``idle``, ``apb`` (counter reads and configuration writes with both links disabled)
     - passes (a6e6598)
   * - 5
     - A disabled link kept stale state behind closed gates, and synchronous resets could not reach it.
     - serious
     - A disabled link is held in reset. Gates stay open for the 16-cycle reset, then close. Every gate is open while
       its domain's reset is asserted.
     - ``enable`` (disable and enable in mid-traffic), ``resets``, the four-state simulation after reset
       (``make reset-sim``)
     - bench runs pass (a6e6598), ``make reset-sim`` passes with 0 of 119 outputs unknown (f17fc87) and with its rx
       cases (d96f9ea)
   * - 6
     - A counter read in flight when ``core_rst_n`` asserts hangs for the reset and then returns the previous
       snapshot for every later read.
     - serious
     - Each main reset is synchronized into the other domain and returns both ends of every handshake to idle. A
       pending access ends with ``apb_pslverr``.
     - ``resets`` (each reset in every cycle of a pending handshake, access in the first cycle after it)
     - passes (a6e6598)
   * - 7
     - With both clocks running every cycle, each SRAM draws about 5.4 mW, far above the 1.5 mW of the IR budget.
     - serious
     - Each SRAM wrapper gates its macro's clocks per access.
     - sign-off power run of the partition (``macro_power_mw``) and the IR runs of both levels
     - met: 1.57 and 1.60 mW per SRAM in the workload, IR 0.43% in the partition (run 18) and 1.27% at the top
       (run 20)
   * - 8
     - An unframed training pattern is never released by deskew and overflows the skew buffer.
     - serious
     - Training patterns are framed like data, with a PRBS-31 payload and no parity, and pass with FEC off.
     - ``train`` (both links, pattern errors injected and counted)
     - passes (a6e6598)
   * - 9
     - Frame N+1's first Chien results arrive before frame N's parity leaves, so one result set corrupts the parity
       decision.
     - minor
     - Two result sets, one per frame slot.
     - ``cbcorrupt`` (back-to-back frames with errors near both ends), ``workload``
     - passes (a6e6598)
   * - 10
     - A CB is 16.5 bytes, so the next frame is 4 bits off the byte grid.
     - minor
     - CBs travel as a tag and are inserted by the output packer on 4-bit boundaries.
     - every run that passes or adds a CB (``workload``, ``ppm``)
     - passes (a6e6598)
   * - 11
     - One training unit shared by both links cannot sit behind per-link gates.
     - minor
     - Training generator and checker per link, counters on the root.
     - ``train`` (link A idle while link B trains)
     - passes (a6e6598)
   * - 12
     - The SRAMs had no aging derate in the SDC fragment.
     - minor
     - Late 1.155 and early 0.90 on the SRAMs, written by the long-life script.
     - ``signoff`` timing (``sdc``) and the floorplan and settings check
     - early sdc check passes on both levels (a6e6598), and timing passes in the whole sign-off of runs 18 and 20
   * - 13
     - With odd P a loop needs one of two constants, and P = 5 does not divide 396.
     - minor
     - P = 6 chosen (Plan, Decoder). Odd P needs a two-constant select in each loop.
     - synthesis at P = 6 and the single-cycle loop paths in routed timing
     - met: partition sign-off setup +34.5 ps at SS (run 18)
   * - 14
     - "Flush or 14 um" cannot hold north to south for the frame RAM in a 45 um partition, and 45 um is not a whole
       number of rows.
     - minor
     - The rule applies along the rows, and the partition height is a whole number of 0.27 um rows.
     - the floorplan and settings check
     - partition check passes (run 7)
   * - 15
     - An SRAM's pins are all on one edge, away from either its writer or its reader.
     - minor
     - Each SRAM faces the logic that uses it most, and the far-side path gets a register stage.
     - placed timing of the SRAM paths
     - met in placed timing of the partition (run 7)
   * - 16
     - One timing model serves eight partitions whose trunks, unbalanced, would differ by about 160 um, or roughly 45
       to 65 ps at SS (estimate). The model also adds the port's driving cell. The plan as reviewed gave 150 um and
       40 to 60 ps.
     - minor
     - Trunks balanced to the longest. Timing models written one corner per session from an SDC without
       ``set_driving_cell``.
     - flat timing of the hierarchy at SS and FF
     - met: eight trunks within 12.2 ps at the clock-tree stage (run 20). Flat timing of runs 18 and 20 gives
       +11.0 ps of setup at SS and +8.2 ps of hold at FF in func, and +19.6 and +8.2 ps in shift.
   * - 17
     - Case analysis on ``scan_en`` in the flow hides shift hold paths through clock gates from repair.
     - minor
     - The flow repairs with one SDC that leaves ``scan_en`` and ``scan_mode`` free.
     - ``signoff`` timing in mode ``shift`` and the scan shift simulation, ``make exceptions``
     - passes (runs 18 and 20). The shift timing of runs 11 and 12 held ``scan_en`` at 1, which in sta and OpenROAD
       stops the clock at every clock gate, and the flow SDC's crossing exceptions hid the scan controls' hold checks
       into ``rx_clk`` and ``pclk``. Both SDCs were narrowed in d9e6baa, and the flow SDCs' setup bound from
       ``scan_en`` and ``scan_mode`` is the shift window since 88281ef. Shift passes sign-off at both levels in runs
       18 and 20 (+19.6 ps of setup and +11.8 ps of hold at the top), and all 35 chains shift.
   * - 18
     - The top's RX ports connect straight to partition pins with no room for a port buffer.
     - minor
     - A column of rows about 3 um wide along the west edge holds the RX port buffers.
     - ``signoff`` electrical check at the top
     - passes (run 20): no pin over 120 ps at either edge
   * - 19
     - Forney for t = 2 needs the inverse of L1, and the single-error case another inverse.
     - minor
     - Parallel inverters in ``lane_fec_solve``.
     - ``errors`` and ``workload`` (0 to 3 errors per codeword), the reference model's tests, the latency figure
     - passes (a6e6598)

Second review
-------------

A second reading of the plan against the requirements gave the cases below. Rows 20 to 23 held and were fixed in the
design and the specification. Row 24 did not hold for the floorplan as built, and a check now holds it. Row 25 was
found by the sign-off gate simulation, which repeats each run with other seeds.

.. list-table::
   :header-rows: 1
   :widths: 3 28 6 28 22 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 20
     - A link trains with FEC off, since training frames carry no parity. Turning FEC on, or leaving the training
       generator for forwarded data, was only possible through a disable, which drives zeros for hundreds of cycles
       and makes the sink ask for training again.
     - serious
     - ``FEC_ENABLE_x`` is taken per frame as its frame start enters the decoder, in all four lanes at the same
       frame. While the link is up the training generator follows the forwarded framing, and ``TRAIN_GEN_x``
       switches at a forwarded frame start.
     - ``train`` (both changes while the link runs, framing and CB positions checked downstream), ``enable``
     - passes (4f774b1)
   * - 21
     - ``core_rst_n`` asserted into the running pclk domain, or ``presetn`` into the core, feeds synchronous-reset
       flops directly, so one flop of a handshake can take the reset an edge before another, and an access can hang.
     - serious
     - Each reset that enters a running domain passes a two-stage synchronizer on assertion and release, and its
       source holds it until that domain acknowledges (``cdc_reset``).
     - ``resets``: core reset in 11 phases of pclk and presetn in 10 phases of core_clk, pulses down to 0.6 ns, with
       an access pending
     - passes (4f774b1)
   * - 22
     - With a lane's rx clock stopped through a disable and enable, the rx side keeps its old write pointer and the
       core side reads stale entries after the enable.
     - serious
     - The sequences count core cycles only, and the core side of the skew buffer stays in reset until the rx side
       has left reset, seen through a synchronizer.
     - ``enable``: rx clock stopped at a random phase, link disabled and enabled before it returns
     - passes (4f774b1)
   * - 23
     - A CB added at a slot that already holds the source's CB sends two CBs in a row, which a following retimer of
       this design takes as a missed frame start.
     - serious
     - An add is made only at a slot that holds a frame start with no CB before it, and only while every lane has
       the slot's block in its buffer as the slot is announced. A lowest fill of 0 at a slot deskews the link, and
       the band of 2 to 3 blocks keeps normal service above it.
     - ``ppm``: source CBs placed where an add falls due; every run fails on two CBs in a row. ``cbslot`` and
       ``rxstop`` of ``make protocol-runs``: the far end's CB arriving as its slot is announced, at 600 ppm, and a
       link's rx clocks stopped after a frame
     - ``ppm`` passes (4f774b1); ``cbslot`` and ``rxstop`` pass (f2f2e31)
   * - 24
     - Row segments beside the partitions in the 3 um RX column were said to get no well taps.
     - serious
     - Did not hold: the top floorplan gives every row segment end taps. The floorplan check now fails on any row
       segment without a tap, and was seen to fail with the column's taps removed.
     - ``make top-check``
     - passes (run 10)
   * - 25
     - After a lane's buffer runs empty, the four lanes resume at their own skews while the link stays up, and their
       next frame starts come out up to the skew apart.
     - serious
     - The link deskews again after any lane's fill alarm, as after a lock loss.
     - ``errors`` with seeds 1 to 20 (its rx clock stop empties link B's buffers)
     - passes (4f774b1)

The idle-power measurement after RTL freeze showed that a disabled lane's rx clock kept running (row 26). The change
that stops it was reviewed in the same way before its RTL was written, by working the cases of rows 22 and 5 through
the new sequence. Rows 27 to 30 are what that review found.

.. list-table::
   :header-rows: 1
   :widths: 3 28 6 28 22 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 26
     - A disabled link holds its lanes in reset, and each rx gate was held open while its reset was asserted, so
       the rx registers and rx clock tree of every disabled lane switched at 1 GHz. Idle power was 17.77% of the
       workload's (runs 11 and 12).
     - serious
     - The link control drops the rx gate enable eight cycles into the disable sequence, while the partition clock
       still runs. The lane takes the enable in reset, and its rx gate closes a few rx cycles later. The enable
       rises again at the start of the enable sequence, 16 cycles before the reset is released.
     - ``make reset-sim`` (no gated rx edge later than 9 core plus 4 rx cycles after a disable starts),
       ``make idle-power``
     - ``make reset-sim`` passes (d96f9ea). The rx gate check (``make rx-gate-quiet``) counted 3,696 edges in the
       ``enable`` run on b204cf8 and none in ``idle``. Those edges belong to real enable sequences in the
       testbench's ``presetn`` trials, which enabled the links without recording it, so the check took them for a
       disabled link. With the testbench corrected, both pass on runs 18 and 20 (0 edges), and the idle ratio is
       5.74% against 15% (runs 18 and 20, run record Release rebuild).
   * - 27
     - With a lane's rx clock stopped from power-up until after the first enable has released the lane, the gate's
       own flops can start closed, the rx reset is released on the second rx edge, and no rx register ever sees its
       reset.
     - serious
     - The rx reset passes four stages, and the rx gate is held open while the last two release it, so at least
       one gated edge carries the reset.
     - ``rxstart`` (one lane's rx clock absent from power-up through two enables, and again through a core
       reset), from zero, all-ones and random initial values
     - passes (d96f9ea); a two-stage draft failed 8 of 100 random starts
   * - 28
     - A counter that kept the gate open for three rx cycles after the enable dropped was never cleared if rx_clk
       started after the core reset with the link disabled, so the gate enable stayed unknown in a four-state
       simulation.
     - minor
     - No counter. The gate follows the synchronized enable and the release window only, and the enable's
       synchronizer is unreset so that it carries the enable during reset.
     - ``make reset-sim`` (case ``rxlate``: rx clock started after the reset with the link disabled)
     - passes (d96f9ea); a counter-based gate left the gate unknown
   * - 29
     - A disable during the enable sequence waited for the sequence to end, so the lanes' reset pin rose for one
       cycle and the rx gates closed up to 34 cycles after the disable. Only ``presetn`` can meet the sequence,
       since a register write reaches the link control 60 core cycles after the one before.
     - minor
     - A disable ends the enable sequence at once, and the disable sequence runs in full.
     - ``enable`` (``presetn`` at 19 delays over the enable sequence), ``make reset-sim`` (case ``abort``)
     - passes (d96f9ea)
   * - 30
     - The plan said that every rx gate is held open while its domain is in reset, and that a domain in reset takes
       no input. Both were made false by the change, and the idle list omitted the rx flops left on the ungated
       clock.
     - minor
     - The plan states the release window, names ``config_rx_clock_enable`` as the one input taken in reset, and
       lists the seven ungated rx flops of each lane.
     - none (text)
     - done

Release 1.1
-----------

After release 1.0 a link was seen to go down and come up again many times after one skew buffer overflow (row 31).
The change that restarts the link was reviewed against the plan before its RTL was written, in ordinary operation, at
the limits of rate and skew, at mode changes, and against the latency and timing budgets. Rows 32 to 36 are what that
review found. The change adds no stage to the datapath and no cycle to the latency table. Its one new path, the
registered restart request from each link control to the sequencer, runs on the ungated root clock.

.. list-table::
   :header-rows: 1
   :widths: 3 28 6 28 22 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 31
     - After one overflow the link deskewed again on full buffers that held streams with blocks missing. At the
       nominal rate it came up ten times and went down nine over about 1,700 cycles, each time setting the link-down
       and link-up bits.
     - serious
     - An alarm from a lane that reports more than 16 blocks is an overflow, and the link is restarted through its
       enable sequence with the gates open and no register write.
     - ``overflow`` (one link-down, one link-up within 2,300 cycles, frames correct after it, no register write)
     - passes (14cb65c, 1,150 to 1,320 cycles over seeds 1 to 3); fails on release 1.0, where the link went down
       11 times
   * - 32
     - A lane that overflowed while its link was already down after another lane's lock loss started no restart,
       and the link could be released on the broken stream with one lane 11 blocks out of step, which nothing
       detects.
     - serious
     - The restart is taken while the link is enabled, up or not. The sequencer takes it only from a running link,
       so overflows of several lanes give one restart.
     - ``overflow`` (an overflow while the link is down after an underflow)
     - passes (14cb65c); fails with the restart taken only from an up link
   * - 33
     - The bound's deskew row assumes that one time-out brings the lanes together. At exactly 11 blocks of skew the
       hold starts of the first and last lane can lie up to 75 cycles apart, against a 73-cycle window.
     - serious
     - A lane asserts ``deskew_held`` in the cycle in which its hold fill is reached, not at a block tick, and the
       hold limit is 75 cycles. The plan derives both the limit and the window from the spread of hold starts.
     - ``skew`` (11 blocks at a random bit offset for each seed), ``overflow``, ``skewlimit`` of
       ``make protocol-runs`` (each lane on its own rx phase), ``make recovery-sweep``
     - ``skewlimit`` passes (f2f2e31)
   * - 34
     - The bound was stated without its conditions, and the documents counted it from three different cycles.
     - minor
     - The interface and the plan name the conditions (rx clocks within 300 ppm, error-free headers and frame starts,
       CBs only from the far end) and count from the cycle in which the alarm leaves the lane.
     - none (text)
     - done
   * - 35
     - The counting rows said that other lanes count no alarm and that no lock loss or decoder event is counted,
       while events in the four cycles before the reset are counted as at any time.
     - minor
     - One row gives the window for every lane event, and the decoder row says which dropped frames are counted.
     - ``overflow`` (counter and interrupt checks after the recovery)
     - passes (14cb65c); fails with an alarm counted twice
   * - 36
     - No outcome was given for ``presetn`` during a recovery, for the pattern checker and the training generator
       across a restart, and two sentences on writes inside a sequence no longer held.
     - minor
     - Rows for ``presetn``, ``COUNT_N_4`` and ``tx_data_N`` added, and the sentences limited to the enable and
       disable sequences.
     - ``overflow`` (``presetn`` during a recovery)
     - passes (14cb65c); fails with ``IRQ_STATUS`` kept through ``presetn``

Release 1.2
-----------

Release 1.2 lays out release 1.1's RTL afresh at both levels and adds groups of spare cells, a planned trunk in the
partition's clock tree and a change to the top's status output paths. The spare-cell plan and the changes to the
stages were reviewed before layout in the same way, by a reviewer who had no part in them (rows 37 to 42), and the
trunk and status changes once more by a second one (rows 43 to 45).

.. list-table::
   :header-rows: 1
   :widths: 3 28 6 28 22 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 37
     - The reach of 36 um took the wire as a lumped capacitance. With the wire's resistance and the edge taken at the
       load, NAND2x1 reaches 34 um at the platform's mean signal estimate and 31 um on M2, and the placed partition
       already had cells 31.6 and 33.5 um from their nearest NAND2 and OAI21.
     - serious
     - The reach is taken on M2 as a ladder of 20 segments, at the load pin (31 um). The partition's groups stand
       in two rows of five and the top's strip holds 18 groups, so that the farthest cell lies about 27 to 29 um
       from its group after legalization.
     - ``make spare-reach``; ``make lane-spares top-spares`` on the final DEFs
     - reach 31 um (73031f2); spacing passes on the placed 1.1 databases at 26.8 and 28.8 um
   * - 38
     - A spare flop in the top's RX column could only be clocked from a leaf in the strip about 140 um away, where a
       BUFx12f stub gives 179.5 ps of slew at the flop's clock pin against 60 ps.
     - minor
     - The RX column's groups hold no flops. The spare check measures the flop kinds over the cells within the reach
       of a register, and lets a group with no register within reach hold no flops.
     - ``make top-spares``
     - passes on the placed 1.1 top with spares (73031f2)
   * - 39
     - Only the last tie net of each group and value was marked ``dont_touch`` (16 of 48 in the partition), so
       repair could buffer the others; and a fix cannot take an input off a tie net while the spare is
       ``dont_touch`` (ODB-0370).
     - minor
     - Every tie net is marked. A fix clears the mark on the spares and nets it uses (Integration, Spare cells
       and metal fixes).
     - the spares stage; the metal-only ECO trial
     - stage fixed (73031f2); the trial clears the mark on what it uses (run 37)
   * - 40
     - A spare flop used by a fix with ``SE`` and ``SI`` left tied would be a register off every chain, against
       full scan.
     - minor
     - A fix stitches a used spare flop into the nearest chain of its clock, with ``SE`` on ``scan_en``.
     - the metal-only ECO trial, scan shift on its database
     - the trial's flop entered chain 34, and 35 of 35 chains shifted on a copy with the tie nets renamed (run 37)
   * - 41
     - The README and the integration notes still described release 1.1's build (``make eco``,
       ``make own-checks-1.0``, ``eco/``) and said that the partition keeps its 1.0 views.
     - minor
     - Both describe release 1.2 and say that releases 1.0 and 1.1 are built from checkouts of 484b698 and 8953d22.
     - none (text)
     - done
   * - 42
     - The plan's Releases section said nothing of how a later fix is made on release 1.2.
     - minor
     - Releases names the metal-only ECO stage, its start database, its ``[frozen]`` table and its trial.
     - the metal-only ECO trial's sign-off run
     - text done; ``frozen`` and ``equiv`` of the trial passed only on copies with the tie nets renamed (run 37),
       and its whole sign-off was not run
   * - 43
     - The gate bank's region took every cell matching ``u_core_reset_pclk/*``, so the synchronizer and the gates of
       the crossing's pclk end were split 200 um apart: on the placed top, 11 repair buffers stood between
       ``u_hold_sync``'s two stages, whose path took 426 ps at SS against 182 ps in the other crossing.
     - minor
     - The gate bank's region takes no cell that shares a net with a pclk register or a cell of the register file's
       region, and no cell already in a region.
     - ``make top-place``; the synchronizer spacing on the placed top
     - fixed after the rebuild of runs 33 and 34 (3c82762), and the gate that 3c82762 moved north by mistake put
       back by 8bfcd50; built in runs 38 to 40
   * - 44
     - The trunk move in the partition's clock-tree stage kept clear of locked cells and other trunk cells only, and
       put two rx clock buffers onto spare group 0, whose legalization moved five spares by up to 0.54 um.
     - minor
     - The move treats the spares as occupied.
     - ``make lane-spares``
     - fixed after the rebuild (3c82762); built in runs 38 to 40, and the spare check passes on them
   * - 45
     - The plan's port budgets still took the farthest partition pin to lie about 81 um from its link's units, while
       link B's ``status_frame_lock`` registers now sit under the north pins, 427.6 ps of flight at SS from partition
       7's pin, against the 700 ps budget (+292.9 ps at the clock-tree stage).
     - minor
     - The derivation in Port budgets names the status region.
     - sign-off timing of the top
     - text done; the top of release 1.2 meets its timing at sign-off (run 40)

Release 1.3
-----------

Release 1.3 mends four faults of release 1.2's frame lock, compensation and training generator, each shown on an
input that the specification allows (rows 46 to 49). The mended plan was then reviewed by a reviewer who had no part
in it and got only the requirements and the plan, and rows 50 to 53 are the faults that the review showed.

.. list-table::
   :header-rows: 1
   :widths: 3 28 6 28 22 13

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - 46
     - After a drop, the block sent in the CB's block time was classified by each lane's own copy. A weak copy of a
       second CB was sent as a frame start on one lane (lanes out of step, fill alarm, two failed codewords), and a
       frame start that one lane read as a CB was sent as a CB there, which started a new deskew at every such slot.
     - serious
     - The lanes report the kind of the block behind the slot's block on ``comp_next_cb``. Only the last CB of a run
       is dropped, by the link's majority, and every lane sends the block behind it as a frame start.
     - ``cbdrop`` and ``fsdrop`` of ``make protocol-runs``
     - both pass (11ab8e4), both fail on 0a0baa7
   * - 47
     - A lane told to skip, or timed out, held at a CB corrupted into a weak frame start, which frame lock tags as a
       frame start like the true one right behind it. It was released a block ahead of the other lanes, raised a fill
       alarm and started a new deskew at every later hold.
     - serious
     - The read side takes a frame start tag followed by another one for a CB, and neither hunts nor holds there.
     - ``holdweak`` of ``make protocol-runs`` (a skip and a time-out)
     - passes (11ab8e4), fails on 0a0baa7
   * - 48
     - The frame start taken right after a weak one did not end the run of misses, so four weak CBs before clean frame
       starts ended frame lock.
     - serious
     - That frame start clears the miss count.
     - ``weakrun`` of ``make protocol-runs``
     - passes (11ab8e4), fails on 0a0baa7
   * - 49
     - A training generator that followed forwarded frames for more than 16 frames since its last CB sent its own CB
       at once when the link went down, inside the frame in flight.
     - minor
     - The generator sends its own CB only at a frame boundary, after the frame in flight when more than 16 frames
       have passed.
     - ``traindown`` of ``make protocol-runs``
     - passes (11ab8e4), fails on 0a0baa7
   * - 50
     - A lane told to skip, or timed out, met the first CB of a run corrupted into a weak frame start. Frame lock tags
       it as a frame start and the clean CB behind it as a CB, so the rule of row 47 did not apply, and the lane held at
       the weak block, two blocks ahead of the other lanes.
     - serious
     - A frame start tag followed by any boundary tag, a frame start or a CB, is taken for a CB, since a true frame
       start is followed by a data block.
     - ``holdweak`` of ``make protocol-runs`` (a skip and a time-out at runs of two and three CBs)
     - passes (a4ffba3), fails on f48ae21
   * - 51
     - The interface said that the retimed stream never holds two CBs in a row, which a run of CBs from the source,
       passed at a low fill, contradicts.
     - minor
     - The interface and the plan say that an add never puts a CB next to another, and that CBs stand in a row only
       where the source sent a run.
     - none (text)
     - done
   * - 52
     - The interface lowered ``comp_slot`` after the slot's block time and raised it in the cycle after the block time
       before the next slot, so two slots in a row read as one high stretch, against the single low cycle that the
       plan relies on.
     - minor
     - ``comp_slot`` is low in the cycle of the slot's block time, which gives back-to-back slots a single low cycle.
     - ``cbslot``, ``cbweak`` and ``cbdrop`` (runs of CBs)
     - text done; the RTL was already so
   * - 53
     - The generator's own CB "after the 16th frame, or after the frame in flight when more than 16 have passed" left
       open the case of 16 frames sent and a seventeenth in flight, after a dropped CB.
     - minor
     - The own CB comes at the first frame boundary at which at least 16 frames have been sent since the last CB.
     - ``traindown`` (28 frames since the last CB)
     - text done; the case of exactly 16 and one in flight was not run
