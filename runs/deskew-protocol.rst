Deskew and compensation protocol runs
=====================================

Five defects of the lane-to-link protocol were shown on inputs that the specification allows, at rated clocks. A
slot's compensation command was fixed from ``comp_slot_cb`` before the slot's block had reached the skew buffer, so
at 300 ppm the link added a CB next to the far end's CB, or passed a CB as a frame start and lost frames, and with a
link's rx clocks stopped it sent a CB and a zero block time in turn while staying up. A sending lane told to skip held
one block time late, so each new deskew added a block of fill and 6.6 cycles of latency. ``deskew_held`` rose only at
a block tick, so at 11 blocks of skew the hold starts lay up to 79 cycles apart against the 73-cycle limit, and some rx
phases timed out at every frame. After a bit slip a lane kept blocks written under its old framing and was released
on a stale frame start, a frame behind the other lanes. Finally, one lane's corrupted copy of a boundary block (a CB
read as a weak frame start with a CB behind it, or a frame start read as a CB) shifted that lane's own framing by a
block although the link's majority sent the slot correctly.

The mends, one commit each:

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 72d72a5
     - a lowest fill of 0 at a slot deskews the link and makes no add; minimum fill 2 blocks (add below 2, drop above 3)
   * - 3f0198a
     - ``deskew_held`` in the cycle in which the hold fill is reached; a sending lane told to skip holds at its next
       slot's frame start
   * - 12bdde8
     - hold limit 75 cycles, with the window argument of Plan, Deskew and compensation
   * - ab3d658
     - frame lock taken into the core; without it the read side flushes the buffer and asserts no hold; a release
       needs all four lanes' frame lock; a frame start or CB inside a frame ends that frame with a fill alarm
   * - c3718ff, 633538a
     - framing after a weak start (a control block behind it is a boundary block) and after a frame start taken for
       a CB (a data block at a miss distance behind it is block 1)

Seven runs of the top-level testbench cover the cases (``cbslot``, ``rxstop``, ``skiphold``, ``skewlimit``, ``slip``,
``cbweak``, ``fsweak``, in ``tb/lttpr_tb_deskew.svh``). The sign-off bench takes at most twelve runs and may not read
inside the design, while ``skiphold`` watches the partitions' ports. ``make protocol-runs`` therefore builds the
testbench with ``PARTITION_PROBES`` and runs the seven, and CI runs it. Each run was built once with the RTL of
157149b (before the mends) and the testbench of 149341e, and once at f2f2e31 and at 149341e (Verilator, ``make
protocol-runs``)::

    cbslot     ERROR at 11966.5 ns: tx lane 0: sends 2 CBs in a row before frame 72, where the source sent 1
    rxstop     ERROR at 6686.5 ns: link A still up 1000 cycles after its rx clocks stopped 3 words after frame 22
    skiphold   ERROR at 2889.5 ns: lane 4 told to skip holds 166 cycles after its last slot, after its stop slot (160)
    skewlimit  ERROR at 18473.5 ns: link B enabled at block 14 not up after 2300 cycles, lane lock 1111 for 1149 cycles
    slip       ERROR at 5789.5 ns: tx lanes 4 and 6 send frames 34 and 33 in one block time
    cbweak     ERROR at 2112.5 ns: link A goes down unexpectedly
    fsweak     ERROR at 1796.5 ns: link B goes down unexpectedly

.. list-table::
   :header-rows: 1

   * - Figure
     - 157149b
     - f2f2e31 and later
   * - protocol runs
     - 0 of 7 pass
     - 7 of 7 pass
   * - ``make recovery-sweep``, 144 recoveries at 5, 10.5 and 11 blocks of skew
     - 1,039 to 1,283 cycles (at eb7df97)
     - 1,010 to 1,295 cycles
   * - latency, ``workload``, ``ppm``, ``cbcorrupt`` (Verilator, all twelve bench runs pass)
     - 201, 209, 208 cycles
     - 207, 214, 215 cycles

The latency grows by about one block time (6.6 cycles), the minimum fill's second block, and stays within 220 cycles.
The sign-off figures of the new layout are in the run record Release 1.2.

Left open. ``skiphold`` allows a sending lane to hold by the end of its next slot's block time, 160 cycles after its
last slot, and the lanes hold at 159 and 160 cycles, so the run has no margin to spare. ``fsweak`` runs only at the
default ``FEC_BYTES`` of 6. The bounds in ``skewlimit`` (263 cycles from frame lock to link-up) and in ``rxstop`` (down
within 10 block times) were derived for the mended rules. The protocol runs are not part of sign-off's coverage,
mutant or gate-level checks.
