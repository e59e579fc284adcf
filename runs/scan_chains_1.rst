======================
Scan chains, first run
======================

``flow/scripts/scan_stitch.tcl`` stitched copies of the placed databases of
both levels (slice of commit ``bc07a9b``, top of commit ``a1b88b5``), 3
threads. Flops are grouped by clock branch (one branch a clock gate, plus the
level's ungated flops), branches run west to east, each branch is walked as a
serpentine, and the order is cut into four chains. A DLLx1 lockup latch sits
at every branch change.

.. list-table::
   :header-rows: 1

   * - level
     - scan flops
     - chain lengths
     - spread
     - branches / lockups
     - shift (Verilator)
     - capture unknowns (Icarus)
   * - rwb_slice
     - 4,815
     - 1204, 1204, 1203, 1204
     - 0.08%
     - 8 / 7
     - 4 chains pass
     - 0 of 4,815
   * - rwb_top
     - 10,318
     - 2580, 2579, 2580, 2579
     - 0.04%
     - 57 / 56
     - 20 chains pass
     - 0 of 29,578

Each check was seen to fail on a bad input: a skipped flop broke the shift of
its chain (59 of 101 bits wrong), a removed lockup latch and a split
synchroniser pair failed ``scan_report.tcl``, and holding ``test_mode`` at 0
let 256 unknowns from the banks' read data reach scan flops in the slice.

Open points: the stage is not yet part of the make targets, so neither
sign-off nor the placed figures include the chains. At the top a chain head
lies up to 491 um from its ``scan_in`` pin, because the scan pins sit
together at the south-west corner. The top's capture check takes 27 minutes.
