Area and power recovery, first pass
===================================

Release 1.2 carries more hold cells and clock power than its function needs. This record covers
the first pass at recovering them on the frozen RTL: what release 1.2's databases show, the
changes to the flow that follow from it, the slice rebuilt with them, and the top's clock tree and
repair stages on them. The top is not yet routed on the new flow, so neither level is signed off
on it; release 1.2 (tag ``v1.2``) stays the released design.

Release 1.2 rebuilt
-------------------

Both levels of ``v1.2`` were rebuilt on an empty build folder (a fresh clone at 555188c, ``make
backend-slice place-top`` and ``make backend-top``), and the repair stages of each level were run
again on the same databases with the endpoint tables below added; their output databases equal
the flow's byte for byte. Figures of that rebuild:

.. list-table::
   :header-rows: 1

   * - Figure
     - rwb_slice
     - rwb_top
   * - hold cells (``flow/scripts/hold_cells.tcl``)
     - 2,248 BUFx2 (SRAM inputs 15, scan inputs 880, flop data and enables 1,234, other logic 119)
     - 4,292 BUFx2 before the hold ECO (SRAM inputs 271, scan inputs 897, flop data and enables
       1,737, other logic 1,387), 4,308 after it
   * - clock cells (``flow/scripts/clock_cells.tcl``)
     - 46 tree and 360 leaf BUFx12 in SLVT, 7 clock gates
     - 33 trunk, 38 delay stages, 166 tree and 1,027 leaf BUFx16f in SLVT, 59 clock gates
   * - sign-off power (``signoff run --only power``)
     - 36.107 mW: clock 2.942, sequential 3.308, combinational 2.528, SRAM 27.330 (estimate:
       Liberty and ``power.macro_mw``)
     - see below

Where the hold cells come from
------------------------------

Hold at FF before repair, with repair's margin (slice 14 ps, top 12 ps over the SDC's 8 ps):

* Slice, 1,134 endpoints under the margin: 636 scan inputs fed straight from a neighbour's QN, 339
  register data inputs, 146 inputs from ports (those 35 ps short on average, by the port budget
  against registers later than the mean) and 10 SRAM inputs. Every register-to-register pair runs
  from an earlier leaf to a later one, 20 ps apart on average; on one leaf the same pairs would
  have some 30 ps to spare. The leaves' mean arrivals at FF spread from 114 to 152 ps (10th to
  90th percentile 122 to 138 ps).
* How many endpoints fall under a margin of M ps: 184 under 0, 265 under 6, 317 under 8, 379 under
  10, 650 under 12 and 1,134 under 14. The margin, more than the tree, sets the count.
* Top, 2,460 endpoints under 12 ps: 599 fed from slice outputs, 546 register data inputs and 527
  scan inputs (capture 54 and 49 ps after launch on average), 497 SRAM inputs (11.5 ps short on
  average) and 276 inputs from ports.

Gap between estimates and routes
--------------------------------

Each repair stage now writes the slack of every endpoint within 60 ps of its limit
(``write_endpoint_slacks`` in ``corners.tcl``; 300 ps for these figures), and
``flow/scripts/margin_gap.py`` joins a stage's tables with the routed extraction's. Over the
endpoints that repair held near its margin (within 10 ps of the lowest, unless said), the gap is
the estimated slack less the routed one:

.. list-table::
   :header-rows: 1

   * - Level, check
     - after the tree (placement estimates)
     - on global routes
   * - slice, hold at FF
     - p99 5.9 ps, max 14.3 (4,335 endpoints)
     - p99 6.1 ps, max 11.6 (3,950)
   * - slice, setup at SS
     - p99 -12.2 ps (49)
     - p99 -43.6 ps (39)
   * - top, hold at FF, own endpoints
     - p99 4.7 ps, max 22.0 (10,495)
     - p99 3.6 ps, max 15.0 (10,054)
   * - top, hold at FF, SRAM inputs (within 30 ps)
     - p99 23.0 ps, max 30.9 (549)
     - p99 15.2 ps, max 19.6 (551)
   * - top, hold at FF, slice inputs (within 30 ps)
     - p99 26.3 ps, mean 14.5 (23)
     - p99 19.5 ps, mean 14.0 (17)
   * - top, setup at SS
     - p99 -21.6 ps (4)
     - p99 0.0 ps (7)

