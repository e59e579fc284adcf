Top tree, fourth build: trunk spacing and split gated-tree nets
===============================================================

Two causes found on the third routed top (*Top, third routing: on the spine trunk*) were fixed in
the tree and trunk stages at commit ``0cb142d``, and the top was built again from its scan stage
with the fourth routed slice's views.

Causes
------

* **Trunk spacing.** The trunk's non-default rule kept 0.064 um between its 0.16 um wires and any
  other wire, under the 0.072 um that the LEF asks beside wires this wide, and sign-off found 101
  spacing misses there. The same neighbours loaded the trunk: on the flow's extraction of the
  routed top the net after the slices' four balancing stages had 47.1 fF (30.3 fF to ground and
  16.8 fF of coupling to 69 signal nets, up to 2.7 fF to one), against 28.1 fF on the trunk's own
  extraction, with 3.7 kohm of wire. That is the main part of the 30 ps by which routing moved the
  slices' registers later against the spine's.
* **A gated tree's long net.** The tree builder hangs a gated tree's last-level buffers on one net
  from its root. For the gate of ``g_slice[0].u_stage`` that net reached 16 BUFx16f inputs over
  156 um of half perimeter (14 of them within 10 um of each other, two 140 um east), 5.2 kohm of
  wire, and added 93 ps at FF to the registers at its far end: the top's worst hold misses
  (``u_distributor.g_skid[1].value_q[57]`` to ``g_slice[0].u_stage.wr_data[57]``, -4.0 ps flat)
  and the early end of the engine's skew (``g_slice[0].u_stage.wr_word``).

Fixes
-----

* ``trunk_route.tcl``: the trunk's rule keeps 0.128 um (four times the least spacing). At 0.192 um
  the global router stopped where the trunk's nets meet at the centre::

      [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (300, 66) usage=1005 limit=800

* ``cts.tcl`` with ``TOP_CLOCK_BRANCH_SPAN = 80``: a net of the top's trees that feeds only buffers
  and clock gates over more than 80 um gets one buffer for each group of its loads within a leaf's
  40 um, at the group's middle, and its driver moves to the middle of the new buffers::

      clock branches: 4 nets over their span split, 14 buffers added
      clock taps: 34 delay stages added, 17.0 ps a stage, spread 9.5 ps (tolerance 12.0)

Figures
-------

On the trunk's extraction the chain stayed empty, with the slices' registers 13.1 ps ahead of the
spine's (``clock balance: spine registers 481.1 ps, slice pins 283.2 ps, slice registers 468.0
ps``); routing is expected to close most of that gap. Global route had no overflow (600,557 um of
wire); repair added 763 hold buffers before global route and 754 after it (the third build 27 and
407), since the slices' clk pins now arrive earlier against the spine's registers::

    global route slow: setup wns 6.2 tns 0.0, hold wns 24.0 tns 0.0
    global route fast: setup wns 97.1 tns 0.0, hold wns -3.0 tns -22.1
    after repair slow: setup wns 20.0 tns 0.0, hold wns 33.5 tns 0.0
    after repair fast: setup wns 97.8 tns 0.0, hold wns 7.3 tns 0.0

The flat check on that global route (``make clock-targets FLAT_TOP_ESTIMATE=...
FLAT_ESTIMATE=global_routing FLAT_TRUNK_SPEF=...``, the top on its global-route estimates and the
trunk's extraction, the routed slice on its SPEF), development figures::

    PASS insertion func SS: 529.6 ps at u_packer.g_fifo[2].u_fifo.g_entry[4].value_q[49]$_DFF_P_/CLK (limit 595)
    PASS skew engine func SS: 74.5 ps, 417.2 at u_slice1/u_drain_queue.storage[111][4]$_DFFE_PP_/CLK to 491.8 at u_packer.g_fifo[2].u_fifo.g_entry[4].value_q[49]$_DFF_P_/CLK (limit 100)
      top registers: 56.4 ps of skew, 435.4 at u_ring.g_macro[0].u_sram.rdata[252]$_DFFE_PP_/CLK to 491.8 at u_packer.g_fifo[2].u_fifo.g_entry[4].value_q[49]$_DFF_P_/CLK
    PASS skew engine func FF: 63.5 ps      PASS skew engine func TT: 64.5 ps
    PASS clock slew top func TT: 29.2 ps at u_packer.g_fifo[3].u_fifo.popped_select_q[6]$_DFFE_PP_/CLK (limit 60)
    PASS setup func SS: wns 29.6 ps, worst at pix_ready
    PASS hold func FF: wns 5.9 ps, worst at u_packer.g_fifo[2].u_fifo.g_entry[7].value_q[133]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Flat engine at global route, SS
     - Third build (``dc9e97d``)
     - Fourth build (``0cb142d``)
   * - insertion
     - 528.2 ps
     - 529.6 ps
   * - engine skew
     - 76.7 ps
     - 74.5 ps
   * - top registers' own skew
     - not reported (82.9 ps routed)
     - 56.4 ps
   * - earliest register
     - ``g_slice[0].u_stage.wr_word`` (top), 414.8 ps
     - a slice register, 417.2 ps
   * - setup (func)
     - +9.1 ps
     - +29.6 ps
   * - hold at FF (func)
     - +6.2 ps
     - +5.9 ps

The slices now sit at the early end of the engine's spread and the top's registers at the late
end, so the later slices that routing brings narrow the spread instead of widening it. Detailed
routing was started from this global route.
