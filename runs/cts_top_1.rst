Top clock tree, first trials
============================

Trials of the top's clock tree on the stitched top (``build/backend/rwb_top/4_1_scan.odb``
at commit ``c5c49e4``), each timed at SS from placement estimates with the clock wires on
M5, and the routed slice's own view for the slices' latency. Arrivals are the late rising
arrival at each register's clock pin.

Stock tree with the slices as sinks
-----------------------------------

With the slices left on the clock net, the tree builder puts them on a macro tree and
balances the registers against their insertion delay (``min_clock_tree_path`` 146 ps and
``max_clock_tree_path`` 222 ps in the slice's slow view). It roots its H-tree at the centre
of all sinks, so the clock first crosses 275 um of spine to reach the root.

::

    clk (in)                       40.1
    wire2133/Y  BUFx12f_SL         32.9     at (95, 12)
    wire2132/Y  BUFx12f_SL         45.1     at (176, 24)
    clkbuf_0_clk/Y                 68.3     at (276, 50)
    ...
    u_slice3/clk                  321.8     (after the 540 ps input delay of this report)

The slice pins came out at 333 to 361 ps and the spine's registers, behind ten delay
buffers of the builder's own balancing, at 550 to 682 ps. That breaks the 595 ps cap by
87 ps before routing, and the spine alone spreads over 130 ps. Adding ``-balance_levels``
made it worse (slice pins 400 to 444 ps).

Trunk of our own
----------------

The slices' clock pins stand at 66.5, 205.4, 344.2 and 483.0 um along the top of the spine,
symmetric about the outline's centre (274.7 um). ``top_clock_trunk.tcl`` takes them off the
clock net before the tree is built and feeds them from an H of BUFx16f_SL buffers no more
than 120 um apart: from the clk pin to the centre, then to the midpoints of each pair, then to
each pin. The register tree is built alone, and a delay chain of BUFx12_SL in front of it
grows until the spine's mean arrival matches the slices' own mean (pin arrival plus the
midpoint of the view's clock tree arcs).

.. list-table::
   :header-rows: 1

   * - Trial
     - Slice pins
     - Spine registers
     - Slice registers (pin + view)
     - Delay stages
   * - stock tree, slices as sinks
     - 333 to 361 ps
     - 550 to 682 ps
     - 479 to 583 ps
     - 10 (the builder's)
   * - trunk, clusters of 30 within 60 um
     - 303 ps
     - 450 to 575 ps, mean 483
     - 449 to 525 ps, mean 487
     - 2
   * - trunk, clusters of 20 within 40 um
     - 303 ps
     - 450 to 525 ps, mean 482
     - 449 to 525 ps, mean 487
     - 2

The tail of the second trial came from leaf nets of 31 sinks spread over 60 um (75 ps from
the leaf buffer to the last pin). Clusters of 20 within 40 um removed it, so the top's tree
uses those. The slice keeps 30 within 60 um, since its tree is already routed and meets its
80 ps.

Repair after the second trial needed 5,412 hold buffers, and that database was routed as a
first look at the top's sign-off. The tree builder also copies the distributor's two clock gates with 257 sinks each
(``clone_1_u_distributor.g_skid[N].u_gate.u_icg``). ``scan_report.tcl`` counts a copy's
flops on the gate's own branch, since the copy takes the same enable at the same level of
the same tree.

Not checked here: the figures above are from placement estimates, and the trunk's wires
are not yet routed. The routed figures come from the flat clock check.
