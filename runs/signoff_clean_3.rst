Sign-off from a clean checkout, release 1.4
===========================================

``make signoff`` in a fresh clone of the repository at commit ``c49edc5``, with an empty build
folder, rebuilt both levels from the RTL to GDS with their spare cells and revision cells, on the
flow of *Spare cells and the metal revision, second build* with every lattice point of the top's
spare stage kept (``3b4c69f``), ran ``signoff run`` on each and then the project's own checks
(``scripts/run_signoff.sh``), with the default of 8 threads: the flow's stages keep their own
pinned counts (placement and the slice's back end 8, the top's back end 12), the slice's sign-off
ran at ``-j 3`` beside the top's layout and the top's at ``-j 10`` beside the own checks.

The scan chains follow the flops' global placement, which the spare stage does not change, so
the new top's chains equal the second build's: ``make scandef-update-top``, run in the clone on
the new ``final.odb`` while the top's sign-off ran, gave the committed records of
``doc/scan/rwb_top.scandef`` unchanged, and only its first line, which names the build's commit,
differed. That line was restored in the clone before the scan shift step, so the whole run was of
``c49edc5`` as checked out; the line naming ``c49edc5`` was committed afterwards (``243c192``).
``make handoff`` followed in the same clone at that commit.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - ``layout_slice``: ``make -j2 backend-slice place-top`` (synthesis of both levels, the
       slice to GDS and its views, the top's placement beside it)
     - 22:54
     - 1 h 29 min (slice tree routed ahead 1,042 s, detailed route 2,631 s, ECO 981 s)
     - PASS
   * - ``layout_top``: ``make backend-top``
     - 00:23
     - 3 h 31 min (trunk 893 s, clock tree 396 s, repair 272 s, global route 384 s, detailed
       route 6,410 s with 0 markers, hold ECO 4,099 s)
     - PASS; ECO: ``route violations: none``; 23 cells added for a hold miss of -10.8 ps at FF on its extraction, 3 input port buffers swapped to SLVT for slew and two of them (``input404``, ``input432``) then to BUFx4f; 0 of 42,544 untouched nets moved by its router, 175 rewritten with the same shapes
   * - ``signoff run signoff/rwb_slice.toml``, beside ``layout_top``
     - 00:23
     - 37 min
     - SIGNOFF PASS, 28 checks; ``record`` 19 of 19 figures within their tolerance, each equal
       to ``runs/signoff.csv``
   * - ``signoff run signoff/rwb_top.toml``
     - 03:54
     - 61 min (DRC last)
     - SIGNOFF PASS, 29 checks; ``levels`` read the slice's release run above; ``record`` 20 of 20 figures within their tolerance of ``runs/signoff.csv`` (the second build's)
   * - ``make flat-timing``, ``make clock-targets``
     - 03:54
     - 19 min
     - PASS
   * - ``make gate-reset``, ``gate-bist``, ``gate-scan-shift``, ``gate-capture``,
       ``gate-atspeed``
     - 04:11
     - 50 min
     - PASS, each
   * - ``make check-targets``
     - 05:01
     - under 1 min
     - PASS

It ended with ``signed off: both levels and every own check`` after 6 h 7 min.

Detailed routing took twice as long as on the working build of the second build (6,410 s
against 3,365 s for the top, 2,631 s against 1,254 s for the slice's first build) at the same
thread counts; this machine's router ran slower throughout, and the routes end with 0 markers
as before.

Then, in the same clone:

* ``signoff run signoff/rwb_slice.toml --release -j 3``, beside the top's detailed routing:
  SIGNOFF PASS, 28 checks, ``record`` 19 of 19.
* ``make handoff``: started at 04:39 beside the run's last steps (the capture and at-speed runs and the top's DRC, none of which reads the scan definitions), after the clone was brought to ``243c192``, whose flow equals ``c49edc5``'s and whose top scan definition names that build: PASS for both levels in 19 min, 13 files a level, each scan definition as committed, as traced in its ``final.odb`` and as in its chain list (57 lockup latches at the top, 7 in the slice); the manifest names ``243c192``.

The slice
---------

The slice's stages gave the figures of *Spare cells and the metal revision, first build*: its
sign-off figures equal the record to the last digit (setup +143.4 ps at SS, hold +4.241 ps at
FF, 34.76 mW, 232,263 um of wire), 22,696 placed cells, 444 hold cells (HB4xp67), 46 tree and
370 leaf clock buffers and 7 clock gates, and its scan definition as committed
(``make scandef-check-slice``).

