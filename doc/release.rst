=========================
Onida-RWB releases
=========================

Each release is the commit below, which also carries its tag. A clone holds
no tags unless they are fetched, so the commit is the reference. The sign-off
of a release was run from a clean checkout of the commit in the last column,
whose flow and sources the release commit holds unchanged; its records landed
after it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Tag
     - ``make signoff`` from a clean checkout of
   * - 1.4
     - ``d1f05ed``
     - ``v1.4``
     - ``c49edc5`` (*Sign-off from a clean checkout, release 1.4*)
   * - 1.3
     - ``9b99a89``
     - ``v1.3``
     - ``601d2d1`` (*Sign-off from a clean checkout, release 1.3*)
   * - 1.2
     - ``555188c``
     - ``v1.2``
     - ``1783816`` (*Sign-off from a clean checkout*)
   * - 1.1
     - ``6da71eb``
     - ``v1.1``
     - not run
   * - 1.0
     - ``16b4e96``
     - ``v1.0``
     - not run

Release 1.4
===========

Release 1.4 of Onida-RWB is tagged ``v1.4``, on the commit that records its runs. It is release
1.3 with spare cells and a metal-programmable revision field in the base layers of both levels
(*Onida-RWB specification*, section Spare cells and the metal revision). The function does not
change: the one RTL change is the ID register's revision byte behind ``rwb_revision`` (the ID
still reads ``0x5257_0100``), and the testbench is unchanged.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Sign-off
   * - ``rwb_slice``
     - built from a clean checkout of ``c49edc5``; the same sign-off figures as *Spare cells and
       the metal revision, first build* (``ea862c8``)
     - SIGNOFF PASS, 28 checks, its 19 recorded figures compared, also with ``--release``
       (*Sign-off from a clean checkout, release 1.4*)
   * - ``rwb_top``
     - built from a clean checkout of ``c49edc5`` (every lattice point of the spare stage kept,
       a leaf of its own for a register on a branch net of the clock tree)
     - SIGNOFF PASS, 29 checks, its 20 recorded figures compared (*Sign-off from a clean
       checkout, release 1.4*)

Both levels are signed off and ``signoff/pending`` is empty. ``make signoff`` in a fresh clone
with an empty build folder rebuilt both levels in 6 h 7 min, gave SIGNOFF PASS at both and passed
every own check: flat timing in all four modes (setup +29.4 ps at SS, hold +4.0 ps
at FF), the clock targets (insertion 558.5 ps, engine skew 70.0 ps at SS, clock-pin slew
52.1 ps at TT), the gate-level reset, BIST (5,480 core cycles, seeded macros 6 and 17
reported), scan shift, capture and at-speed runs, and ``make check-targets`` (spares by type,
ties, open outputs, reach 24.4 um at the top and 23.8 um in the slice against 25 um,
revision cells, IR sum 2.632%, 133,082 placed cells). The top's scan chains equal the
second build's record for record; the scan definition's first line now names ``c49edc5``. ``make handoff`` then built the hand-off in the same clone.

Spare cells
-----------

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Ties
     - Share of placed cells
   * - ``rwb_slice``
     - 23
     - 276: 46 each NAND2x1, NOR2x1, INVx2; 23 each AOI21x1, OAI21x1, AO22x1, BUFx4, HB4xp67,
       DFFHQNx1
     - 23
     - 1.32% of 22,696
   * - ``rwb_top``
     - 90
     - 1,084: 180 each NAND2x1, NOR2x1, INVx2; 90 each AOI21x1, OAI21x1, AO22x1, BUFx4, HB4xp67, DFFHQNx1; 4 DFFASRHQNx1 on apb_pclk
     - 92
     - 2.78% of 42,298
   * - engine (slice four times)
     -
     - 2,188
     - 184
     - 1.78% of 133,082

