Requests that meet
==================

Interface, Requests that meet, gives the outcome wherever two requests can meet on one register, counter, interrupt
bit, link sequence or partition port. This record covers the checks added for its new rows, how each was seen to fail,
and the check of the quiet rx gates of a disabled link.

Checks in the testbench
-----------------------

A same-cycle outcome can only be seen at the ports if the testbench knows the cycle. The new ``meet`` run finds it for
the counters. Every frame of lane 0 carries one corrected symbol, so ``COUNT_0_0`` steps by one once per frame. The
testbench starts a counter read at a chosen offset from the frame start seen at ``tx_data_0`` and moves the ``pclk``
edges so that the setup phase ends exactly there. A binary search over reads finds, for each of the five phases of a
frame start within the 20-bit word, the first offset whose snapshot holds the increment. One cycle earlier the read
and the increment meet. A clear at that offset must lose the increment, and a clear one cycle earlier must keep it.
On the RTL of 3cae9bd the first offsets were::

    [9111 ns] reads and clears against an increment in 40 frames, first offsets holding it 66 66 67 66 66

For ``IRQ_STATUS``, bit 4 is written every other ``pclk`` cycle while ten frames of lane 1 fail. Each event must show on
``irq``, and an event that meets a clear keeps ``irq`` high for two samples instead of one::

    [12621 ns] IRQ_STATUS cleared every other pclk cycle: 10 of 10 events seen, 6 of them met a clear

The other checks need no search. Disabling both links in one write makes both link down events in one cycle. A
disabling write aimed five cycles after the counter offset puts link A's down event inside the crossing of a failed
codeword's event. In the ``errors`` run the link down event of link B comes in the cycle in which its fill alarm starts
to cross. With the core clock slowed to 10 ns, two back-to-back writes land inside one 16-cycle sequence, which at
1 GHz cannot happen. The ``resets`` run now holds the first access after each reset to 8 wait states after ``presetn``
and 12 after ``core_rst_n``, and a local access during the configuration refresh to 4.

Each check was run once on a scratch copy of the RTL with its outcome changed. Every copy failed the run shown. With
the RTL unchanged, the sign-off bench check passes at both levels on the files of d203b08 (``--only bench``: top 23 of
23 items, partition 15 of 15, ``bench_latency_cycles`` 199 as before, 66 s each on a loaded machine). The ``meet``,
``resets`` and ``errors`` runs also pass with Verilator seeds 1 to 20 (``+verilator+seed+N
+verilator+rand+reset+2``). The ``meet`` run takes 1.3 to 1.9 s.

.. list-table::
   :header-rows: 1

   * - Scratch change
     - Run
     - First error
   * - a clear in the cycle of an increment keeps it
     - ``meet``
     - a clear in the cycle of an increment keeps it (offset 65, phase 0)
   * - a clear is lost when an increment comes in its cycle
     - ``meet``
     - COUNT_0_0 is 34 after a clear at offset 65, with one increment due
   * - the snapshot holds the increment of its own cycle
     - ``meet``
     - a clear in the cycle of an increment keeps it (offset 64, phase 0)
   * - an increment is lost in the cycle of a read
     - ``meet``
     - a clear in the cycle of an increment keeps it (offset 64, phase 0)
   * - a clear is applied only when the next request arrives
     - ``meet``
     - counter read right after COUNTER_CLEAR gives 00000002 (with the search left out)
   * - a clear of ``IRQ_STATUS`` wins over a new event
     - ``meet``
     - irq shows 4 of 10 failed-codeword events while IRQ_STATUS is cleared
   * - link B's down event is dropped when link A's comes in the same cycle
     - ``meet``
     - IRQ_STATUS is 00000004 after both links were disabled in one write
   * - an event is dropped while an earlier one crosses
     - ``meet``
     - IRQ_STATUS is 00000010 after a failed codeword and, while it crossed, link A down
   * - an event is dropped in the cycle in which a crossing starts
     - ``errors``
     - IRQ_STATUS is 00000032 after link B went down and up again
   * - ``LINK_CONTROL`` updated two cycles after the write completes
     - ``apb``
     - read of 004 gives 00000030, expected 00003330
   * - an enable is lost when it arrives in the disable sequence
     - ``meet``
     - link A not sending after 12000 cycles
   * - a disable is lost when it arrives in the enable sequence
     - ``meet``
     - link A shows lock or link up while disabled or in reset
   * - FEC enable taken only at the start of an enable
     - ``meet``
     - tx lane 0: frame 120 of rx lane 0 differs first at byte 109
   * - the configuration refresh one cycle longer
     - ``resets``
     - ID read in the first cycle after presetn takes 9 wait states, more than 8
   * - a crossing access waits one cycle for the core's release instead of four
     - ``resets``
     - first counter read after a core reset (phase 0.00 ns, 40.0 ns pulse) gives 00000000, pslverr
   * - the ``pclk`` domain released one cycle later
     - ``resets``
     - ID read in the first cycle after presetn takes 12 wait states, more than 8
   * - block and frame lock lost together count twice
     - ``errors``
     - COUNT_6_2 is 2, expected 1

Not checked
-----------

Five rows of the partition table have no check at the ports, because the testbench cannot place the meeting: a
release and a time-out in the same cycle, a release and a lock loss or fill alarm, time-outs of several lanes in one
cycle, an overflow and an underflow in one cycle, and a lock loss with a fill alarm. Their outcomes are read from the
RTL of ``lttpr_link_control``, ``lttpr_counters`` and ``lane_control``. The rows on writes inside a sequence were
checked at a 10 ns core clock only. Gate-level simulation of the ``meet`` run was not run.

Quiet rx gates
--------------

Interface, Resets and link enable, now states that the gated rx clock of each lane of a disabled link has no edges
from 40 cycles after the disable. The sign-off testbench may not look inside the design, so ``make rx-gate-quiet``
runs the testbench inside a wrapper that counts the rising edges at ``u_rx_gate`` of each partition while the link is
disabled, in the ``idle`` and ``enable`` runs. On the RTL of 4361009 it fails, since ``lane_control`` holds the gate
open for as long as the lane is held in reset::

    idle: lane 0 gated rx clock 5578 edges over 5578 quiet rx_clk cycles (must be 0)
    enable: lane 4 gated rx clock 108 edges over 108 quiet rx_clk cycles (must be 0)
    FIGURE rx_gate_edges 46524

``make rx-gate-quiet-netlist`` gives the same 46,524 edges with the synthesized partition of 4361009 in all eight
places, since that netlist keeps ``u_control`` and ``u_rx_gate``. The final netlist is flat, and the probe cannot find
the gate there. The same check passes, with 0 edges in every lane and run, on a scratch copy of ``lane_control`` that
closes the gate eight ``rx_clk`` cycles into the lane's reset. That copy stands only for the fix. The miss is listed in
``signoff/pending`` as ``rx_gate_quiet``.
