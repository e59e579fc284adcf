=========================
Onida-RWB release 1.0
=========================

Release 1.0 of Onida-RWB is tagged ``v1.0``. The README's figures and this release come from the
runs named below, on the frozen RTL of commit ``7f4ed8c``.

Verdict
=======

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
==========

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
========

``make handoff`` builds the hand-off of each level from the databases above into
``build/handoff``: GDS, LEF, Liberty at SS, TT and FF, the routed and the power-aware netlists,
SPEF, the SDC of each mode and the scan definition, listed in *Onida-RWB hand-off views*. The
scan definitions are also committed in ``doc/scan/``. The test protocol, the TAP instruction list
and the worked BIST sequence are in *Onida-RWB production test*, and the BIST simulation record
on the final netlists is *Gate-level runs on the third routed top*. Chip integration reads
*Onida-RWB integration notes*.

What was run
============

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