The margins in ``flow/backend.mk`` follow from these, each with its derivation beside it: slice
hold 6 ps (was 14), slice setup 0 (was 20), top hold 5 ps (was 12), 29 ps of hold uncertainty at
the slices' clock pins (was 20) and 26 ps at the SRAMs' (new; release 1.2 left those to its ECO).
The top's setup margin stays at 20 ps: the data rests on seven endpoints, and the top's flat setup
margin rests on that margin. The slice's ECO floor of 8 ps, kept for a note that flat timing reads
hold inside a block 4 to 6 ps worse than alone, was never measured on this engine; it is 1 ps now
(the most by which sign-off's extraction read under the flow's), and the flat check judges the
slices' paths inside the engine.

Hold cells
----------

``FLOW_DONT_USE`` keeps its value, now as three classes with their reasons, so synthesis and
placement are unchanged. The kit's delay cells HB1xp67 to HB4xp67 in LVT are freed for the hold
repairs only (``repair_hold`` in ``corners.tcl``). At FF into 1 fF an HB4xp67 gives 35.5 ps for
0.102 um2 against 13.3 ps for 0.073 um2 of a BUFx2. On release 1.2's slice after its tree, with
release 1.2's margin of 14 ps, repair put in 1,221 HB4xp67 where it had put 1,883 BUFx2; repair
picks HB4xp67 alone, the kit's best delay for its area.

Clock power
-----------

A power report of the placed trees (OpenSTA, TT, placement estimates, default activity; a probe,
not the sign-off run) splits release 1.2's clock as: slice leaves 3.75 mW of the slice's 4.44 mW;
top leaves 3.37 mW, tree 1.22 mW, trunk and delay stages 1.04 mW, clock gates 0.01 mW, 5.63 mW in
all. The leaves' own (internal) power was two thirds of theirs.

* Leaf sizing (``cts.tcl``): each leaf takes the first of nine cells, smaller before larger and
  LVT before SLVT, whose stage delay at SS grows by at most 2 ps over its own and whose output slew
  stays within 30 ps or its own. A leaf drives 10 to 20 fF, where the tree's large cells are slow
  for their size: a BUFx6f in LVT changed a slice leaf's stage delay by -2.7 ps (median) against
  its BUFx12, and a top leaf's by +0.9 ps against its BUFx16f.
* The spine's delay stages (taps and chain) take a BUFx2 in SLVT, 19.7 ps a stage at SS, where
  they took the tree's BUFx16f (18.7 ps) for four times the area and input capacitance. A BUFx4 in
  LVT (28.4 ps) left the taps 22.6 ps apart, against 9.7 ps with the BUFx2.

Attempts that did not stand
---------------------------

* Leaves sized to pull each leaf's arrival towards the 75th percentile of all (two rounds over
  eight sizes): the leaves' spread stayed 118 to 151 ps at FF, since a size moves a leaf's arrival
  by about 7 ps at FF, and the arrivals moved 4.5 ps later on average. Dropped.
* The builder's clusters set to the leaves' 16 registers within 35 um instead of 30 within 60 um
  and split after: insertion 245.8 against 242.8 ps and skew 44.2 against 49.5 ps at SS on
  placement estimates, hold before repair on global routes -45.1 against -53.5 ps at FF but
  setup 44.8 against 23.8 ps; no clear gain, kept as it was.
* The builder's leaf buffer set to a BUFx6f (``-sink_clustering_buffer``): it changed the
  builder's tree, 780 of the top's 1,027 leaves stayed BUFx16f, and the routed slice's tree on it
  reached 304.7 ps of insertion and 109.7 ps of skew at SS. Replaced by the sizing above.
* The builder's non-default rule taken off the slice's root nets: see the next section.

Router markers beside the tree's rule
-------------------------------------

The builder gives the root nets of each tree a rule of twice the LEF's spacing on every layer,
M1 to M9; 179 nets of release 1.2's top carry it. A scratch session read that top's full route
(``5_2_detail_route.odb`` of the rebuild), gave the same 179 nets a rule with twice the LEF's
spacing on M4 to M7 only, and ran one router pass (``detailed_route -droute_end_iter 0``, 6
threads, 28 minutes): ``Number of violations = 0``, where the same pass with the builder's rule
counted 749 (*Router markers on the fourth routed top*). The markers are the rule's spacing on M1
to M3, where the root nets reach their pins beside the rails. Why the full route's own count was
0 is still not known. ``cts.tcl`` now gives the root nets that confined rule; no level has been
routed with it yet.

