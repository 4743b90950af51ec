Slice trial placement at INGRESS_DEPTH 12
=========================================

The first full-size slice went from RTL through synthesis, floorplan, scan swap, global placement, scan
stitch and detailed placement at commit 67c4381 (``make place-slice``). The purpose was to count cells for
the choice of ``INGRESS_DEPTH`` and to see whether placed timing at SS is within 5% of the period.

Synthesis counts for each depth that the plan allows (``make slice-depths``, macros apart):

.. list-table::
   :header-rows: 1

   * - ``INGRESS_DEPTH``
     - cells
     - flops
     - cell area (um2)
     - SLVT
   * - 4
     - 16,151
     - 3,837
     - 2,204
     - 3.2%
   * - 8
     - 16,744
     - 3,961
     - 2,318
     - 3.2%
   * - 12
     - 17,298
     - 4,085
     - 2,425
     - 3.5%
   * - 16
     - 18,417
     - 4,209
     - 2,572
     - 2.8%

No depth reaches the statement of work's estimate of 25,000 cells per slice. The reference model's cycle
model gives 3.47 to 3.56 keys a cycle at depth 10, 2.8 at depth 8, and more than 3.5 from depth 11 up, so
only 11 to 16 hold the scatter rate. We chose 16, the legal depth nearest 25,000 cells that holds 3.5 keys a
cycle, and reran the slice (:doc:`slice-place-depth16`).

Placement at depth 12 gave 19,234 cells (1,509 SLVT, 7.8%), 4,085 scan flops in two chains of 2,042 and
2,043, and 52.6% utilization of the core. Worst setup slack at SS with ideal clocks was +56.6 ps, from the
ingress queue's read pointer to a relabel lane's way-valid lookup (19 stages). Adding a 5% late derate in
synthesis on register-to-register paths had raised this from +25 ps to +57 ps at the same area, with about
1,800 fewer buffers and inverters.

Not run: clock tree, hold, routing and every sign-off check that needs a routed layout.
