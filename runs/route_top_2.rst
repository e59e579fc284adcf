Top, second routing
===================

``make backend-top`` at 12 threads, after ``make place-top``, on the RTL of commit ``7f4ed8c``
(the start crossing's staging set held in test mode, APB read data 0 in reset) and the flow of
commit ``82839b8``, with the routed slice of *Slice, ECO attempts and second routing* as its
hardened block. The changes against *Top, first routing*, each with the finding that asked
for it:

- M8 and M9: 2 um straps in VDD/VSS pairs every 6.25 um, in place of 1.6 um pairs every 25 um.
  The first top's drop (4.22%) lay in spreading along M8 and M9 from bumps 100 um apart on a
  strap. The bump feed points were written again from the new grid (``make bump-sources``).
- Port buffers at placement: ``buffer_ports`` gave 204 input and 385 output buffers (BUFx4,
  LVT), and no port was left meeting logic. Sign-off had found 76 ports without a buffer.
- Trunk spans of 60 um in place of 120 um: at 120 um the stages were wire-bound, and the
  extraction gave them 40% more delay than the estimates.
- Repair at the clock tree and at global routing gives the slices' ``clk`` pins a hold
  uncertainty of 48 ps (the SDC's 8 ps and 40 ps), in the flow only: on the first top the
  extraction put those pins 50 ps later against the spine's registers than the estimates.
- Slew and capacitance margin of 30% at the top, in place of 15%.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
     - Time
   * - placement
     - 37,350 cells after detailed placement; setup +7.3 ps (func) and +6.7 ps (capture) at
       SS with ideal clocks
     - about 15 min
   * - scan stitching
     - 4 chains of 2593/2593/2592/2593 flops, 0.04% apart, 57 lockup latches, every check
       of ``scan_report.tcl`` passes
     - 10 s
   * - clock tree and trunk
     - slice pins 351.8 ps, spine registers 536.0 ps and slice registers 540.9 ps (means,
       placement estimates, SS); 4 delay stages. The shorter spans made the trunk slower
       (303.2 ps before), since a 60 um stage is buffer-bound.
     - 110 s
   * - repair
     - 1,589 hold buffers; setup +0.3 ps at SS, hold +11.5 ps at FF (estimates)
     - 194 s
   * - global routing
     - no overflow, 16.3% of the routing resource; setup -53.0 ps at SS before repair, then a
       further 1,663 hold buffers; setup +0.6 ps, hold +1.0 ps at FF
     - 76 min, most of it in hold repair on the global routes
   * - detailed routing
     - 0 violations after 9,546 in the first pass (14,480 on the first top), then 1,604,
       1,100 and 21
     - 128 min
   * - Vt-swap ECO
     - no slew or capacitance miss on the extraction, so nothing was swapped; hold left as
       it is (the hold ECO is not asked for)
     - 129 s
   * - final, extracted
     - setup +27.6 ps at SS; hold -9.8 ps at SS (one endpoint) and -18.8 ps at FF
       (TNS -1,314.9 ps), all into the slices' pins; 79,600 um2 of cells, 71% of the core
     - 113 s

::

    routed slow: setup wns 27.6 tns 0.0, hold wns -9.8 tns -9.8
    routed fast: setup wns 110.2 tns 0.0, hold wns -18.8 tns -1314.9
    u_slice0/wr_data[63] (rwb_slice)      372.24  353.44  -18.79 (VIOLATED)
    eco hold: worst -18.8 ps, left as it is (RWB_ECO_HOLD is not set)

What the changes gave, against *Top, first routing*: no slew or capacitance miss after routing
(32 before), every port buffered, the first pass of detailed routing at 9,546 markers (14,480),
and the drop at 1.75% (4.22%, *Sign-off of the second routed top*). Hold into the slices still
misses at FF. Timing the routed top from placement estimates and from its extraction
(``u_slice0/wr_data[63]`` at FF) shows why: the trunk to ``u_slice0/clk`` grew from 252.0 to
305.5 ps, each 60 um stage from about 22 to 30 ps, while the spine's register tree to the
launching flop fell from 328.4 to 292.9 ps. The 88 ps between them is more than twice the 40 ps
that repair allowed. The shorter spans did not make the trunk's estimate any closer, and they
made the trunk slower, which moved the engine's insertion from 605.4 to 661.8 ps at SS
(``make clock-targets``).

The hold ECO of ``eco.tcl`` (hold buffers on the extracted database, an incremental route) was
tried on a copy of the first top: 1,040 buffers brought the estimated hold to +0.1 ps, but the
router's first pass over the whole top took 45 minutes at 6 threads and its second pass had not
finished at 60 minutes, so it was stopped there and the ECO is off in the flow unless
``RWB_ECO_HOLD=1``.

.. image:: rwb_top_routed.png