The top
-------

The spare stage placed the same 90 clusters as the first build (49 on the lattice, 29 beside the
register bank, scoreboard and packer control, 12 fill) and the four APB flops::

    spare cells: lattice of 22.80 x 22.80 um, 49 points with room, 0 left out with no function cell near
    spare cells: 12 clusters added where function cells lay beyond 23.0 um; furthest now 22.73 um from a cluster's centre
    spare cells: 1084 spares in 90 clusters (49 lattice, 29 dense, 12 filled)

The clock tree stage gave one register on a branch net a leaf of its own, a corner spare flop::

    clock branches: spare_011_00_DFFHQNx1 on clknet_1_0__leaf_spine_tap_7_net_regs takes a leaf of its own
    clock branches: 1 registers on branch nets given leaves of their own
    clock branches: 7 nets over their span split, 30 buffers added

The top's detailed route ended with 0 markers; its ECO found slew misses at four pins of two APB
write-data nets (0.341 ns at SS on the ECO's extraction, limit 0.32; the same nets as on the first
build), swapped three input port buffers to SLVT and two of them to BUFx4f, and added 23 cells
for a hold miss of -10.8 ps at FF::

    eco round 1: 3 drivers of slew misses, 3 swapped to SLVT
    eco: 2 drivers still missing slew in SLVT take a larger buffer
    eco hold: worst -10.8 ps under the floor of 0.0 ps, repairing
    eco hold: 23 cells added, 46 nets rerouted
    route violations: none in build/backend/rwb_top/eco_route_drc.rpt
    eco hold: 0 of 42544 untouched nets moved by the router; 175 more rewritten with the same shapes

