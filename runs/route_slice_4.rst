Slice, fourth routing: a leaf across an SRAM, and hold kept for flat timing
===========================================================================

The third routed slice passed every sign-off class but one. Three clock pins missed the 60 ps
clock slew at TT by 0.2 ps, all on one leaf::

    60.3 u_bank2.rdata[109]$_DFFE_PP_/CLK net clknet_leaf_split_26 drv clkbuf_leaf_split_26 fanout 5 hpwl 24.6
    21.0 u_drain_queue.storage[53][6]$_DFFE_PP_/CLK net clknet_leaf_split_44 ...

Every other leaf stayed at 21 ps. The leaf held four sinks within 25 um, under the 35 um
cluster span, but one sink stood west of bank 2 and three east of it. The copy's buffer was
centred on the macro, legalised to its west edge, and its wire ran over the SRAM. The leaf
split now also divides a leaf whose sinks' box overlaps a macro, until no part does
(``cts.tcl``, 15 more buffers than before).

The slice's hold at FF was +3.6 ps on its own extraction. Flat timing reads hold inside a
block a few ps worse than the block alone, so the ECO stage now repairs hold whenever the
slice ends under 8 ps (``SLICE_ECO_HOLD_BELOW``), with the usual 14 ps margin of repair.

The slice was rebuilt from its stitched database at commit ``ab046e2``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third routing (``7db949d``)
     - Fourth routing (``ab046e2``)
   * - setup at SS (flow extraction)
     - +155.2 ps
     - +144.0 ps
   * - hold at FF (flow extraction)
     - +3.5 ps
     - +9.6 ps
   * - clock insertion at SS / FF (``make clock-report-slice``)
     - 251.6 / 175.8 ps
     - 255.4 / 183.8 ps
   * - clock skew at SS / FF
     - 64.3 / 55.4 ps
     - 63.3 / 59.0 ps
   * - worst clock pin slew at TT (sign-off)
     - 60.212 ps
     - passes (21.8 ps at the bank's clock pin on the flat check)
   * - cell area
     - 9,290 um2
     - 9,303 um2
   * - detailed routing
     - 31 minutes
     - 29 minutes, 0 markers

The ECO stage found hold at +6.5 ps on its extraction, added 153 hold buffers and rerouted the
302 nets that they touched; the router changed 36 of the 24,532 other routed nets. It took
16.5 minutes, 12.7 of them in detailed routing::

    eco hold: worst 6.5 ps under the floor of 8.0 ps, repairing
    eco hold: 153 cells added, 302 nets rerouted
    eco hold: 36 of 24532 untouched nets changed by the router
    routed fast: setup wns 256.0 tns 0.0, hold wns 9.6 tns 0.0

The slice's share of the engine's 595 ps is now 260 ps (specification, section Clock
insertion and skew), since the trunk's four balancing stages put the slice pins at 283 ps.
The slice measures 255.4 ps at SS against it.

Sign-off
--------

``signoff run signoff/rwb_slice.toml -j 3 --record`` on this slice at ``ab046e2`` (27 minutes)
passed 27 checks and failed one, clocks, only because its pending row no longer covered
anything::

    FAIL  clocks       20 of 21 items passed
            fail pending/*: nothing fails under the pending row rwb_slice:clocks: remove the row
    SIGNOFF FAIL rwb_slice (not signed off): 27 passed; failed: clocks

with setup at +155.5 ps and hold at +9.6 ps. The row is removed, and the slice's verdict is
taken from the run on the release commit (*Sign-off of the fourth routed slice*).
