Area and power recovery, second pass
====================================

The first pass (*Area and power recovery, first pass*) cut the slice's hold cells by 70% but left
its routed clock over the slice's share every time. This pass finds why, routes the slice's tree
ahead of the other nets, signs the slice off on the new flow, and takes the top through the new
flow on the new slice. Release 1.2 (tag ``v1.2``) stays the released design until release 1.3 is
made.

Why the slice's routed tree came out late
-----------------------------------------

On the last slice of the first pass, ``clknet_2_2_0_clk_regs`` (three pins, 83 um apart, from a
tree buffer east of bank 1 to two west and south of it) was routed over 171 um, 109 um of it on
M3 up the channels on both sides of bank 1 and across its top edge, where release 1.2 had crossed
the bank on M6 and M5 in 92 um. Its next stage came 85 ps late at SS.

* The global router laid it so: its guides run 35 um on M3 at x = 31 um and 42 um at x = 55 um. A
  plain ``global_route`` from the same repaired database, with nothing else changed, gave the same
  guides, and re-routing the net alone (incremental, after disconnecting and connecting a pin)
  gave them again. Over all 52 tree nets above the leaves the guides held 464 um on M3, of which
  the pin stacks account for 258 um.
* The clock's layers are set (``set_routing_layers -clock M4-M6``; the block holds 4 to 6), and
  the router's layer range applies to nets above the leaves. It does not give them precedence:
  over a bank only M5 and M6 are free, signal nets cross the banks on M6 (about 55 routed
  wires in each 10 um of bank 1's height, release 1.2 and the new flow alike), and the router, which needed 12 rounds to remove overflow
  on this slice, sent the tree's net round the bank.
* Routed alone (every other signal net set aside), the same net takes M6 across the bank and M5
  down to its sinks, and the 52 nets' guides hold 263 um on M3, the pin stacks and no more.
* The router's other engine (``global_route -use_cugr``) kept the clock's layers but left 1,834
  units of overflow on the slice, and sent the same net round bank 0 instead. Not used.

Change: the slice's tree above its leaves is routed ahead of every other net, as the top's trunk
already is (``flow/scripts/tree_route.tcl``, stage ``4_2_tree`` between the tree and repair). The
stage picks the 46 nets whose every load is an input of one of the tree's buffers, holds the 380
buffers at their ends in place (``FIRM``), routes those nets globally and in detail on M4 to M6,
extracts them in a session of its own and keeps their parasitics, which the repair and
global-route stages then use in place of estimates (``RWB_TRUNK_SPEF``, as at the top). It takes 8
minutes at 8 threads. The later global route leaves nets that already have wires alone, and the
detailed router keeps their wires. The extraction and the keeping of the parasitics are one
procedure that the slice's tree and the top's trunk share (``flow/scripts/route_ahead.tcl``); run
again with it, both stages gave databases equal byte for byte to those of the runs below (the
parasitics files differ only in their date line).

The merge of an extraction into an estimate (``flow/scripts/spef_nets.py``) kept a coupling
capacitance on the first node that the extractor named, which can be the other net's; with the
tree's nets coupled to one another, OpenSTA warned on 1,000 such nodes (STA-1653) and dropped
them. It now keeps the capacitance on the net's own node and fails on a coupling with none
(``make test-flow-checks``: seen to pass on a coupling named from the other net first, and to fail
on one with no node on the net and on a missing extraction).

The slice on it
---------------

Built with ``make backend-slice`` at commit 3df922f (8 threads; the same placement as release 1.2,
keys equal), then ``signoff run signoff/rwb_slice.toml`` in full:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - this pass (3df922f)
   * - placed cells (sign-off's ``placed_cells``)
     - 24,170
     - 22,227 (-8.0%)
   * - cell area (sign-off's ``cell_area_um2``)
     - 3,607.9 um2
     - 3,438.9 um2 (-4.7%)
   * - hold cells (``hold_cells.tcl``)
     - 2,248 BUFx2
     - 325 HB4xp67 (repair 284, global routes 21, ECO 20): SRAM inputs 1, scan inputs 74, flop
       data and enables 228, other logic 22
   * - clock cells (``clock_cells.tcl``)
     - 46 tree and 360 leaf BUFx12 in SLVT, 7 clock gates
     - 46 tree BUFx12 in SLVT; 360 leaves: 196 BUFx6f and 62 BUFx4f in LVT, 88 BUFx4f, 12 BUFx6f
       and 2 BUFx8 in SLVT; 7 clock gates
   * - sign-off power, TT, workload
     - 36.107 mW: clock 2.942, sequential 3.308, combinational 2.528, SRAM 27.330 (estimate)
     - 34.605 mW: clock 1.731 (-41%), sequential 3.312, combinational 2.232, SRAM 27.330
       (estimate)
   * - setup at SS / hold at FF (sign-off, worst of four modes)
     - +155.5 / +9.6 ps
     - +150.9 / +4.3 ps
   * - setup at FF / hold at SS (sign-off, func)
     - not in its record
     - +261.8 / +17.6 ps
   * - clock at SS, routed (``make clock-report-slice``; limits 260 / 80 ps)
     - insertion 255.4 ps, skew 63.3 ps
     - insertion 235.2 ps, skew 52.7 ps (FF: 150.3 and 36.0 ps)
   * - clock-pin slew at TT (sign-off)
     - 22.7 ps
     - 27.1 ps (limit 60)
   * - static IR drop (sign-off)
     - 0.353% VDD, 0.306% VSS
     - 0.285% VDD, 0.240% VSS
   * - router markers
     - 0
     - 0 after detailed route and after the ECO; DRC and LVS pass

Stage by stage, hold at FF before each repair: -32.6 ps after the tree (release 1.2's flow read
about -50 ps there), then +1.1 ps on global routes, where the first pass read -49.1 ps: with the
tree's nets extracted, the estimates at repair and on global routes agree with each other, and
global-route repair added 21 hold cells where the first pass added 188 to 257.

The first full sign-off run gave 28 passes and failed only ``record``: cell area, power and wire
length lie more than 2% below the figures recorded for release 1.2 in ``runs/signoff.csv``. The
run was repeated with ``--record``, which writes this slice's figures there: **SIGNOFF PASS**,
28 checks passed (not applicable: frozen, antenna, rebuilt, levels, faults, record), the same
figures as the first run.

Release 1.2's top power split
-----------------------------

Release 1.2's top was not signed off again here: its hold ECO did not finish in the first pass.
Its power split comes from its routed database before that ECO (the rebuild of ``v1.2`` in the
first pass, ``5_2_detail_route.odb``; the ECO added 16 hold cells to its 4,292), through the
flow's own final stage (``final.tcl``, extraction) and ``signoff run signoff/rwb_top.toml --only
power`` in a clone of ``v1.2``: clock 7.512 mW at TT on the workload, sequential 6.443,
combinational 7.056, macros 18.561 (39.572 mW in all). The macros' figure holds the top's SRAMs
only: that clone had no slice sign-off report, from which the top's run takes the slices' power
(on ``main`` the same run gives 156.983 mW of macros, 138.4 mW more, four times the slice's
34.605 mW). The clock, sequential and combinational figures are the top's own cells and compare
directly; the clock figure is the one that the top's clock target counts against.

The top on the new slice
------------------------

Built with ``make backend-top`` at commit 5ed28e8 (12 threads, the flow's default; the placed top
and the flow's stages up to placement as in release 1.2, keys equal) on the slice above, then
``signoff run signoff/rwb_top.toml --record`` and the own checks of ``make signoff``. Stage by
stage: the tree's 1,027 leaves took 630 BUFx4f, 184 BUFx6f, 66 BUFx10, 15 BUFx12f and 2 BUFx12 in
SLVT and 101 BUFx4f and 29 BUFx6f in LVT, and the taps 35 BUFx2 delay stages; repair put in 1,011
HB4xp67 (hold at FF before repair -49.5 ps), global-route repair 253 more and 10 BUFx2 (before it
-7.3 ps), and the hold ECO 6 (before it -5.0 ps). Detailed routing took 55 minutes with 0 markers
(16,061 after the first pass, 1,563 after the second, 0 after the last), and the ECO 27 minutes:
its router rewrote 179 of 42,420 untouched nets (the nets of the tree's rule, shape for shape
the same: *Router markers beside the tree's rule: the cause*) and ended with 0 markers, so the marker check, which
now stops on any marker, passed. With the tree's rule confined to M4 and up, none of release
1.2's 749 markers came back.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2
     - this pass (top at 5ed28e8)
   * - placed cells (sign-off's ``placed_cells``)
     - 44,075
     - 41,048 (-6.9%)
   * - engine: top and four slices
     - 140,755
     - 129,956 (-7.7%; the customer's estimate is about 124,000)
   * - hold cells, top (``hold_cells.tcl``)
     - 4,308 BUFx2
     - 1,280: 1,270 HB4xp67 and 10 BUFx2 (SRAM inputs 37, scan inputs 49, flop data and
       enables 499, other logic 695)
   * - hold cells, engine (top and four slices)
     - 13,300
     - 2,580 (19% of release 1.2's; the target is at most half)
   * - clock cells, top (``clock_cells.tcl``)
     - 33 trunk, 38 delay stages, 166 tree and 1,027 leaf BUFx16f in SLVT, 59 clock gates
     - 33 trunk, 4 BUFx16f and 35 BUFx2 delay stages in SLVT, 166 tree BUFx16f in SLVT, 1,027
       leaves as above, 59 clock gates
   * - sign-off power at TT, workload, the top's own cells
     - clock 7.512 mW, sequential 6.443, combinational 7.056 (before its hold ECO, see above)
     - clock 4.905 mW (-34.7%), sequential 6.451, combinational 6.412 (full run)
   * - setup at SS / hold at FF, top alone (sign-off, worst of all modes)
     - +20.9 / +4.9 ps
     - +17.5 / +2.5 ps
   * - setup at SS / hold at FF, flat engine (``make flat-timing``, all four modes)
     - +16.9 / +4.6 ps
     - +14.4 / +4.0 ps
   * - insertion and engine skew at SS (``make clock-targets``; limits 595 / 100 ps)
     - 569.4 / 80.7 ps
     - 544.2 / 61.2 ps (FF 383.6 / 51.2, TT 436.8 / 51.8); each slice 52.3 ps at SS
   * - clock-pin slew at TT (limit 60 ps)
     - top 27.6 ps
     - top 45.4 ps, slices 27.3 ps
   * - setup at FF / hold at SS, top alone (sign-off, func)
     - not in its record / +31.0 ps
     - +116.4 / +21.6 ps
   * - static IR drop, top (sign-off)
     - 1.813% VDD, 1.826% VSS
     - 1.737% VDD, 1.749% VSS
   * - IR sum of design review R7 (``make check-targets``; at most 3%)
     - (1.826 + 0.353)% x 1.25 = 2.724%
     - (1.749 + 0.285)% x 1.25 = 2.543%
   * - router markers
     - 0 after detailed route; 749 kept by the ECO beside the builder's rule
     - 0 after detailed route, 0 after the ECO; DRC and LVS pass

Sign-off: **SIGNOFF PASS**, 29 checks passed (not applicable: frozen, antenna, rebuilt, faults,
record), its ``levels`` check reading the slice's run above, figures written to
``runs/signoff.csv``. Own checks on the same databases: ``make flat-timing`` (16 of 16 sessions),
``make clock-targets``, ``make gate-reset``, ``make gate-bist`` (5,480 core cycles, macros 6 and
17 seeded and reported), ``make gate-scan-shift`` (20 of 20 chains), ``make gate-capture`` (0 of
29,631 scan flops capture an unknown) pass.

The top's setup and hold margins came out 3.4 and 2.4 ps below release 1.2's, the flat engine's
2.5 and 0.6 ps: the top's setup margin in repair is unchanged (20 ps), its hold margin is the
derived 5 ps (release 1.2: 12 ps), and the tree is a new one. Every figure stays met; no margin
was lowered to reach a cell count, but the top's hold at FF now rests on 2.5 ps.

Against the targets of the recovery
-----------------------------------

* Hold cells: 2,580 in the engine against 13,300 (at most half asked), with hold met at FF and SS
  in every mode at each level and flat. Met.
* The top's clock power: 4.905 mW against 7.512 mW in the sign-off power run, 34.7% less (at least
  30% asked); insertion 544.2 ps (at most 595), engine skew 61.2 ps (at most 100), slice skew
  52.3 ps (at most 80) and clock-pin slew 45.4 ps at the top (at most 60), all at SS or TT as
  ``make clock-targets`` measures them. Met. The release run's own power figures for the top are
  not split in its record; the 7.512 mW comes from release 1.2's routed top before its hold ECO,
  as described above.
* Router markers: 0 at both levels after detailed routing and after the ECO, with the marker
  check stopping on any marker. Met.
* The top's tree keeps SLVT in 897 of its 1,027 leaves, where the leaf sizing found LVT more than
  2 ps slower; the trunk and the tree's inner buffers stay BUFx16f in SLVT.

What follows
------------

* ``make signoff`` from a clean checkout of ``main``, then ``make handoff``, release notes 1.3
  and the tag ``v1.3``. Not run in this pass; run at ``601d2d1`` for release 1.3 (*Sign-off
  from a clean checkout, release 1.3*), which rebuilt this pass's databases byte for byte. ``make handoff`` on this pass's databases (the
  working build, not a clean checkout) passes for both levels, the scan definitions as committed.
* The top's hold at FF rests on 2.5 ps and the flat engine's on 4.0 ps, less than release 1.2's
  4.9 and 4.6 ps; a top ECO floor above 0 ps would buy margin for a few cells.
