place-16: scan groups out of balance
====================================

The first placement of the full design (42,318 cells, ``OUTSTANDING`` 16)
stitched its chains by group as planned, but the groups were far apart.

.. code-block:: text

   chain 0 group 0 length 749 from scan_in[0] to scan_out[0]
   chain 4 group 1 length 1048 from scan_in[4] to scan_out[4]
   chain 8 group 2 length 678 from scan_in[8] to scan_out[8]
   chain 12 group 3 length 725 from scan_in[12] to scan_out[12]

Group 1 held 4,193 flops against a quarter of 3,200, because the data path
(1,652 flops) ran entirely on group 1's clock, next to core 1's slice. A
group's flops are those behind its gate, so the balance is set by which
group clock each shared unit takes.

Fix: each core's write staging register (264 flops) now shifts on its own
core's group clock, the data path's outstanding-read queue (248 flops) on
group 1, the rest of the data path on group 2, and refresh and the
configuration shadow on group 1 (commit 2df221c).

.. list-table::
   :header-rows: 1

   * - Group
     - Before (flops)
     - After, place-8 (flops)
   * - 0
     - 2,996
     - 2,668
   * - 1
     - 4,193
     - 2,633
   * - 2
     - 2,713
     - 2,561
   * - 3
     - 2,901
     - 2,573

place-8 also has ``OUTSTANDING`` 8, which took about 590 flops from each
slice. Its chains hold 640 to 667 flops, a spread of 4.0% against the 5%
target.
