Top, fourth routing
===================

Trunk spacing, split gated-tree nets and a small hold ECO. The top was routed from the global route of *Top tree, fourth build: trunk spacing and split
gated-tree nets* (commit ``0cb142d``) with the fourth routed slice's views, at ``0cb142d``; its hold ECO, fill and GDS ran at ``e058bbd``.

Detailed routing
----------------

At 12 threads it took 61 minutes and ended with no markers::

    [INFO DRT-0199]   Number of violations = 18011.
    [INFO DRT-0199]   Number of violations = 1882.
    [INFO DRT-0199]   Number of violations = 1289.
    [INFO DRT-0199]   Number of violations = 69.
    [INFO DRT-0199]   Number of violations = 8.
    [INFO DRT-0199]   Number of violations = 5.
    [INFO DRT-0199]   Number of violations = 0.
    elapsed 3671.52 s, peak 21955976 kB

The ECO stage's first start raised the spacing of the trunk rule's unused layers (their spacing
is 0, which means the LEF's own) and began a detailed route of the whole top for no change::

    eco spacing: rules raised to the LEF's spacing (dbu): clock_trunk M1 0 to 18, clock_trunk M2 0 to 18, ...

It was stopped, and ``eco.tcl`` now leaves a layer whose spacing a rule does not set (``d4e0264``).

Routed figures
--------------

The flow's extraction of the routed top, with the SDC's own uncertainty::

    routed slow: setup wns 21.3 tns 0.0, hold wns 31.0 tns 0.0
    routed fast: setup wns 99.6 tns 0.0, hold wns -5.7 tns -15.5

The trunk's spacing now meets the LEF's rule, but it did not keep the trunk's load from growing:
the net after the slices' four delay stages went from 28.3 fF on the trunk's own extraction to
49.1 fF (10.1 fF of coupling, against 16.8 fF on the third routed top, and 39.0 fF to ground,
against 30.3 fF, from the wires crossing above and below). On the top's own timing with the
slice's views, the slices' registers went from 13.1 ps ahead of the spine's mean (trunk
extraction) to 13.7 ps behind it (``clock balance: spine registers 501.3 ps, slice pins 330.2
ps, slice registers 515.0 ps``).

Own checks on the routed netlists, before the hold ECO
------------------------------------------------------

``make flat-timing clock-targets`` on the routed top (before its ECO) and the fourth routed
slice::

    PASS insertion func SS: 569.4 ps at u_slice2/u_bank3.rdata[7]$_DFFE_PP_/CLK (limit 595)
    PASS skew engine func SS: 80.2 ps, 453.3 at g_slice[0].u_stage.wr_word$_DFF_P_/CLK to 533.6 at u_slice2/u_bank3.rdata[7]$_DFFE_PP_/CLK (limit 100)
      top registers: 60.7 ps of skew
    PASS skew engine func FF: 76.5 ps      PASS skew engine func TT: 77.2 ps
    PASS clock slew top func TT: 27.5 ps at g_slice[2].u_stage.out_slice[0]$_DFF_P_/CLK (limit 60)
    PASS setup func SS: wns 17.0 ps (bist and capture the same, shift +284.8 ps)
    FAIL hold func FF: wns -5.7 ps, tns -13.9 ps, 4 endpoints below 0, worst at u_ring.g_macro[0].u_sram.u_macro/wd_in[9]
    FAIL hold shift FF: wns -5.7 ps, tns -15.5 ps, 7 endpoints below 0 (capture the same); bist FF +0.9 ps

.. list-table::
   :header-rows: 1

   * - Flat engine, SS unless named
     - Third routed top (``0ddd595``)
     - Fourth routed top, before its ECO
   * - insertion
     - 565.9 ps
     - 569.4 ps
   * - engine skew (SS / FF / TT)
     - 104.2 / 86.7 / 93.2 ps
     - 80.2 / 76.5 / 77.2 ps
   * - top registers' own skew
     - 82.9 ps
     - 60.7 ps
   * - top clock-pin slew at TT
     - 36.7 ps
     - 27.5 ps
   * - setup (func)
     - -6.6 ps, 4 endpoints
     - +17.0 ps
   * - hold at FF (func)
     - -4.0 ps, 43 endpoints
     - -5.7 ps, 4 endpoints (one SRAM's data pins)

Sign-off's slack, routing and clocks checks on the same database (``signoff run --only
slack,routing,clocks``, own ``--out``) agreed: clocks passed 44 of 44 items, routing passed every
rule (it failed only on the pending row ``rwb_top:routing``, which nothing failed under any more),
and hold at FF missed by 5.4 ps::

    fail hold/func/FF: -0.005367 ns (at least 0), u_packer.beat_data[9]$_DFF_P_/QN to u_ring.g_macro[0].u_sram.u_macro/wd_in[9]; 4 of 22360 endpoints miss, by 0.01269 ns in all

