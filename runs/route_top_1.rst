Top, first routing
==================

``make backend-top`` at 12 threads on the routed slice of *Slice, ECO attempts and second
routing*: scan stitching, the clock trunk and register tree, repair, global routing to M7 with
M2 and M3 held back, detailed routing, the Vt-swap ECO, fill, and a GDS with the slice's GDS
merged in. The M8 and M9 straps now lie under the bump lattice (``pdn_top.tcl``), which left
the placement unchanged.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - scan stitching
     - 4 chains of 2593/2593/2592/2593 flops, 0.04% apart, 57 lockup latches, every check
       of ``scan_report.tcl`` passes
     - 9 s
   * - clock tree and trunk
     - slice pins 303.2 ps, spine registers 501.9 ps and slice registers 492.2 ps (means,
       placement estimates, SS); 3 delay stages
     - 100 s
   * - repair
     - 2,736 hold buffers; setup +15.4 ps, hold +11.8 ps at FF
     - 246 s
   * - global routing
     - no overflow, 16% of the routing resource; a further 633 hold buffers; setup
       +18.5 ps, hold +11.4 ps at FF
     - 617 s
   * - detailed routing
     - 0 violations after 14,480 in the first pass, 2,051 and 1,423 in the next two
     - 118 min
   * - Vt-swap ECO
     - 45 slew misses, 32 after 8 swaps
     - 142 s
   * - final, extracted
     - setup +57.3 ps at SS; hold -22.4 ps at SS and -48.5 ps at FF (TNS -1,551.8 ps);
       42,659 placed cells, 71% of the core, SLVT 11.8%
     - 138 s

::

    routed slow: setup wns 57.3 tns 0.0, hold wns -22.4 tns -23.2
    routed fast: setup wns 138.1 tns 0.0, hold wns -48.5 tns -1551.8
    u_slice0/scan_in[3] (rwb_slice)       333.21  284.76  -48.46 (VIOLATED)
    u_slice2/scan_in[0] (rwb_slice)       345.46  299.41  -46.05 (VIOLATED)

The hold misses are on the nets from the top's ``scan_in`` pins at the southwest corner to the
slices' ``scan_in`` pins, up to 490 um long. Repair saw +11.4 ps on them at global routing.
The detailed routes put these long nets on M6 and M7, whose resistance is well under the
estimate's, so the data arrives earlier than estimated and the slices' hold requirement at
their pins is not met. The same mismatch between the estimates and the extraction shows in
the slew misses of both levels. The fix is hold buffers beside the slices' scan pins by an
ECO with incremental routing, or estimates calibrated to the extraction before repair. Neither
fitted this pass, so the misses are listed in ``signoff/pending``.

Compared with the first trial of the tree (*Top clock tree, first trials*), clusters of 20
within 40 um and a hold margin of 12 ps in place of 16 took the repair from 5,412 to 2,736
hold buffers, and holding back M2 and M3 in global routing took the first pass of detailed
routing from 17,485 to 14,480 violations. Detailed routing still took most of the run.

.. image:: rwb_top_routed.png
