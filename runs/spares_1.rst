=================================================
Spare cells and the metal revision, first build
=================================================

Both levels were rebuilt from synthesis with the revision field behind its tie cells and the
spare cells of ``flow/scripts/spare_cells.tcl``, at commit ``ea862c8`` (the top's sign-off ran
at ``3af4ad4``, which adds only the revision's file to the slice's bench list), on the working
build, at 8 threads for the slice and 12 for the top. The slice gives SIGNOFF PASS. The top
gives SIGNOFF FAIL on two items, both from this change: four pins of one APB input net over the
slew limit, and the clock pin of one spare flop in the top's south-east corner.

Placement
=========

The spare stage placed 23 clusters in the slice (21 on the lattice, 2 where function cells lay
beyond the spacing) and 90 at the top (49 lattice, 29 beside the register bank, the scoreboard
and the packer's control, 12 fill), each of twelve spares and a tie-low cell, and the four
APB flops with their two ties and the 16 revision cells beside the register bank::

    spare cells: 7 macros, 4 channels and the clock's entry kept 1.0 um clear
    spare cells: lattice of 22.80 x 22.80 um, 49 points with room
    spare cells: 29 clusters beside the registers of u_ctrl.u_regs.* u_scoreboard.* u_packer.*
    spare cells: 12 clusters added where function cells lay beyond 23.0 um; furthest now 22.73 um from a cluster's centre
    spare cells: revision cells in one row at 189.972 10.800 um, held in place
    spare cells: 1084 spares in 90 clusters (49 lattice, 29 dense, 12 filled)

The slice's placed function cells stay at 54.04% of its core, the same as release 1.3, with the
spares 0.19% beside them. Placement WNS at SS was +236.7 ps in the slice and +3.5 ps at the top
(release 1.3: +0.25 ps). The revision's 16 tie cells came out of synthesis as written (the keep
attribute), and ``global_place.tcl`` held them and their nets through ``repair_tie_fanout``.

Routing and ECO
===============

The slice routed with 0 markers in 1,254 s and its ECO added 119 HB4xp67 for a hold miss of
-2.9 ps at FF on its extraction; the top routed with 0 markers in 2,879 s and its ECO added 7
hold cells and swapped 3 slew drivers to SLVT. The ECO's count of untouched nets now compares
shapes::

    eco hold: 0 of 22847 untouched nets moved by the router; 1 more rewritten with the same shapes
    eco hold: 0 of 42580 untouched nets moved by the router; 175 more rewritten with the same shapes

The top's flow timing read -8.6 ps at SS on ``u_slice3/bist_mode``, a path from the TAP's
``bist_mode`` register that the flow times in every mode at once; sign-off and flat timing hold
``bist_mode`` constant in each mode, as TEST_CTRL does, and do not time it.

Sign-off and own checks
=======================

.. list-table::
   :header-rows: 1

   * - Check
     - rwb_slice
     - rwb_top
   * - ``signoff run --record``
     - SIGNOFF PASS, 28 checks
     - SIGNOFF FAIL, 27 passed; electrical and clocks fail
   * - electrical
     - passes
     - slew 0.341 ns at SS (limit 0.32) at ``_41977_/A1`` and ``_43621_/A1``, the two loads of
       port buffer ``input432`` (``apb_pwdata[8]``), 139 um away beside the register bank; the
       ECO swapped the buffer to SLVT and could do no more
   * - clocks
     - passes, clock-pin slew 26.5 ps at TT
     - 158.3 ps at TT (limit 60) at ``spare_011_00_DFFHQNx1/CLK``, a lattice cluster at
       545.8, 1.1 um with no logic near it, on a leaf 100 um away; 1 of 10,898 pins
   * - setup SS / hold FF, worst mode
     - +143.4 / +4.2 ps
     - +39.4 / +4.0 ps
   * - ``make flat-timing``
     - all four modes pass: setup +33.2 ps at SS, hold +3.9 ps at FF
     -
   * - ``make clock-targets``
     - insertion 555.8 ps at SS (450.0 TT, 395.6 FF), engine skew 67.3 ps at SS, slices 52.1 ps;
       fails on the top's clock-pin slew above
     -
   * - ``make check-targets``
     - every target met, the spare and revision checks among them; engine 133,087 placed cells,
       130,715 without the 2,372 spare and tie cells; IR sum 2.632%
     -
   * - gate-level runs
     - reset 9 of 9, BIST 5,480 cycles with seeded macros 6 and 17 reported, scan shift 20 of 20
       chains, capture 0 of 29,631 unknown, at-speed passes
     -

Before and after
================

Release 1.3 is *Area and power recovery, second pass*.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.3
     - this build
   * - placed cells, slice / top / engine
     - 22,227 / 41,048 / 129,956
     - 22,696 / 42,303 / 133,087
   * - of which spares and their ties, slice / top
     - 0 / 0
     - 299 / 1,176 (2,372 in the engine, 1.78%)
   * - hold cells, slice / top
     - 325 / 1,280
     - 444 / 1,341
   * - clock buffers and gates, slice / top
     - 406 + 7 / 1,265 + 59
     - 416 + 7 / 1,295 + 59
   * - slice utilization placed, function / with spares; routed
     - 54.04% / 54.04%; 55.16%
     - 54.04% / 54.23%; 55.45%
   * - setup SS / hold FF, slice; top; flat
     - +150.9 / +4.3; +17.5 / +2.5; +14.4 / +4.0 ps
     - +143.4 / +4.2; +39.4 / +4.0; +33.2 / +3.9 ps
   * - insertion and engine skew at SS
     - 544.2 / 61.2 ps
     - 555.8 / 67.3 ps
   * - power at TT, slice / engine; clock of the slice / top's own cells
     - 34.61 / 174.75 mW; 1.731 / 4.905 mW
     - 34.76 / 175.77 mW; 1.821 / 5.205 mW
   * - IR drop slice / top, sum at 1.25 times
     - 0.285% / 1.749%, 2.543%
     - 0.348% / 1.757%, 2.632%
   * - router markers after route and ECO
     - 0 and 0 at both levels
     - 0 and 0 at both levels

Cause and next step
===================

Both failures come from where the spares went, not from the spares' count. The lattice covers
the whole core, so at the top it put clusters in the empty west half of the spine and in its
corners, and the tree builder hung the corner flop on the nearest leaf, 100 um away. The top now
leaves out lattice points with no function cell within half a spacing (``TOP_SPARE_NEAR_CELLS``);
on the same global placement that gives 88 clusters (42 lattice, 29 dense, 17 filled) with the
reach still within 22.7 um of a cluster's centre, and the slice's spare stage is unchanged byte
for byte. The APB net was already 147 um long in release 1.3; the ECO now gives a driver that
still misses slew in SLVT the next larger buffer and legalises and reroutes it with the hold
cells. Run in a scratch folder on this build's routed top, that ECO gave ``input432`` a
BUFx4f in SLVT and rerouted its net with the hold cells' (0 of 42,576 other nets moved), and the
flow's extraction of the result shows no slew miss, where it showed 4 (1,906 s at 12 threads).
The spare-stage change has not been through a routed top yet.

The landing check's floorplan gate (``check_floorplan.tcl``) counted the slice's spare flops as
core flops missing from the chains; it now counts them apart as spares (23 in the slice).

Layout pictures (spares in red): ``rwb_slice_routed.png``, ``rwb_top_routed.png``.
