Die aspect
==========

The first top placement (run 4) took the partition outline from the partition's abstract: 146.0 x 45.09 um at 167
rows, wider than the 133 um of the plan's estimate because the partition holds 22,216 cells at ``FEC_BYTES`` = 6. With
the strip held at 30 um, the die came out 184.5 x 412.3 um, an aspect of 1:2.24 against the 1:2.4 of the
requirements.

The height H of the die is eight partitions of height h, seven channels of 6.75 um and the core margins, and its width
is the partition width plus the RX column, the strip and the margins. At the partition area that 53% utilization
fixes (about 6,580 um2), 8h + 51.6 = 2.4 (6,580 / h + 37.4) gives h = 46.9 um, or 174 rows of 0.27 um. The
partition was rebuilt at 174 rows.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition (um)
     - Die (um)
     - Aspect
     - Channels, strip (um)
   * - 4, before
     - 146.02 x 45.09
     - 184.46 x 412.29
     - 1:2.24
     - 6.75, 30.02
   * - 6, after
     - 139.97 x 46.98
     - 179.28 x 429.30
     - 1:2.39
     - 7.02, 30.89

The partition still places at 52.9% and met setup with +40.3 ps (run 5).
