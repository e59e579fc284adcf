==================================================
Spare cells and the metal revision, second build
==================================================

The top was rebuilt twice more after *Spare cells and the metal revision, first build*, on the
working build at 12 threads; the slice's stages were rerun with each changed script and gave the
same databases byte for byte, so the slice of the first build stands (SIGNOFF PASS, 28 checks,
recorded).

Top with clusters only near logic (``87a6289``)
================================================

The spare stage left out lattice points with no function cell within half a spacing
(``TOP_SPARE_NEAR_CELLS``): 1,060 spares in 88 clusters (42 lattice, 29 dense, 17 filled), and the
four APB flops. The top routed with 0 markers; its ECO found no slew miss, so the APB net of the
first build met its limit as placed and the ECO's new upsizing did nothing, and it added 23
cells for hold (0 of 42,567 untouched nets moved, 175 rewritten with the same shapes). 42,298 placed cells,
1,367 hold cells, 1,043 clock leaves.

``signoff run`` (stopped once these were read): electrical passes, so its pending row failed as
having nothing under it; clocks failed on 3 of 10,896 register clock pins at TT::

    spare_087_00_DFFHQNx1/CLK                               156.8 ps   (limit 60)
    g_slice[2].u_stage.cfg_rotation[0]$_DFF_P_/CLK           96.6 ps
    u_ring.g_macro[0].u_sram.rdata[2]$_DFFE_PP_/CLK          80.3 ps

``make flat-timing`` passed in all four modes (setup +26.6 ps at SS, hold +4.0 ps at FF) and
``make clock-targets`` gave insertion 557.9 ps and engine skew 77.3 ps at SS, slices 52.1 ps,
failing only on the first pin above (157.7 ps).

Cause
-----

Each of the three registers hung on a branch net of the tree builder, not on a leaf: the spare
flop, in a filled cluster at 546.3, 15.0 um, on a net that fed 12 leaf buffers from a BUFx16f
85 um away; the configuration register on a net that fed 9 leaf buffers; the SRAM read register
on one that fed 7 and a bank clock buffer. The builder places a lone sink far from the other
registers of its region on the nearest net of its tree. The flow's leaf sizing then counts any
buffer that drives a register as a leaf, so it sized two of those branch buffers as leaves
(a BUFx4f driving nine leaf buffers), and the register at the far end of the branch's long wire
saw its slow edge. The first build's corner flop had the same cause; leaving out empty lattice
points moved the problem to another corner cluster and did not cure it.

ECO version, withdrawn (``4dbc5fe``)
------------------------------------

Giving each such register a leaf buffer of its own in the routed level's ECO fixed the slew, but
the ECO timed the two changed nets of each without wires (their extracted parasitics go with the
change), so its hold repair missed the later clock: on the final extraction the SRAM read
register's scan input missed hold by 9.0 ps at FF (flow view, every mode). The change was taken
out of the ECO.

Clock-tree version (``7719ce6``)
--------------------------------

The clock tree stage now does it, before the branch split, leaf sizing and every repair: a
register on a net that feeds more clock buffers and gates than registers gets a leaf buffer at
its clock pin, fed from that net (``clock branches: 3 registers on branch nets given leaves of
their own`` on the top, none in the slice). With those nets free of registers the branch split
then divides 7 long branch nets instead of the builder's one each, and leaf sizing sees only
leaves.

The top routed with 0 markers (detailed route 3,365 s); its ECO found no slew miss and added
18 cells for a hold miss of -1.7 ps at FF on its extraction (0 of 42,437 untouched nets moved,
174 rewritten with the same shapes).

Sign-off and own checks
=======================

