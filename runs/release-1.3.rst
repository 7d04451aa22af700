Release 1.3
===========

Release 1.3 mends four defects of frame lock, compensation and the training generator, shown on inputs that the
specification allows at rated clocks, and lays out both levels afresh with the mended RTL (runs 41 and 42).

Defects
-------

After a drop, the block sent in the dropped CB's block time was classified by each lane's own copy, so the link
control's majority covered only the slot's own block. With runs of two CBs and lane 2's copy of the second CB read as
a weak frame start, a drop at the first CB made lane 2 send its copy as a frame start while the other lanes sent a CB.
The lanes' ``comp_slot`` then disagreed, and lane 2 raised a fill alarm at block 1 where the true frame start stood.
A frame start that one lane read as a CB (distance 64 to 127) was sent as a CB after a drop, and that lane then
announced a slot at every block time, so the link deskewed again at each such drop.

Frame lock tags a CB corrupted into a weak frame start as a frame start, and the clean frame start right behind it as
well. The read side acted on its own tags when it hunted, when it held and at the slot after a skip, so a lane told to
skip, or timed out, held at the weak CB. It was released with the other lanes, which held at the true frame start,
and raised a fill alarm 12 cycles later.

The frame start taken behind a weak one did not clear the miss count, so four weak CBs, each before a clean frame
start, ended frame lock with block lock still held.

The training generator set its CB flag at the end of the 16th counted frame and cleared it only with a CB. While it
followed forwarded framing with more than 16 frames since its last CB, the flag stayed set, and when the link went
down the generator sent its own CB at once, inside the frame in flight.

Mends
-----

All four are in commit 11ab8e4.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
   * - ``lane_skew_read``, ``lttpr_lane``
     - new output ``comp_next_cb``, the kind of the block behind the slot's block, registered like ``comp_slot_cb``;
       a frame start tag followed by another one is taken for a CB, so the lane neither hunts nor holds there; a drop
       sends the block behind the CB as a frame start
   * - ``lttpr_link_control``
     - a drop only where the majority of ``comp_next_cb`` says that the block behind the CB is not a CB, so only the
       last CB of a run is dropped; ``cb_before`` set only after a pass as a CB or an add
   * - ``lane_rx_align``
     - the frame start taken behind a weak one clears the miss count
   * - ``lttpr_train_gen``
     - the own CB is sent only at block 0, after the frame in flight

Five runs of ``make protocol-runs`` cover the cases: ``cbdrop`` (a drop at a run of CBs whose second copy on lane 2 is
weak, rx clocks 600 ppm fast, started once the lowest fill stays above 3), ``fsdrop`` (a drop before a frame start
that lane 1 reads as a CB), ``holdweak`` (a skip after a short rx clock stop, and a time-out after lane 5 loses frame
lock, each with lane 6 meeting a weak CB and the true frame start behind it), ``weakrun`` (ten weak CBs in a row on
lane 6 before clean frame starts) and ``traindown`` (link A training with no CB from the far end for 28 frames, then
down at block 8 of a frame). Each was built with the RTL of 0a0baa7 and with the RTL of 11ab8e4, on the testbench of
this release (Verilator, the options of ``make protocol-runs``)::

    cbdrop     ERROR at 21905.5 ns: link A goes down unexpectedly
    fsdrop     ERROR at 14018.5 ns: link A goes down unexpectedly
    holdweak   ERROR at 5394.5 ns: link B goes down 2 times after a skip with a weak CB on lane 6
               ERROR at 5693.3 ns: COUNT_6_3 is 1 after a skip with a weak CB on lane 6
    weakrun    ERROR at 2255.5 ns: link B shows lane frame lock 1011
    traindown  ERROR at 4574.5 ns: tx lane 0: control block at distance 128 as block 9 of a frame

and with the mended RTL::

    cbdrop     [22251 ns] link A drops a CB of the run before frame 138
    fsdrop     [14351 ns] link A drops the CB before frame 87
    holdweak   [8543 ns] link B up again after a time-out with a weak CB on lane 6 after frame 37, 3 deskew time-outs
    traindown  [4563 ns] link A down at block 8 of a tx frame, 28 frames after the last CB

