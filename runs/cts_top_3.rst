Engine clock: a trunk of eight taps for the spine
=================================================

At global route of the last top (``4d635a1``), the flat engine met the 595 ps insertion cap but
its skew was 144.9 ps at SS against 100 ps, and the spine's own registers spread over
143.8 ps. Every figure below is at SS unless named otherwise.

Cause
-----

The registers' arrivals, binned by x on that global route, had means of 432 to 483 ps in every
50 um stretch but a late end of 510 to 572 ps in every stretch, so the spread was not an
east-west slope. The tree builder's log gave the reason::

     Level 3    Direction: Horizontal   Sub-region size: 75.4715 X 25.5905
     Level 4    Direction: Vertical     Sub-region size: 75.4715 X 12.7953

The builder cuts its region along x and y in turn. The spine is a band about eight times as wide
as it is tall, so after four levels each leaf-level region was still 75 um wide and 13 um tall,
and the nets of its last level ran up to 148 um (``clkbuf_4_4__f``: 15 loads over 129 um). On top
of that, the builder's last clusters gathered leftovers from across such a region (a leaf of
five scan-enable flops of different units over 150 um), and the leaf split hung their parts one
stage below the leaf buffer, on nets as long as the leaf. Those parts made the late end.

Fix
---

The spine now has a trunk of its own (``RWB_SPINE_TAPS``, ``top_clock_trunk.tcl``): from a root
at the band's middle, a binary tree of BUFx16f buffers on the trunk's wide M6 and M7 wires to
eight taps 66.3 um apart, cutting the band along x alone. Each tap takes the loads in its stretch
and is one root of the clock that the builder is given, so the builder makes one tree a tap.
Taps ahead of the latest then get delay stages (``balance_taps``), to within half a stage of the
latest tap's first figure. Because the trees under the taps are about 35 ps deeper than before,
the slices' side of the trunk starts with four stages instead of two.

Two faults showed on the way:

* The first balance chased a moving target. A stage made one tap the latest, and every other tap
  then got one more stage: 42 stages and the spine 30 ps later. The target is now fixed at the
  first figure.
* The flat check at global route failed the top's clock slew at TT, 78.7 ps at
  ``scan_lockup_1_16/CLK`` (as on the last top). The builder's tree under the clock gate of
  ``g_slice[0].u_stage`` drove six flops and that lockup latch from a buffer 92 um away; it has
  no leaf buffers, so the leaf split never saw it. A buffer that drives only registers now moves
  to their middle when it stands more than half a leaf's span away (three buffers on the top,
  none on the slice).

On the trunk's extraction, with placement estimates for every other net::

    clock taps: 32 delay stages added, 17.0 ps a stage, spread 12.5 ps (tolerance 12.0)
    clock balance: spine registers 473.4 ps, slice pins 283.3 ps, slice registers 468.1 ps
    clock balance: 0 delay stages (0 before), slices later than the spine by -5.2 ps, tolerance 12.0 ps

Global route
------------

The top went through the tree, the trunk, repair and global route with the fourth routed slice's
views at commit ``dc9e97d`` (0 overflow, 600,707 um of wire)::

    global route fast: setup wns 97.5 tns 0.0, hold wns -9.0 tns -33.4
    after repair slow: setup wns 1.4 tns 0.0, hold wns 33.5 tns 0.0
    after repair fast: setup wns 97.5 tns 0.0, hold wns 9.6 tns 0.0

The flat clock check on that global route (``make clock-targets FLAT_TOP_ESTIMATE=...
FLAT_ESTIMATE=global_routing FLAT_TRUNK_SPEF=...``, the top on its global-route estimates and the
trunk's extraction, the routed slice on its SPEF), development figures::

    PASS insertion func SS: 528.2 ps at u_axi.fifo[154]$_DFF_P_/CLK (limit 595)
    PASS skew engine func SS: 76.7 ps, 414.8 at g_slice[0].u_stage.wr_word$_DFF_P_/CLK to 491.5 at u_axi.fifo[154]$_DFF_P_/CLK (limit 100)
    PASS skew engine func FF: 60.5 ps      PASS skew engine func TT: 63.6 ps
    PASS clock slew top func TT: 33.2 ps at g_slice[2].u_stage.out_slice[1]$_DFF_P_/CLK (limit 60)
    PASS clock slew u_slice0 func TT: 21.8 ps at u_slice0/u_bank3.u_macro/clk (limit 60)
    PASS setup func SS: wns 9.1 ps     PASS hold func FF: wns 6.2 ps

.. list-table::
   :header-rows: 1

   * - Flat engine at global route, SS
     - Insertion
     - Engine skew
     - Spine's registers
     - Top clock slew at TT
     - Hold at FF after repair
   * - one tree from the spine's middle (``4d635a1``)
     - 572.4 ps
     - 144.9 ps
     - 143.8 ps
     - 78.6 ps
     - -53.7 ps
   * - eight taps, first balance (development)
     - 516.8 ps
     - 65.3 ps
     - 57.7 ps
     - 78.7 ps
     - +5.0 ps
   * - eight taps, fixed target, leaf buffers at their sinks
     - 528.2 ps
     - 76.7 ps
     - 76.7 ps
     - 33.2 ps
     - +9.6 ps

The fixed target rounds each tap to the nearest stage, which costs 11 ps of insertion and
11 ps of skew against the first balance, whose taps happened to land close. Detailed routing
started from this global route.