The four are data pins of one SRAM, ``u_ring.g_macro[0]``, whose clock comes through a 16-load
net of 73 um (``clknet_1_1__leaf_spine_tap_7_net_regs``, 35 ps of wire at FF) and which asks
50 ps of hold. In shift and capture, scan paths such as the one into
``g_slice[2].u_stage.wr_line[1]`` stand within 0.1 ps of zero as well.

The hold ECO
------------

``TOP_ECO_HOLD = 1`` with a margin of its own (``TOP_ECO_HOLD_MARGIN = 4`` ps) on the SDC's
uncertainty, the slices' extra repair uncertainty dropped, since the wires are extracted here::

    eco hold: worst -5.7 ps under the floor of 0.0 ps, repairing
    eco hold: 16 cells added, 29 nets rerouted

The router stopped once with DRT-1231, on the SE pin of a scan flop that a new buffer stood
beside, then started again with the nets of that cell and its neighbours freed, as ``eco.tcl``
does::

    [ERROR DRT-1231] Pin u_packer.g_fifo\[1\].u_fifo.g_entry\[3\].value_q\[132\]$_DFF_P_/SE does not have access point
    eco hold: DRT-1231 at u_packer.g_fifo\[1\].u_fifo.g_entry\[3\].value_q\[132\]$_DFF_P_, rerouting 149 nets of it and its neighbours, attempt 2
    [INFO DRT-0199]   Number of violations = 1734.
    [INFO DRT-0199]   Number of violations = 1523.
    ...
    [INFO DRT-0199]   Number of violations = 749.   (from the 5th iteration to the last)
    eco hold: 314 of 45280 untouched nets changed by the router, such as _00134_ _00180_ ...
    elapsed 4483.44 s, peak 25356768 kB

The router's first start had 769 markers after its first iteration, before the stop, so the
markers do not come from the freed nets. All 749 are metal spacing markers beside a clock net of
the tree's non-default rule, which asks twice the LEF's spacing: 326 to VDD, 314 to VSS, 56 to
signal nets, 10 to other clock nets, 25 to cells' obstructions and 18 with no second net named. The
stage wrote the database without reading them; ``eco.tcl`` now reads the router's report
(``route_violations.tcl``) and stops on any marker that is not a spacing beside a net with a
non-default rule. The check was seen to fail on a short, on a spacing between two plain nets, on a
missing report and on a line it did not understand, and to pass on this report (``route
violations: 749 left, each a spacing to a net with a non-default rule``).

Sign-off holds nets with a non-default rule to the LEF's spacing. On the ECO's database its
routing check passed 6 of 6 items and its slack check passed every item (``signoff run --only
slack,routing``, own ``--out``; it failed only on the pending row ``rwb_top:slack``, which
nothing failed under any more). The flow's final timing::

    routed slow: setup wns 18.2 tns 0.0, hold wns 31.0 tns 0.0
    routed fast: setup wns 99.6 tns 0.0, hold wns 4.6 tns 0.0

Why the incremental route breaks the tree's rule where the full route did not was not found.
One lead: comparing the wires of every net before and after the ECO, the router changed 185
clock nets, 156 of them under the tree's rule, although the ECO frees signal nets only.

Sign-off of the database before the ECO
---------------------------------------

The routed top before its ECO was kept aside and signed off in full (``signoff run
signoff/rwb_top.toml -j 3 --record`` at ``638f3e3``, 78 minutes, 4,691 s of it in DRC)::

    SIGNOFF OPEN rwb_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

Routing, DRC, LVS, clocks, IR (1.826%), power (184.0 mW) and every other check passed; slack was
open under its pending row (hold -5.4 ps at FF at the four SRAM pins). That verdict is the
fallback of the release, superseded by the sign-off of the ECO's database (*Sign-off of the fourth
routed top*).
