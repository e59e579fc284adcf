====
Runs
====

Every figure is at SS with the SDC of the mode. Placement figures use ideal
clocks and placement parasitics. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS func / capture (ps)
     - TNS func / capture (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - *Slice placement: scan-enable tree*
     - bc07a9b
     - rwb_slice
     - detailed placement
     - +241 / +241
     - 0 / 0
     - not judged
     - -
     - -
     - 20,753 cells, 54.0% of 128.7 x 128.8 um
   * - *Top placement: reset and pixel ready*
     - a1b88b5
     - rwb_top
     - detailed placement
     - -497 / -279
     - -190,517 / -77,068
     - not judged
     - -
     - -
     - 36,587 cells, 70.0% of 547.3 x 205.2 um
   * - *Top placement after the RTL fixes*
     - d304759
     - rwb_top
     - detailed placement
     - +6.3 / +6.3
     - 0 / 0
     - not judged
     - -
     - -
     - 36,768 cells, 70.0% of 547.3 x 205.2 um
   * - *Scan chains, first run*
     - a1b88b5
     - both
     - chains on copies of the placed databases
     - -
     - -
     - -
     - -
     - -
     - 4 chains a level, 7 and 56 lockups
   * - *Slice, first routing*
     - 6421434
     - rwb_slice
     - routed, filled, GDS
     - +164.1 at SS (extracted, all modes)
     - 0
     - +3.5 at FF
     - 0
     - 0 router markers
     - 9,139 um2 of cells, 55%
   * - *Slice, ECO attempts and second routing*
     - 22bb0f9
     - rwb_slice
     - routed, Vt-swap ECO, filled, GDS
     - +155.1 at SS (extracted, all modes)
     - 0
     - +4.6 at FF
     - 0
     - 0 router markers
     - 9,195 um2 of cells, 56%; 23,284 placed cells
   * - *Sign-off of the second routed slice*
     - 22bb0f9
     - rwb_slice
     - ``signoff run --record``: SIGNOFF OPEN
     - +141.0 at SS, all four modes
     - 0
     - +4.6 at FF
     - -
     - 0 beyond the kit's stock markers
     - open: ir 0.607%, clock slew 88.5 ps, 28 slew pins
   * - *Top clock tree, first trials*
     - c5c49e4
     - rwb_top
     - clock tree trials, one routed as a first look
     - -
     - -
     - -
     - -
     - -
     - slice pins 303 ps, spine 450 to 525 ps
   * - *Top, first routing*
     - 22bb0f9
     - rwb_top
     - routed to M7, Vt-swap ECO, filled, GDS
     - +57.3 at SS (extracted, func)
     - 0
     - -48.5 at FF, -22.4 at SS
     - 0
     - 0 router markers
     - 79,323 um2 of cells, 71%; 42,659 placed cells
   * - *Top, second routing*
     - 82839b8
     - rwb_top
     - routed to M7, Vt-swap ECO (nothing to swap), filled, GDS
     - +27.6 at SS (extracted, func)
     - 0
     - -18.8 at FF, -9.8 at SS
     - 0
     - 0 router markers
     - 79,600 um2 of cells, 71%

   * - *Slice, third routing* (first rebuild)
     - ecb011e
     - rwb_slice
     - routed to M6, Vt-swap ECO (2 cells), filled, GDS, full sign-off
     - +127.6 at SS (extracted, func)
     - 0
     - +6.8 at FF, +20.3 at SS
     - 0
     - 0 router markers
     - 9,328 um2 of cells, 56%
   * - *Slice, third routing* (second rebuild)
     - 7db949d
     - rwb_slice
     - routed to M6, ECO (nothing to swap), filled, GDS
     - +155.2 at SS (extracted, func)
     - 0
     - +3.5 at FF, +35.2 at SS
     - 0
     - 0 router markers
     - 9,290 um2 of cells, 56%
   * - *Slice, fourth routing: a leaf across an SRAM, and hold kept for flat timing*
     - ab046e2
     - rwb_slice
     - routed to M6, ECO (2 cells swapped, 153 hold buffers), filled, GDS, full sign-off
     - +144.0 at SS (extracted, func); +155.5 sign-off
     - 0
     - +9.6 at FF, +33.2 at SS
     - 0
     - 0 router markers
     - 9,303 um2 of cells, 56%; clock insertion 255.4 ps, skew 63.3 ps at SS
   * - *Sign-off of the fourth routed slice*
     - 0e527cd
     - rwb_slice
     - ``signoff run --record``: SIGNOFF PASS
     - +155.5 at SS, all four modes
     - 0
     - +9.6 at FF
     - -
     - 0 beyond the kit's stock markers
     - 28 checks passed; clock slew 22.7 ps at TT, IR 0.353%
   * - *Engine clock as one tree: the trunk on its extraction*
     - ecb011e to 7db949d
     - rwb_top
     - trunk routed and extracted; tree trials; a top to global route whose repair ran on ideal wires (stopped)
     - -
     - -
     - -
     - 0 (trunk)
     - -
     - slice pins 215.8 ps at SS on the trunk's extraction
   * - *Engine clock as one tree* (the top to global route)
     - 4d635a1
     - rwb_top
     - tree, routed trunk, repair, global route; detailed routing at 16 markers after 95 minutes, stopped unfinished
     - +1.4 at SS (global-route estimates, func); flat +15.5
     - 0
     - -53.7 at FF, +25.3 at SS; flat +16.5 at SS
     - 0
     - -
     - 79,953 um2 of cells, 71%; flat insertion 572.4 ps, engine skew 144.9 ps at SS
   * - *Engine clock: a trunk of eight taps for the spine*
     - dc9e97d
     - rwb_top
     - tree, routed trunk, repair, global route; detailed routing started
     - +1.4 at SS (global-route estimates, func); flat +9.1
     - 0
     - +9.6 at FF, +33.5 at SS; flat +6.2 at FF
     - 0
     - -
     - 79,629 um2 of cells, 71%; flat insertion 528.2 ps, engine skew 76.7 ps at SS
   * - *At-speed capture on the stitched netlists*
     - ecb011e
     - both
     - gate-level at-speed capture on the scan-stage netlists
     - -
     - -
     - -
     - -
     - -
     - 29,631 scan flops, 0 bits off the reference
   * - *Top, third routing: on the spine trunk*
     - 0ddd595
     - rwb_top
     - routed to M7 (0 markers, 91 minutes), hold ECO stopped on DRT-1231, filled, GDS
     - +14.8 at SS (extracted, func); flat -6.6
     - 0; flat -19.3
     - -4.6 at FF (flow, 20 ps at the slice pins); flat -4.0 at FF
     - 0
     - 0 router markers
     - 79,629 um2 of cells, 71%; flat insertion 565.9 ps, engine skew 104.2 ps at SS
   * - *Gate-level runs on the third routed top*
     - c422b28
     - both
     - BIST, reset, scan shift, capture and at-speed capture on the routed netlists
     - -
     - -
     - -
     - -
     - -
     - BIST 5,480 core cycles; 0 of 29,631 bits off in capture and at speed
   * - *Sign-off of the third routed top*
     - c422b28
     - rwb_top
     - ``signoff run --record``: SIGNOFF FAIL (routing failed, slack open)
     - +7.7 at SS, all four modes
     - 0
     - -3.5 at FF (40 endpoints)
     - -
     - 0 beyond the kit's stock markers; 101 spacing misses beside the trunk (routing)
     - 27 checks passed; IR 1.825%, clock slew 36.6 ps at TT, 184.1 mW
   * - *Top tree, fourth build: trunk spacing and split gated-tree nets*
     - 0cb142d
     - rwb_top
     - tree, routed trunk, repair, global route; detailed routing started
     - +20.0 at SS (global-route estimates, func); flat +29.6
     - 0
     - +7.3 at FF, +33.5 at SS; flat +5.9 at FF
     - 0
     - -
     - flat insertion 529.6 ps, engine skew 74.5 ps at SS, top registers 56.4 ps
   * - *Top, fourth routing*
     - e058bbd
     - rwb_top
     - detailed route (61 min, 0 markers), hold ECO of 16 buffers, fill, GDS
     - +18.2 at SS (flow's extraction); flat +16.9
     - 0
     - +4.6 at FF (flow's extraction and flat), +31.0 at SS
     - 0
     - 0 router markers after the full route; the ECO's router kept 749 spacing markers beside clock nets of the tree's rule
     - flat insertion 569.4 ps, engine skew 80.7 ps at SS (76.3 FF, 77.1 TT), top registers 61.0 ps
   * - *Gate-level runs on the fourth routed top*
     - 17a1e46
     - both
     - BIST, reset, scan shift, capture and at-speed capture on the routed netlists
     - -
     - -
     - -
     - -
     - -
     - BIST 5,480 core cycles; 0 of 29,631 bits off in capture and at speed
   * - *Sign-off of the fourth routed top*
     - 17a1e46
     - rwb_top
     - ``signoff run --record``: SIGNOFF PASS, 29 checks
     - +20.9 at SS, all four modes
     - 0
     - +4.9 at FF
     - -
     - 0 beyond the kit's stock markers; routing rules 0
     - IR 1.826%, clock slew 27.6 ps at TT, 184.0 mW
   * - *Sign-off from a clean checkout*
     - 1783816
     - both
     - ``make signoff`` from an empty build: SIGNOFF PASS at both levels (29 and 30 checks) and every own check, in 3 h 22 min
     - +20.9 top, +155.5 slice, all four modes
     - 0
     - +4.9 top, +9.6 slice, at FF
     - -
     - 0 router markers after each full route; the top's ECO router kept the same 749 markers beside clock nets of the tree's rule
     - the same databases as *Slice, fourth routing* and *Top, fourth routing*, byte for byte
   * - *Router markers on the fourth routed top*
     - 874f1aa
     - rwb_top
     - one detailed-route pass (``-droute_end_iter 0``) over the unchanged full route
     - -
     - -
     - -
     - -
     - 749 spacing markers, the same as the hold ECO's router kept, each beside a net of the tree's rule
     - -
   * - *Area and power recovery, first pass*
     - 638a565
     - rwb_slice
     - detailed route (three slices on the new flow; ECO stopped on router markers)
     - +54.4 at SS routed (leaves sized, rule kept)
     - 0
     - +0.1 at FF routed; clock 292.7 ps insertion, 105.1 ps skew at SS: over the 260 / 80 ps share
     - 0
     - 0 after detailed route
     - 667 hold cells (HB4xp67), against 2,095 BUFx2 at the same stage of release 1.2
   * - *Area and power recovery, first pass*
     - 638a565
     - rwb_top
     - one detailed-route pass over release 1.2's full route, the tree's rule confined to M4 to M7
     - -
     - -
     - -
     - -
     - 0 markers, where the builder's rule gave 749
     - -
   * - *Area and power recovery, second pass*
     - 3df922f
     - rwb_slice
     - sign-off (SIGNOFF PASS, 28 checks; figures recorded at c8a66f9)
     - +150.9 / +150.9 (sign-off, worst mode)
     - 0 / 0
     - +4.3 at FF (sign-off); clock 235.2 ps insertion, 52.7 ps skew at SS
     - 0
     - 0 router markers; DRC and LVS pass
     - 22,227 placed cells, 325 hold cells (HB4xp67), 55.2% utilisation
   * - *Area and power recovery, second pass*
     - 5ed28e8
     - rwb_top
     - sign-off (SIGNOFF PASS, 29 checks, figures recorded) and every own check
     - +17.5 / +17.5 (sign-off, worst mode); flat engine +14.4
     - 0 / 0
     - +2.5 at FF (sign-off); flat +4.0; insertion 544.2 ps, engine skew 61.2 ps at SS
     - 0
     - 0 router markers after detailed route and after the ECO; DRC and LVS pass
     - 41,048 placed cells, 1,280 hold cells; engine 129,956 cells, 2,580 hold cells
   * - *Sign-off from a clean checkout, release 1.3*
     - 601d2d1
     - both
     - ``make signoff`` from an empty build: SIGNOFF PASS at both levels (29 and 30 checks) and every own check, in 3 h 6 min
     - +17.5 top, +150.9 slice, all four modes; flat engine +14.4
     - 0
     - +2.5 top, +4.3 slice, at FF; flat +4.0
     - -
     - 0 router markers after each full route and after each ECO; DRC and LVS pass
     - the same databases as *Area and power recovery, second pass*, byte for byte
   * - *Router markers beside the tree's rule: the cause*
     - 6279578
     - rwb_top
     - one router pass over release 1.2's full route, and release 1.3's route and ECO, compared net by net (scratch sessions)
     - -
     - -
     - -
     - -
     - the 749 markers lie on the full route's own shapes (11,085 shapes of 183 nets, equal); the full route writes the rule's pin-access stubs on M1 without the rule, a later session applies it
     - -
   * - *Spare cells and the metal revision, first build*
     - ea862c8
     - both
     - rebuilt from synthesis with spare cells and the revision field: slice SIGNOFF PASS (28 checks); top SIGNOFF FAIL on electrical (slew at 4 pins of one APB net) and clocks (one spare flop's clock pin); flat timing, check-targets and gate-level runs pass, clock-targets fails on the same clock pin
     - +39.4 top, +143.4 slice, all four modes; flat engine +33.2
     - 0
     - +4.0 top, +4.2 slice, at FF; flat +3.9
     - -
     - 0 router markers after each full route and after each ECO; DRC and LVS pass
     - 42,303 and 22,696 placed cells (1,176 and 299 spares and ties); engine 133,087
   * - *Spare cells and the metal revision, second build*
     - 7719ce6
     - rwb_top
     - top rebuilt twice: clusters only near logic, then a leaf of its own for any register on a branch net of the clock tree; SIGNOFF PASS (29 checks, recorded); flat timing, clock-targets and gate-level runs pass; check-targets fails on spare reach (19 cells up to 31.2 um, limit 25)
     - +24.2 top, all four modes; flat engine +17.7
     - 0
     - +4.7 top at FF; flat +4.1
     - -
     - 0 router markers after the full route and after the ECO; DRC and LVS pass
     - 42,157 placed cells (1,150 spares and ties); engine 132,941
   * - *Sign-off from a clean checkout, release 1.4*
     - c49edc5
     - both
     - ``make signoff`` from an empty build: SIGNOFF PASS at both levels (28 and 29 checks) and every own check, in 6 h 7 min; spare reach 24.4 um at the top, 23.8 um in the slice
     - +33.7 top, +143.4 slice, all four modes; flat engine +29.4
     - 0
     - +4.1 top, +4.2 slice, at FF; flat +4.0; insertion 558.5 ps, engine skew 70.0 ps at SS
     - -
     - 0 router markers after each full route and after each ECO; DRC and LVS pass
     - 42,298 and 22,696 placed cells (1,176 and 299 spares and ties); engine 133,082
   * - *APB decode and strobes, and short core resets: mend and top*
     - 811d824
     - both
     - RTL of the top mended, bench tests added; slice rebuilt from an empty build: SIGNOFF PASS (29 checks, record 19 of 19); top from synthesis with the trunk at 0.096 um, hold ECO (7 buffers), first sign-off FAIL (structure, crossings, 107 spacing misses beside the trunk), configuration entries and a spacing stage (60 nets rerouted): SIGNOFF PASS (29 checks, recorded); every own check passes
     - top +28.9 (signoff, all modes); flat engine +25.0
     - 0
     - top +2.2 at FF; flat engine +4.1 at FF
     - 0 after the global route
     - top: 0 router markers after detailed routing, the ECO and the spacing stage; DRC and LVS pass
     - top 42,570 placed cells, 70.7%; engine 133,354

Bench and mutant runs on the RTL are recorded in *Bench and mutants, RTL* and *Bench and mutants,
survivors on the frozen RTL*.

.. image:: rwb_slice_routed.png

.. image:: rwb_top_routed.png
