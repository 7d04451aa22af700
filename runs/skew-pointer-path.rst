Skew buffer pointer path
========================

With ``FEC_BYTES`` raised from 4 to 6 (22,044 cells at synthesis, the nearest to the planned 22,000), the placed
partition missed setup by 52.7 ps at SS in mode ``func``. The decoder units all had more than 130 ps of slack. The
worst path ran from the second stage of the write-pointer synchronizer through the Gray decode, the fill subtraction,
the read decision in ``lane_skew_read`` and back into the read-pointer increment::

    u_skew_buffer/u_write_pointer_sync/stage2[4]/QN      72.2
    ... five XNOR/XOR of the Gray decode ...            303.3
    ... MAJ chain of the fill subtraction ...            523.6
    u_skew_read/_0914_/Y (OR5x1)                         596.3
    ... read decision, read pointer increment ...       1000.1
    slack (VIOLATED)                                     -52.72

The decoded write pointer is now registered before the fill is formed, so the Gray decode has a cycle of its own. Each
block becomes visible to the read side one cycle later. The minimum fill of one block still holds, because a block is
visible at least two cycles before it is read. The partition bench of the receive side passed at 0 and +/-300 ppm, with
frame-start errors, skips while held and sending, and misses, with the change. That bench is not kept in the repository,
so this check cannot be repeated from it.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Worst path
   * - 2, before
     - -52.7
     - -475.5
     - write-pointer synchronizer to read pointer
   * - 3, after
     - +30.9
     - 0
     - read pointer to read pointer