On the placed slice, global routing read the trees worse with a rule than without (hold before
repair on global routes -59.9 ps at FF with the builder's rule, -53.5 ps without; setup -39.4
against +36.5 ps). Routed slices of this pass with the rule taken off, confined, or as the builder
gives it all came out with a far later tree than release 1.2's (below), so the rule is not what
decides that.

``route_violations.tcl`` now stops the ECO on any router marker; it was seen to pass on an empty
report and to fail on one spacing marker, a marker without sources, a line it does not understand
and a missing report (``make test-flow-checks``, in CI). It stopped the slice's ECO twice in this
pass, on real markers: after DRT-1231 at the SE pin of a flop beside a new hold cell, the router,
restarted with 203 neighbouring nets freed, kept 50 to 53 markers (shorts and spacings on M2 to
M5), with and without one free site beside each new cell and with the freed nets globally routed
again.

Slice on the new flow
---------------------

Three slices were routed on the new flow, each from the same placement (release 1.2's, keys
equal). All three missed the slice's clock share on the routed extraction (``clock_report.tcl`` on
the detailed route and the ECO stage's extraction):

.. list-table::
   :header-rows: 1

   * - Slice
     - hold cells after detailed route
     - clock at SS, routed: insertion / skew (limits 260 / 80 ps)
     - setup SS / hold FF, routed
   * - release 1.2 (rebuild)
     - 2,095 BUFx2 (2,248 after its ECO)
     - 255.4 / 63.3 ps
     - +157.9 / +6.5 ps
   * - leaves sized, builder's rule taken off
     - 645 HB4xp67 (repair 388, global routes 257)
     - 341.6 / 123.5 ps
     - +46.9 / -7.6 ps
   * - leaves sized, builder's rule kept
     - 667 HB4xp67 (scan inputs 163, flop inputs 330, other logic 174)
     - 292.7 / 105.1 ps
     - +54.4 / +0.1 ps
   * - leaves as built (release 1.2's tree), rule kept
     - 623 HB4xp67
     - 304.4 / 116.0 ps
     - +76.8 / -5.6 ps

The hold cells fell by 70%, but the tree did not survive routing, even where it was release 1.2's
own tree. On the last slice the late leaves sit behind ``clknet_2_2_0_clk_regs``, a net of three
pins over 83 um, which global routing laid over 183 um, 138 um of them on M3, although the clock
is to route on M4 and up; routed, it held 32 fF against release 1.2's 17 fF, and the stage after
it took 136.3 ps at SS against 51.3 ps. (The 183 um route, 138 um on M3, was read on the global routes
of the slice with the builder's leaf buffer set; the routed figures are the last slice's.) The repair stages of this flow
put other cells in other places, and that moved the trees' routes; the trees' own nets need their
layers and routes held, which is the next step, before the top.

The slices' ECOs did not finish: after DRT-1231 at the SE pin of
``u_crossbar.out_data[32]``, beside a new hold cell, the restarted router kept 50 to 53 markers
and the marker check stopped the stage (above). Leaf sizing gave the slice's clock, on placement
estimates at TT, 2.06 mW of leaf power against 3.75 mW (probe), with insertion 249.1 ps and skew
50.7 ps at SS against 249.0 and 47.6 ps.

Top on the new flow, its tree
-----------------------------

The top was taken through its tree only, on the first slice's views (so not a result to keep):
its 1,027 leaves took 630 BUFx4f and 184 BUFx6f in SLVT, 101 BUFx4f and 29 BUFx6f in LVT, 66
BUFx10, 15 BUFx12f and 2 BUFx12, and the taps 35 BUFx2 delay stages (spread 9.7 ps). The same
probe as above put its clock at 3.98 mW against release 1.2's 5.63 mW (29% less), before routing
and with default activity. Release 1.2's own top was rebuilt through its detailed route; its hold
ECO was killed (signal 9, cause not found, with four runs side by side), so its sign-off power
split is not yet measured.

What follows
------------

* Hold the slice's tree nets to their layers and routes (the 183 um route of an 83 um net), then
  route the slice with the confined rule and sign it off.
* The ECO's router after DRT-1231 needs a repair that converges.
* Release 1.2's top ECO and power run again, for the power split before the change.
* The top's repair, routing, ECO and sign-off on the new flow, then ``make signoff`` from a clean
  checkout, ``make handoff`` and release 1.3.
