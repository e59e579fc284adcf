=========================
Onida-RWB releases
=========================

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