``cbdrop``, ``fsdrop`` and ``traindown`` were also run at ``+variant=1`` to 5 (other rx phases), and ``holdweak`` and
``weakrun`` at Verilator seeds 1 to 3, with the same outcome on both RTLs. ``holdweak`` at ``+variant=1`` runs the
time-out trial first, and fails on the old RTL with ``link B goes down 2 times after a time-out``. The seven earlier
protocol runs and the twelve sign-off runs pass on the mended RTL.

A first ``cbdrop`` corrupted the second CB of every run from link-up. Near the drop threshold the lowest fill changes
from one block time to the next, so the drop sometimes fell at the last CB of a run, and the old RTL then passed at 2
of 5 rx phases. The run now sends no CB until the lowest fill has been above 3 for 200 cycles, read on the
partitions' ``fill_level``, so it needs ``PARTITION_PROBES``. A lane that loses frame lock while its link sends
discards the next frame start with the rest of its short frame, so in ``holdweak``'s lock-loss trial the other lanes
always time out, three times, on both RTLs. The skip trial therefore stops the rx clocks for 40 cycles instead.

The reference model follows: ``compensation_command`` takes the ``comp_next_cb`` bits, ``compensate`` sends the block
behind a drop as a frame start, ``hold_points`` leaves out a frame start that is followed by another, and
``frame_lock`` clears the misses at a frame start taken behind a weak one and flags the block that ends frame lock.
Each new model test fails on the model of 0a0baa7.

Layout (runs 41 and 42)
-----------------------

The partition gained one output port, so both levels were laid out again by ``make -k lane-final lane-views
top-final`` in a clean clone of 11ab8e4 with 12 threads, and signed off there by ``make -k signoff``, which rebuilt no
stage. The clone was then brought to the release's final commit, whose changes touch only the testbench, documents and
run records, and ``make -k signoff`` and ``make handoff`` ran again on the same databases. The figures below are
those of that second sign-off.

Sign-off of both levels gives SIGNOFF OPEN. The partition passes 27 checks and misses only its mutant bar, with the
same six survivors as in run 39 (24 of 30 against 26). The top passes 29 and misses only ``levels``, because of the
partition's verdict. Figures against release 1.2, at SS for setup and FF for hold::

    lttpr_lane  setup/func/SS  0.033575 ns  u_skew_buffer/read_pointer[0] to u_skew_ram/u_macro/raddr_in[5]
    lttpr_lane  hold/func/FF   0.005551 ns  u_fec_syndrome/ram_write_data[54] to u_frame_ram/u_macro/wdata_in[54]
    lttpr       setup/func/SS  0.008671 ns  u_link_control_b/fill[14] to u_link_control_b/status_link_up
    lttpr       hold/func/FF   0.005506 ns  scan_in[33] to u_counters/g_counter[8].value[7]/SI

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs 39 and 40)
     - Release 1.3 (runs 41 and 42)
   * - Partition setup at SS, hold at FF
     - +36.1, +7.6 ps
     - +33.6, +5.6 ps
   * - Top setup at SS, hold at FF
     - +4.0, +12.7 ps
     - +8.7, +5.5 ps
   * - Shift setup at SS, partition and top
     - +212.8, +183.6 ps
     - +226.3, +171.2 ps
   * - Flat timing, func setup at SS and hold at FF
     - +4.0, +7.6 ps
     - +8.7, +5.9 ps
   * - Standard cells at synthesis, partition and top
     - 21,875, 16,878
     - 21,874, 16,710
   * - Clock slew at register pins (TT), partition and top
     - 35.7, 27.8 ps
     - 41.5, 47.3 ps
   * - Clock-network slew at SS (own check), partition and top
     - 50.8, 48.1 ps
     - 45.8, 52.2 ps
   * - Trunk-layer share, partition and top
     - 95.5%, 94.2%
     - 95.5%, 93.9%
   * - Spares, partition and top
     - 300 (26.6 um), 366 (28.6 um)
     - 300 (26.7 um), 366 (28.7 um)
   * - Static IR drop, partition and top
     - 0.40%, 1.28%
     - 0.38%, 1.28%
   * - Idle power ratio
     - 5.78%
     - 5.85% (4.97 of 85.02 mW)
   * - Mutants, partition (all, control) and top
     - 24/30, 18/20; 27/30, 19/20
     - 24/30, 17/20; 27/30, 19/20
   * - Latency, workload and highest
     - 206, 215 cycles
     - 206, 215 cycles