Sign-off's electrical check on the final extraction passes (worst slew 0.273 ns at TT, 0 pins
over at every corner). The flow's global-route view read -15.2 ps of setup on
``u_slice3/bist_mode``, the path from the TAP's ``bist_mode`` register that the flow times in
every mode at once and that sign-off and flat timing hold constant in each mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - rwb_top
   * - placed cells (sign-off's ``placed_cells``)
     - 42,298: 1,176 spares and ties, 1,321 hold cells (1,319 HB4xp67, 2 BUFx2),
       1,360 clock cells (33 trunk, 38 delay, 184 tree, 1,046 leaves, 59 clock gates)
   * - utilization (sign-off)
     - 70.68%
   * - setup at SS / hold at FF, worst mode; hold at SS, setup at FF
     - +33.7 / +4.1 ps; +22.2 / +110.2 ps
   * - clock-pin slew at TT
     - 52.1 ps at ``spare_082_00_DFFHQNx1/CLK``, 0 of 10,898 pins over 60 ps
   * - power at TT on the workload
     - 175.84 mW engine; top's own cells: clock 5.285, sequential 6.562, combinational 6.389 mW;
       macros 157.607 mW (estimate)
   * - IR drop, VDD / VSS
     - 1.745% / 1.757% (limit 2%)
   * - wire, vias
     - 508,412 um, 476,763 vias, 0 router markers
   * - DRC, LVS
     - 0 violations, pass

The recorded figures (``runs/signoff.csv``) are those of the second build's top; this top's
``record`` check compared all 20 within their tolerance (setup +33.7 ps against +24.2, within 2%
of the period; 175.84 mW against 175.74).

Own checks
----------

Flat timing passes in all four modes: setup +29.4 ps at SS in func, bist and capture (shift
+194.4), hold +4.0 ps at FF (``u_packer.u_header.clear_address_q[0]``, scan input) and +20.9 ps
at SS. The clock targets pass: insertion 558.5 ps at SS (449.2 TT, 394.8 FF), engine skew 70.0 ps
at SS (61.1 TT, 59.4 FF), each slice 52.1 ps; the top's registers span 449.6 to 519.6 ps of mean
arrival at SS, the earliest a spare flop (``spare_030_00_DFFHQNx1``).

``make check-targets`` passes every item. Spares, by its count::

    PASS spares rwb_slice: 276 spares and 23 tie cells beside 22397 function cells (1.23%): 23 AO22x1, 23 AOI21x1, 23 BUFx4, 23 DFFHQNx1, 23 HB4xp67, 46 INVx2, 46 NAND2x1, 46 NOR2x1, 23 OAI21x1
    PASS spare inputs rwb_slice: 529 tied, 23 clock pins on a clock net; 0 open, 0 not on a tie cell
    PASS spare outputs rwb_slice: 0 outputs loaded
    PASS spare reach rwb_slice AO22x1: furthest function cell 23.81 um from its nearest spare (at most 25), at 73.20 93.28 um; 0 cells beyond
    PASS spares rwb_top: 1084 spares and 92 tie cells beside 41122 function cells (2.64%): 90 AO22x1, 90 AOI21x1, 90 BUFx4, 90 DFFHQNx1, 90 HB4xp67, 180 INVx2, 180 NAND2x1, 180 NOR2x1, 90 OAI21x1, 4 DFFASRHQNx1
    PASS spare inputs rwb_top: 2082 tied, 94 clock pins on a clock net; 0 open, 0 not on a tie cell
    PASS spare outputs rwb_top: 0 outputs loaded
    PASS spare reach rwb_top AO22x1: furthest function cell 24.38 um from its nearest spare (at most 25), at 499.77 73.03 um; 0 cells beyond
    PASS spare reach rwb_top DFFHQNx1: furthest function cell 24.35 um from its nearest spare (at most 25), at 499.77 73.03 um; 0 cells beyond
    PASS revision cells: 16 of 16 tie cells, the layout's revision byte 0x00 (expected 0x00)

(each of the nine types passes at each level; the two furthest at each level are shown). With
every lattice point kept, the 19 cells that the second build left beyond the pitch (spine trunk
and tap buffers, hold and repair buffers) are within it: the top's furthest function cell is
24.38 um from a spare, at 499.77, 73.03 um. The rest::

    PASS slice utilization: function 54.04% when placed, planned 54 +-1, and spares 0.19% (54.23% with them); 55.45% final with the tree, repair buffers and spares (55.26% without the spares)
    PASS channels: 8.08, 8.08, 8.08 um from u_slice0 eastward (at most 10)
    PASS vt rwb_slice: SLVT 2554 of 22696 placed cells, 11.3% (at most 25%)
    PASS vt rwb_top: SLVT 4872 of 42298 placed cells, 11.5% (at most 25%)
    PASS engine cells: 133082 placed cells (top 42298 + 4 x slice 22696), +9082 or +7.3% against about 124000 (within 20%); without the 2372 spare and tie cells (top 1176 + 4 x slice 299, 1.78%), 130710, +5.4%
    PASS ir sum: (1.757 + 0.348)% x 1.25 = 2.632% (at most 3%)
    (scan chains, coverage, balance, lockups, synchronisers and enable pass at both levels)

The gate-level runs on the routed netlists::

    PASS gate-reset: 9 of 9 control outputs known at the end, 0 errors
    PASS gate-bist: 19 macros pass in 5480 core cycles (limit under 40000), stuck bits in macros 6 17 reported as 6 17
    PASS gate-scan-shift rwb_top: 20 of 20 chains, 29631 scan flops as in doc/scan/rwb_top.scandef
    PASS gate-capture rwb_top: 0 of 29631 scan flops captured X in two complementary loads
    PASS gate-atspeed rwb_top: ... 0 SE values off the schedule, 0 captured and 0 of 29631 unloaded bits off the reference


Figures
-------

::

    SIGNOFF PASS rwb_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures (slice): synth_cells=20605 cell_area_um2=3487.2 wire_length_um=2.3226e+05
      power_mw=34.76 setup_slack_ns=0.1434 hold_slack_ns=0.004241 timed_endpoints=51021
    SIGNOFF PASS rwb_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    figures (top): synth_cells=34579 cell_area_um2=7235.2 wire_length_um=5.0841e+05
      power_mw=175.84 setup_slack_ns=0.033674 hold_slack_ns=0.004083 timed_endpoints=113283
    PASS setup func SS: wns 29.4 ps ... worst at u_axi.in_flight_q[1]$_SDFF_PN0_/D
    PASS hold func FF: wns 4.0 ps ... worst at u_packer.u_header.clear_address_q[0]$_SDFFE_PP0P_/SI
    (16 of 16 flat sessions pass: four modes, setup and hold, SS and FF)
    PASS insertion func SS: 558.5 ps at u_packer.g_fifo[2].u_fifo.g_entry[2].value_q[126]$_DFF_P_/CLK (limit 595)
    PASS skew engine func SS: 70.0 ps, 449.6 at spare_030_00_DFFHQNx1/CLK to 519.6 at u_packer.g_fifo[2].u_fifo.g_entry[2].value_q[126]$_DFF_P_/CLK (limit 100)
    PASS clock slew top func TT: 52.1 ps at spare_082_00_DFFHQNx1/CLK (limit 60)
    signed off: both levels and every own check
