Router markers on the fourth routed top
=======================================

The top's hold ECO (*Top, fourth routing*) keeps 749 metal spacing markers from its router, each
beside a net of the clock tree's non-default rule, and changes some 185 clock nets that it was not
given. The full detailed route before it had reported 0 markers. This run asks whether the ECO's
edits make those markers.

One router pass over the full route, unchanged
----------------------------------------------

A scratch OpenROAD session at 8 threads read the top's ``5_2_detail_route.odb`` of the clean
rebuild (*Sign-off from a clean checkout*; the same database as the working build's), set the
top's routing layers (signals M2 to M7, clock M4 to M7) and ran ``detailed_route
-droute_end_iter 0 -output_drc ...`` with no edit: no cell added, no wire destroyed, no global
route. It took 18 minutes::

    [INFO DRT-0199]   Number of violations = 749.
    Viol/Layer          M1     M2     M3
    Metal Spacing      259    488      2

The 749 markers lie at the same places as those that the ECO's router kept (744 distinct boxes in
each report, all 744 shared). By their sources:

.. list-table::
   :header-rows: 1

   * - Layer
     - Between
     - Markers
   * - M1
     - a clock net and a rail (VDD or VSS)
     - 219
   * - M1
     - a clock net and itself or a cell
     - 40
   * - M2
     - a clock net and a rail
     - 416
   * - M2
     - a clock net and a signal, or two clock nets
     - 66
   * - M2
     - a rail and a net of the rule (``tap_tck``, ``net3014``)
     - 3
   * - M2 and M3
     - others, each with a net of the rule
     - 5

Every source pair holds one of the 209 nets that carry a non-default rule, which asks twice the
LEF's spacing; most markers sit where such a net reaches a clock cell's pin beside the M1 and M2
rails.

What follows
------------

* The markers are not made by the ECO. They are in the full route's database as soon as a new
  router session reads it back, although the full route's own last iteration counted 0; why the
  router counts them in one session and not in the other was not found.
* The clock nets that the ECO changed without being given them are the router mending these
  markers, which it cannot do against the rails.
* Sign-off's routing check, which holds nets of a rule to the LEF's spacing, and its DRC deck find
  none of them (*Sign-off of the fourth routed top*, *Sign-off from a clean checkout*).
  ``route_violations.tcl`` lets only this kind of marker stand after the ECO.