The partition's new control survivor (96) inverts ``next_comp`` in ``comp_next_cb`` after a slot with no pop, which
follows an add or an idle block time. The sign-off bench makes no drop at such a slot, and the mutant was not run
against the protocol runs. Hold at FF has less margin than in release 1.2 at both levels. The top's worst hold path
starts at an input port, and the hand-off SDC reads it 1.45 ps more optimistically than sign-off (Integration,
Hand-off views). The top's worst setup path runs from link B's registered fill levels through the relock terms to
``status_link_up`` and was not traced further. The recovery sweep was not run again.

The partition's ``boundary`` survivor (22) was run against the twelve protocol runs with the term held at 0 in a copy
of the RTL, and all twelve pass, as they do on the RTL itself.

Weak first CB of a run
----------------------

A review of the mended plan, made after runs 41 and 42 by a reviewer who had no part in it, showed that a lane told to
skip, or timed out, still holds at the first CB of a run when its copy of that CB is a weak frame start. Frame lock
tags it as a frame start and the clean CB behind it as a CB, so the rule that needs two frame start tags in a row did
not apply. The read side now takes a frame start tag followed by any boundary tag for a CB. ``holdweak`` gained a skip
trial and a time-out trial at runs of two and three CBs with the weak copy on the first CB. Both fail with the RTL of
f48ae21 and pass with the changed RTL, at ``+variant=0`` to 3 and Verilator seeds 1 to 3::

    ERROR at 11380.5 ns: link B goes down 2 times after a skip with a weak first CB of a run of 2 on lane 6
    ERROR at 14858.5 ns: link B goes down 2 times after a time-out with a weak first CB of a run of 3 on lane 6

The two earlier trials still pass with both. In the old RTL's time-out trial with a run of three, the weak lane waits
about 60 cycles at its false hold before the last lane holds, against the 75-cycle limit, so a larger lane skew in
that trial would let it time out and stop showing the fault.

Layout of the widened rule (runs 43 and 44)
-------------------------------------------

The changed read side was laid out at both levels by ``make -k lane-final lane-views top-final`` in a clean clone
with the RTL of a4ffba3, 12 threads, and signed off by ``make -k signoff`` after the clone was brought to da900f5, with
no stage rebuilt. ``make handoff`` passed on the same databases, and a clean clone of da900f5 passed ``.ci/run`` with
an empty ``HOME`` and ``CI_CORES=4``. Both verdicts are those of runs 41 and 42, with the same six survivors.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 41 and 42
     - Runs 43 and 44
   * - Partition setup at SS, hold at FF
     - +33.6, +5.6 ps
     - +28.5, +8.1 ps
   * - Top setup at SS, hold at FF
     - +8.7, +5.5 ps
     - +15.5, +11.3 ps
   * - Flat timing, func setup at SS and hold at FF
     - +8.7, +5.9 ps
     - +16.7, +7.8 ps
   * - Clock-network slew at SS (own check), partition and top
     - 45.8, 52.2 ps
     - 44.3, 53.0 ps
   * - Trunk-layer share, partition and top
     - 95.5%, 93.9%
     - 94.8%, 94.1%
   * - Standard cells at synthesis, partition and top
     - 21,874, 16,710
     - 21,892, 16,710
   * - Idle power ratio
     - 5.85%
     - 5.88%

The top's worst setup at SS is the output ``scan_out[31]`` from partition 7's ``scan_out[3]`` (+15.5 ps), and its
worst register path runs from ``u_link_control_b/fill[18]`` to ``status_link_up`` (+16.7 ps). The hand-off SDC of
run 44 reads the same worst slacks as sign-off. The partition's boundary survivor was not run against the protocol
runs with this RTL.