The revision byte is 16 tie cells (TIEHIx1 and TIELOx1 a bit) side by side at 189.972 to
192.402, 10.800 um in the top, reading 0x00 as the RTL does.

What changed since 1.3
----------------------

Against the release run of 1.3 (*Sign-off from a clean checkout, release 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release 1.3
     - release 1.4
   * - placed cells, slice / top / engine (sign-off's ``placed_cells``)
     - 22,227 / 41,048 / 129,956
     - 22,696 / 42,298 / 133,082 (130,710 without spares and ties; the
       customer's estimate is about 124,000)
   * - other cells, slice / top (placed cells less spares, ties, hold and clock cells)
     - 21,489 / 38,444
     - 21,530 / 38,441
   * - spares and their ties, slice / top
     - 0 / 0
     - 299 / 1,176
   * - hold cells, slice / top
     - 325 / 1,280
     - 444 / 1,321
   * - clock buffers and gates, slice
     - 46 tree, 360 leaves; 7 clock gates
     - 46 tree, 370 leaves; 7 clock gates
   * - clock buffers and gates, top
     - 33 trunk, 39 delay, 166 tree, 1,027 leaves; 59 clock gates
     - 33 trunk, 38 delay, 184 tree, 1,046 leaves; 59 clock gates
   * - slice utilization placed, function / with spares; routed
     - 54.04% / 54.04%; 55.16%
     - 54.04% / 54.23%; 55.45%
   * - setup at SS / hold at FF, slice (sign-off, worst mode)
     - +150.9 / +4.3 ps
     - +143.4 / +4.2 ps
   * - setup at SS / hold at FF, top (sign-off, worst mode)
     - +17.5 / +2.5 ps
     - +33.7 / +4.1 ps
   * - setup at SS / hold at FF, flat engine (four modes)
     - +14.4 / +4.0 ps
     - +29.4 / +4.0 ps
   * - insertion / engine skew at SS; slice skew
     - 544.2 / 61.2 ps; 52.3 ps
     - 558.5 / 70.0 ps; 52.1 ps
   * - clock-pin slew at TT, top / slice
     - 45.4 / 27.1 ps (limit 60)
     - 52.1 / 26.7 ps
   * - sign-off power at TT on the workload: slice; engine; top's own clock
     - 34.61 mW; 174.75 mW; 4.905 mW
     - 34.76 mW; 175.84 mW; 5.285 mW
   * - static IR drop, slice / top (worst rail); sum at 1.25 times the power
     - 0.285% / 1.749%; 2.543%
     - 0.348% / 1.757%; 2.632%
   * - router markers after detailed route / after the ECO
     - 0 / 0 at both levels
     - 0 / 0 at both levels

The changes (*Spare cells and the metal revision, first build* and *second build*):

* ``flow/scripts/spare_cells.tcl`` inserts the spare clusters after global placement and before
  detailed placement on a 23 um diamond lattice over each level's core, denser beside the
  register bank, scoreboard and packer control, with a cluster wherever a function cell would
  still be beyond the spacing; clusters keep out of the SRAM halos, channels and the clock's
  entry; inputs tied, outputs open, gates dont_touch, flops left to the tree builder.
* ``rwb_revision`` and its 16 tie cells, held dont_touch and placed beside the register bank.
* The clock tree stage gives a register that the builder hung on a branch net a leaf of its own
  (design review T9).
* The ECO also sizes slew drivers, and counts the untouched nets that its router moved by their
  shapes.
* ``make check-targets`` counts spares by type and level, checks ties and open outputs, holds
  the reach to the pitch and checks the revision cells; ``make test-spare-check`` and ``make
  test-revision-check`` show those checks failing on spoilt copies.
* Records: *Spare cells and the metal revision, first build*, *second build*, *Sign-off from a
  clean checkout, release 1.4*.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - TAP output budget
     - its reference edge (TDO launched on the falling edge of TCK) waits for the customer's
       confirmation (design review S5)
   * - margins
     - every timing figure is met, but hold at FF rests on 4.1 ps at the top (release 1.3: 2.5), 4.2 ps in the slice (4.3) and 4.0 ps flat (4.0); setup at SS on 33.7 ps at the top (17.5) and 29.4 ps flat (14.4)
   * - engine skew
     - 70.0 ps at SS against 100 (release 1.3: 61.2). The spare flops are sinks of the tree and count: the earliest register at SS is a spare flop. The earlier builds with spares gave 67.3 to 84.1 ps; what moves it from build to build has not been traced

Contents
--------

As in release 1.1 below, from the databases above, with the top's new scan definition: ``make
handoff`` was run in the clean clone of ``c49edc5`` after ``make signoff`` (*Onida-RWB hand-off
views*).


Release 1.3
===========

Release 1.3 of Onida-RWB is tagged ``v1.3``, on the commit that records its runs. The RTL is the
frozen RTL of commit ``7f4ed8c`` and the testbench is unchanged; both levels are rebuilt by the
flow of *Area and power recovery, first pass* and *Area and power recovery, second pass*, which
recovers hold cells and clock power.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Sign-off
   * - ``rwb_slice``
     - *Area and power recovery, second pass*, built at ``3df922f``; rebuilt byte for byte from a
       clean checkout of ``601d2d1``
     - SIGNOFF PASS, 29 checks, its 19 recorded figures compared, also with ``--release``
       (*Sign-off from a clean checkout, release 1.3*); earlier SIGNOFF PASS, 28 checks, with
       ``--record`` (``c8a66f9``)
   * - ``rwb_top``
     - *Area and power recovery, second pass*, built at ``5ed28e8``; rebuilt byte for byte from a
       clean checkout of ``601d2d1``
     - SIGNOFF PASS, 30 checks, its 20 recorded figures compared, also with ``--release``
       (*Sign-off from a clean checkout, release 1.3*); earlier SIGNOFF PASS, 29 checks, with
       ``--record`` (``2cf7a2d``)

Both levels are signed off and ``signoff/pending`` is empty. ``make signoff`` in a fresh clone
with an empty build folder rebuilt both levels in 3 h 6 min, gave SIGNOFF PASS at both and passed
every own check: flat timing in all four modes (setup +14.4 ps at SS, hold +4.0 ps at FF), the
clock targets (insertion 544.2 ps, engine skew 61.2 ps at SS, clock-pin slew 45.4 ps at TT), the
gate-level reset, BIST (5,480 core cycles, seeded macros 6 and 17 reported), scan shift, capture
and at-speed runs, and ``make check-targets`` (IR sum 2.543%, 129,956 placed cells). ``make
handoff`` then built the hand-off in the same clone.

What changed since 1.2
----------------------

Against the release run of 1.2 (*Sign-off from a clean checkout*); the figures of 1.3 are those
of *Area and power recovery, second pass*, which the clean run reproduced.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - release 1.2
     - release 1.3
   * - placed cells, slice / top / engine (sign-off's ``placed_cells``)
     - 24,170 / 44,075 / 140,755
     - 22,227 / 41,048 / 129,956 (-7.7%; the customer's estimate is about 124,000)
   * - hold cells, slice / top / engine
     - 2,248 / 4,308 / 13,300, all BUFx2
     - 325 HB4xp67 / 1,270 HB4xp67 and 10 BUFx2 / 2,580 (19%)
   * - clock buffers, slice
     - 46 tree and 360 leaf BUFx12 in SLVT, 7 clock gates
     - 46 tree BUFx12 in SLVT; leaves 196 BUFx6f and 62 BUFx4f in LVT, 88 BUFx4f, 12 BUFx6f and 2
       BUFx8 in SLVT; 7 clock gates
   * - clock buffers, top
     - 33 trunk, 38 delay stages, 166 tree and 1,027 leaf BUFx16f in SLVT; 59 clock gates
     - 33 trunk, 4 BUFx16f and 35 BUFx2 delay stages, 166 tree BUFx16f, all SLVT; leaves 630
       BUFx4f, 184 BUFx6f, 66 BUFx10, 15 BUFx12f and 2 BUFx12 in SLVT, 101 BUFx4f and 29 BUFx6f
       in LVT; 59 clock gates
   * - sign-off power at TT on the workload, slice: clock / sequential / combinational / SRAM
       (SRAM an estimate)
     - 2.942 / 3.308 / 2.528 / 27.330 mW
     - 1.731 / 3.312 / 2.232 / 27.330 mW
   * - the same, top's own cells (SRAM an estimate, the top's three SRAMs)
     - 7.512 / 6.443 / 7.056 / 18.561 mW (its routed top before the hold ECO)
     - 4.905 (-34.7%) / 6.451 / 6.412 / 18.563 mW
   * - setup at SS / hold at FF, slice (sign-off, worst mode)
     - +155.5 / +9.6 ps
     - +150.9 / +4.3 ps
   * - setup at SS / hold at FF, top (sign-off, worst mode)
     - +20.9 / +4.9 ps
     - +17.5 / +2.5 ps
   * - setup at FF / hold at SS (sign-off, func), slice; top
     - not in the record; top hold at SS +31.0 ps
     - +261.8 / +17.6 ps; +116.4 / +21.6 ps
   * - setup at SS / hold at FF, flat engine (four modes)
     - +16.9 / +4.6 ps
     - +14.4 / +4.0 ps
   * - insertion / engine skew at SS; slice skew
     - 569.4 / 80.7 ps; slice 63.3 ps
     - 544.2 / 61.2 ps; slice 52.7 ps alone, 52.3 ps in the engine
   * - clock-pin slew at TT, top / slice
     - 27.6 / 22.7 ps
     - 45.4 / 27.1 ps (limit 60)
   * - static IR drop, slice / top (VDD, VSS); R7 sum at 1.25 times the power
     - 0.353, 0.306% / 1.813, 1.826%; 2.724%
     - 0.285, 0.240% / 1.737, 1.749%; 2.543%
   * - router markers after detailed route / after the ECO
     - 0 / 749 kept beside the tree's rule at the top
     - 0 / 0 at both levels

The changes (*Area and power recovery, first pass* and *second pass*):

* Hold repair has the kit's hold cells (``HB1xp67`` to ``HB4xp67``); setup repair and resizing do
  not. Each excluded cell class is named in ``flow/flow.mk`` with its reason, in place of the
  platform's stock list.
* Each hold-repair margin is derived from the measured gap between the estimate at its stage and
  the routed extraction, per corner and level, beside the setting: hold 5 ps at the top (was
  12) and 6 ps in the slice (was 14), slice setup 0 (was 20), 29 ps of hold uncertainty at the
  slices' pins at the top (was 20) and 26 ps at the top's SRAM inputs (new; release 1.2 left
  those to its ECO). The top's setup margin stays at 20 ps.
* The slice's tree above its leaves is routed and extracted ahead of every other net (stage
  ``4_2_tree``), as the top's trunk is; the global router had sent a tree net round a bank on M3.
* The leaf buffers of both levels are sized for the load and span of their clusters, in LVT
  where the stage delay allows; the top's tap delays are re-derived on the new leaves.
* The tree's non-default rule applies on M4 and above only, so leaf wiring beside the M1 and M2
  rails is judged by the LEF's spacing; the hold ECO stops on any router marker.
* Records: *Area and power recovery, first pass*, *Area and power recovery, second pass*,
  *Sign-off from a clean checkout, release 1.3*, *Router markers beside the tree's rule: the
  cause*.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - TAP output budget
     - its reference edge (TDO launched on the falling edge of TCK) waits for the customer's
       confirmation (design review S5)
   * - margins
     - every timing figure is met, but the top's hold at FF rests on 2.5 ps (release 1.2: 4.9),
       its setup at SS on 17.5 ps (20.9) and the flat engine's on 14.4 and 4.0 ps (16.9 and 4.6)
   * - router markers beside the tree's rule
     - with the rule confined to M4 and up, no level has a router marker after its full route or
       its ECO, and the ECO stops on any marker. Cause of release 1.2's 749 (*Router markers
       beside the tree's rule: the cause*): the full route writes each ruled net's pin-access
       stubs on M1 without the rule, and a later router session applies the net's rule to the
       same shapes, beside the M1 and M2 rails. Left open: the ECO's count of untouched nets
       "changed by the router" compares encodings, so the top's 179 are rewrites of the rule's
       nets with their shapes unchanged; comparing shapes changes the ECO stage's key and waits
       for the next rebuild.
   * - SLVT in the top's clock
     - 897 of the top's 1,027 leaves stay in SLVT, where the leaf sizing found LVT more than 2 ps
       a stage slower; the trunk and the tree's inner buffers stay BUFx16f in SLVT. Insertion has
       50.8 ps left against 595 ps, which was not tried for LVT leaves.

Contents
--------

As in release 1.1 below, from the databases above: ``make handoff`` was run in the clean clone at
``601d2d1`` after ``make signoff`` (*Onida-RWB hand-off views*).


Release 1.2
===========

Release 1.2 of Onida-RWB is tagged ``v1.2``, on the commit that records its runs. It holds the
databases of release 1.1, unchanged: the frozen RTL of commit ``7f4ed8c``, the slice of *Slice,
fourth routing* and the top of *Top, fourth routing*. What is new is that ``make signoff`` from
a clean checkout has been run and passes.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Sign-off
   * - ``rwb_slice``
     - *Slice, fourth routing*, rebuilt byte for byte from the RTL at ``1783816``
     - SIGNOFF PASS, 29 checks, its 19 recorded figures compared (*Sign-off from a clean
       checkout*); earlier SIGNOFF PASS, 28 checks, with ``--record`` (``0e527cd``)
   * - ``rwb_top``
     - *Top, fourth routing*, rebuilt byte for byte from the RTL at ``1783816``
     - SIGNOFF PASS, 30 checks, its 20 recorded figures compared (*Sign-off from a clean
       checkout*); earlier SIGNOFF PASS with ``--record`` (29 checks, ``17a1e46``) and
       ``--release`` (30 checks, ``8b73dd9``)

Both levels are signed off and ``signoff/pending`` is empty. ``make signoff`` in a fresh clone
with an empty build folder rebuilt both levels in 3 h 22 min, gave SIGNOFF PASS at both and
passed every own check: flat timing in all four modes (setup +16.9 ps at SS, hold +4.6 ps at
FF), the clock targets (insertion 569.4 ps, engine skew 80.7 ps at SS, clock-pin slew 27.6 ps at
TT), the gate-level reset, BIST (5,480 core cycles, seeded macros 6 and 17 reported), scan
shift, capture and at-speed runs, and ``make check-targets`` (IR sum 2.72%, 140,755 placed
cells). ``make handoff`` then built the hand-off in the same clone.

What changed since 1.1
----------------------

* Every file that a flow stage's key hashes is now also that stage's prerequisite, and a missing
  one fails the key. A clean checkout had started the top's floorplan before the placed slice's
  abstract existed, and the old order of ``make signoff`` had the same gap.
* ``make signoff`` runs independent steps side by side (the top's synthesis and placement beside
  the slice's layout, the slice's sign-off beside the top's layout, the own checks beside the
  top's sign-off) and includes the at-speed capture run.
* Records: *Sign-off from a clean checkout*, *Router markers on the fourth routed top*.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - TAP output budget
     - its reference edge (TDO launched on the falling edge of TCK) waits for the customer's
       confirmation (design review S5)
   * - router markers beside the clock tree's rule
     - the ECO kept 749 spacing markers beside nets of the tree's non-default rule (twice the
       LEF's spacing), mostly to the M1 and M2 rails; one router pass over the unchanged full
       route finds the same 749 (*Router markers on the fourth routed top*), so the ECO does not
       make them, but why the full route counted 0 was not found. Sign-off's routing (LEF)
       rules and DRC find none.

Contents
--------

As in release 1.1 below; ``make handoff`` was also run at ``1783816`` after the clean
``make signoff``, and its files equal those of release 1.1 but for the date stamps in the GDS
and SPEF (*Onida-RWB hand-off views*).


Release 1.1
===========

Release 1.1 of Onida-RWB is tagged ``v1.1``, on the commit that records its runs. The RTL is
the frozen RTL of commit ``7f4ed8c``, as in release 1.0; only the top's back end changed.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Sign-off
   * - ``rwb_slice``
     - *Slice, fourth routing*, routed at ``ab046e2``
     - SIGNOFF PASS, 28 checks (*Sign-off of the fourth routed slice*, ``0e527cd``); with
       ``--release``, 29 checks
   * - ``rwb_top``
     - *Top, fourth routing*, routed at ``0cb142d``, hold ECO and GDS at ``e058bbd``
     - SIGNOFF PASS, 29 checks (*Sign-off of the fourth routed top*, ``17a1e46``); with
       ``--release``, 30 checks (``8b73dd9``)

Both levels are signed off, and ``signoff/pending`` is empty. The project's own checks pass on
the routed netlists of both levels: flat timing in all four modes at SS and FF (setup +16.9 ps,
hold +4.6 ps), the clock targets (insertion 569.4 ps and engine skew 80.7 ps at SS, clock-pin
slew 27.6 ps at TT), ``make check-targets`` (IR sum 2.72% at 1.25 times the power, 140,755
placed cells, SLVT 11.7% at the top) and ``make gate-all`` (BIST in 5,480 core cycles with
seeded faults reported by macro number, reset, scan shift, capture and at-speed capture).

What changed since 1.0
----------------------

* The trunk's non-default rule keeps 0.128 um of spacing (0.064 um broke the LEF's 0.072 um
  beside wide wires 101 times).
* A net of the top's trees that feeds only buffers and clock gates over more than 80 um gets a
  buffer for each group of its loads: the gated tree of ``g_slice[0].u_stage`` had added 93 ps at
  FF to its far registers, which made the top's hold misses and the early end of its skew.
* The top's hold ECO is on, with a 4 ps margin on the SDC's uncertainty: 16 buffers mended the
  last 5.4 ps at one SRAM's data pins. Its router kept 749 spacing markers beside clock nets of
  the tree's non-default rule, which sign-off's routing rules (the LEF's) and DRC do not find;
  the ECO stage now reads the router's markers and stops on any other kind.
* Records: *Top tree, fourth build*, *Top, fourth routing*, *Gate-level runs on the fourth routed
  top* (the BIST simulation record), *Sign-off of the fourth routed top*.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - ``make signoff`` from a clean checkout
     - not run; it rebuilds both levels to GDS and signs them off, about five hours on this
       machine. Its steps were run one by one on the build that the figures come from.
   * - TAP output budget
     - its reference edge (TDO launched on the falling edge of TCK) waits for the customer's
       confirmation (design review S5)
   * - hold ECO's router markers
     - why the incremental route breaks the clock tree's non-default spacing where the full
       route did not was not found; sign-off does not judge that rule

Contents
--------

``make handoff`` builds the hand-off of each level from the databases above into
``build/handoff``: GDS, LEF, Liberty at SS, TT and FF, the routed and the power-aware netlists,
SPEF, the SDC of each mode and the scan definition, listed in *Onida-RWB hand-off views*; it was
run on these databases at ``17a1e46``. The scan definitions are committed in ``doc/scan/``. The
test protocol, the TAP instruction list and the worked BIST sequence are in *Onida-RWB
production test*, and chip integration reads *Onida-RWB integration notes*.


Release 1.0
===========

Release 1.0 of Onida-RWB is tagged ``v1.0``. Its figures come from the runs named below, on the
frozen RTL of commit ``7f4ed8c``.

Verdict
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Database
     - Sign-off
   * - ``rwb_slice``
     - *Slice, fourth routing*, routed at ``ab046e2``
     - SIGNOFF PASS, 28 checks (*Sign-off of the fourth routed slice*, ``0e527cd``)
   * - ``rwb_top``
     - *Top, third routing*, routed at ``dc9e97d`` and taken to GDS at ``0ddd595``
     - SIGNOFF FAIL, 27 checks passed; routing failed and slack open (*Sign-off of the third
       routed top*, ``c422b28``)

The engine as a whole is **not signed off**. The slice is. The top and the project's own flat
checks leave the items below open, each kept in ``signoff/pending`` with its figure and cause.

Open items
----------

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Item
     - Figure
     - Cause and next step
   * - top routing (``rwb_top:routing``)
     - 101 metal spacing misses on M6 and M7, each between a signal wire and a trunk wire
     - the trunk's non-default rule kept 0.064 um of spacing against the LEF's 0.072 um for wide
       wires; the ECO stage now raises the rule and lets the router repair, a run that had not
       finished at release
   * - top hold (``rwb_top:slack``)
     - -3.5 ps at FF in all four modes, 40 endpoints, the top's own registers
     - the gated tree of ``g_slice[0].u_stage`` clocks its flops 86 ps after the flops that
       launch into them; the hold ECO that would mend it stopped with DRT-1231 in its router
   * - flat timing (``flat_timing``)
     - setup -6.6 ps at SS on 4 clock-gate enables in ``u_axi``, hold -4.0 ps at FF on 43
       endpoints
     - the top's hold above, and the taps' clock to the gates in ``u_axi``
   * - engine skew (``clock_targets``)
     - 104.2 ps at SS against 100 ps (86.7 ps at FF, 93.2 ps at TT)
     - detailed routing loaded the slices' side of the trunk beyond its pre-route extraction;
       the spine's delay chain is to be set on the routed extraction
   * - TAP output budget
     - its reference edge (TDO launched on the falling edge of TCK) waits for the customer's
       confirmation
     - design review S5

Contents
--------

``make handoff`` builds the hand-off of each level from the databases above into
``build/handoff``: GDS, LEF, Liberty at SS, TT and FF, the routed and the power-aware netlists,
SPEF, the SDC of each mode and the scan definition, listed in *Onida-RWB hand-off views*. The
scan definitions are also committed in ``doc/scan/``. The test protocol, the TAP instruction list
and the worked BIST sequence are in *Onida-RWB production test*, and the BIST simulation record
on the final netlists is *Gate-level runs on the third routed top*. Chip integration reads
*Onida-RWB integration notes*.

What was run
------------

* ``signoff run --record`` of each level, as above.
* ``make flat-timing`` and ``make clock-targets`` on the routed netlists and SPEF of both levels
  (*Top, third routing*).
* ``make gate-all`` on the same netlists: BIST, reset, scan shift, capture and at-speed capture,
  all passing.
* ``make handoff`` on the same databases.

* ``signoff run --release`` of the slice: SIGNOFF PASS, 29 checks, its recorded figures compared.
  The top's release run was not made, since its full run already fails.
* ``make check-targets``: every layout and IR target met (IR sum 2.72% at 1.25 times the power,
  140,852 placed cells, SLVT 11.6% at each level), and the chains of both levels traced again.

Not run: ``make signoff`` from a clean checkout. It rebuilds both levels to GDS and signs them off,
about five hours on this machine, which this release did not have; its steps were run one by one
on the build that the figures above come from.