Top built at ``7719ce6``; the slice is the first build's.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - top ``signoff run --record``
     - SIGNOFF PASS, 29 checks (electrical, clocks and every other item pass; 20 figures recorded
       in ``runs/signoff.csv``)
   * - clocks
     - clock-pin slew 45.0 ps at TT at the worst of 10,896 register pins (limit 60)
   * - setup SS / hold FF, top, worst mode
     - +24.2 / +4.7 ps; hold at SS +21.3 ps, setup at FF +110.9 ps
   * - ``make flat-timing``
     - all four modes pass: setup +17.7 ps at SS (func, bist, capture; shift +222.7), hold +4.1 ps
       at FF (in a slice; the top's registers +4.6), +20.9 ps at SS
   * - ``make clock-targets``
     - passes: insertion 566.3 ps at SS (453.2 TT, 395.3 FF), engine skew 84.1 ps at SS (68.1 TT,
       62.2 FF), each slice 52.1 ps; clock-pin slew at TT 45.1 ps top, 26.7 ps slices
   * - gate-level runs
     - reset 9 of 9, BIST 5,480 cycles with seeded macros 6 and 17 reported, scan shift 20 of 20
       chains, capture 0 of 29,631 unknown, at-speed passes
   * - ``make check-targets``
     - FAILS on the top's spare reach, passes the rest: 19 function cells 25.2 to 31.2 um from the
       nearest spare of a type (limit 25), below
   * - power at TT on the workload
     - engine 175.74 mW; top's own cells 18.14 mW (clock 5.208, sequential 6.560, combinational
       6.368), its three SRAMs 18.57 mW (estimate)
   * - IR drop
     - top 1.743% VDD, 1.757% VSS; sum with the slice (0.348%) at 1.25 times 2.632%

The cells beyond the pitch, measured to the nearest INVx2 spare::

    slice_trunk_spine_2_0_1, spine_tap_1, clkbuf_0_spine_tap_1_net   BUFx16f   69 to 112 um along, 37 to 38 up   28.3 to 29.6 um
    spine_tap_1_delay_0 to _9                                        BUFx2     111.5, 34 to 36               27.5 to 29.1 um
    wire3393, wire4873                                               BUFx10, BUFx4f (repair)                 25.2, 25.4 um
    hold3846 to hold3849                                             HB4xp67   1.5 to 8.7, 29 um up         28.5 to 31.2 um

All were placed after the spare stage, by the spine's trunk and taps, timing repair and hold
repair, in stretches of the spine where the near-cell rule had left out lattice points because
no cell stood there at global placement. The first build kept every point and its furthest cell
was 24.4 um from a spare. The flow now keeps every lattice point again (``TOP_SPARE_NEAR_CELLS =
0``, ``3b4c69f``); the corner flops that the rule was for get leaves of their own from the clock
tree stage. That top was built in *Sign-off from a clean checkout, release 1.4*.

Counts
======

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Ties
     - Share of placed cells
   * - rwb_slice (first build)
     - 23
     - 276: 46 each NAND2x1, NOR2x1, INVx2; 23 each AOI21x1, OAI21x1, AO22x1, BUFx4, HB4xp67,
       DFFHQNx1
     - 23
     - 1.32% of 22,696
   * - rwb_top (this build)
     - 88
     - 1,060: 176 each NAND2x1, NOR2x1, INVx2; 88 each of the other six; 4 DFFASRHQNx1 on pclk
     - 90
     - 2.73% of 42,157
   * - engine
     -
     - 2,164
     - 182
     - 1.76% of 132,941 (130,595 without spares and ties, +5.3% on 124,000)

Before and after
================

Release 1.3 is *Area and power recovery, second pass*; this build is the slice of the first
build with spares and the top of ``7719ce6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - this build
   * - placed cells, slice / top / engine
     - 22,227 / 41,048 / 129,956
     - 22,696 / 42,157 / 132,941
   * - spares and their ties, slice / top
     - 0 / 0
     - 299 / 1,150
   * - hold cells, slice / top
     - 325 / 1,280
     - 444 / 1,220
   * - clock buffers and gates, top
     - 1,265 + 59
     - 1,294 + 59 (33 trunk, 38 delay, 180 tree, 1,043 leaves)
   * - slice utilization placed, function / with spares; routed
     - 54.04% / 54.04%; 55.16%
     - 54.04% / 54.23%; 55.45%
   * - setup SS / hold FF, slice; top; flat
     - +150.9 / +4.3; +17.5 / +2.5; +14.4 / +4.0 ps
     - +143.4 / +4.2; +24.2 / +4.7; +17.7 / +4.1 ps
   * - insertion and engine skew at SS
     - 544.2 / 61.2 ps
     - 566.3 / 84.1 ps
   * - power at TT, slice / engine; clock of the slice / top's own cells
     - 34.61 / 174.75 mW; 1.731 / 4.905 mW
     - 34.76 / 175.74 mW; 1.821 / 5.208 mW
   * - IR drop slice / top, sum at 1.25 times
     - 0.285% / 1.749%, 2.543%
     - 0.348% / 1.757%, 2.632%
   * - router markers after route and ECO
     - 0 and 0 at both levels
     - 0 and 0 at both levels

Layout picture (spares in red): ``rwb_top_routed.png``, of this build.
