Router markers beside the tree's rule: the cause
================================================

*Router markers on the fourth routed top* found that one router pass over release 1.2's full top
route, with no edit, counted 749 spacing markers (259 on M1, 488 on M2, 2 on M3), each beside a
net of the tree builder's rule, where the full route's own last iteration had counted 0; why was
not found. *Area and power recovery, first pass* confined the rule to M4 and up, which removed
the markers at both levels. This record finds the cause on the same databases. Scratch OpenROAD
sessions (Python ``odb``), not part of the flow.

The same wires
--------------

The pass was run again (``detailed_route -droute_end_iter 0``, 12 threads, 15 minutes; again
``Number of violations = 749``, the same split by layer) on release 1.2's
``5_2_detail_route.odb`` of the rebuild, and its database written out. Each net's wire was then
compared before and after:

* By encoding (the length of each wire and a checksum of its opcodes and data), 183 nets
  differ, among them all 179 nets of the builder's rule.
* By shape (every wire segment and via of those 183 nets, layer and box, through
  ``dbWirePathItr``), before and after are equal: 11,085 shapes each, none different.

So the pass moved no wire. It rewrote the nets' encoding, and judged the same geometry that the
full route had accepted.

What the rewrite changed
------------------------

A wire is stored as paths, each starting on a layer and optionally naming a non-default rule.
Over the 179 nets of the builder's rule (paths by starting layer, without / with the rule):

.. list-table::
   :header-rows: 1

   * - Database
     - M1
     - M2
     - M3
     - M4
     - M5 to M7
   * - release 1.2, full route
     - 309 / 0
     - 573 / 104
     - 32 / 413
     - 67 / 352
     - 19 / 131
   * - the same after the one pass
     - 0 / 155
     - 451 / 266
     - 127 / 277
     - 309 / 218
     - 113 / 84

The full route wrote every path that starts on an M1 pin, the pin-access stubs of the clock
cells, without the rule: it laid those stubs as default wiring, which fits its own count of 0,
and sign-off's routing check and DRC, which hold nets to the LEF, found nothing there either. A
later router session takes the rule from the net for the whole wire, stubs included, and writes
them back under it (all M1 paths then carry the rule); the markers are where those stubs meet the
rails. That the later session judges the stubs by the rule is read from the rewrite and the
markers' places, not from the router's source. Under the builder's
rule, which asks twice the LEF's spacing on M1 to M3 as well, the stubs beside the M1 and M2 rails
then fall short: the 749 markers, which the ECO's router could not mend since the rails and pins
do not move.

The routed top of release 1.3 (``5_2_detail_route.odb`` and ``5_3_eco.odb`` of *Area and power
recovery, second pass*, rule ``clock_tree`` on 179 nets, M4 and up) shows the same rewrite: the
full route wrote its 302 M1 paths without the rule, the ECO wrote 140 M1 paths with it, and the
179 nets' 10,765 shapes are equal before and after the ECO. The confined rule asks nothing on M1
to M3, so the rewritten stubs pass and the ECO ends with 0 markers.

What it changes in the records
------------------------------

* The hold ECO's count of untouched nets "changed by the router" (``eco.tcl``) compares each
  wire's encoding (its length and count), so a rewrite of the same shapes counts. The 179 of
  42,420 nets that it reports on the top of release 1.3 (*Area and power recovery, second pass*,
  *Sign-off from a clean checkout, release 1.3*) are the 179 nets of the rule, equal shape for
  shape; the router moved none of them. The count is not changed in this release, since that
  changes the ECO stage's key; comparing shapes is the fix.
* The confined rule stays: it is what keeps the stubs, which the full route lays by the LEF,
  legal under every later router session.
