Top, third routing: on the spine trunk
======================================

The top was routed on the tree of *Engine clock: a trunk of eight taps for the spine* and the
fourth routed slice's views, from its global route at commit ``dc9e97d`` (0 overflow), and taken
to GDS at ``0ddd595``.

Detailed routing
----------------

At 12 threads it took 91 minutes and ended with no markers::

    [INFO DRT-0199]   Number of violations = 16462.
    [INFO DRT-0199]   Number of violations = 1698.
    [INFO DRT-0199]   Number of violations = 1023.
    [INFO DRT-0199]   Number of violations = 65.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    elapsed 5436.14 s, peak 22846944 kB

The last top stalled at 16 markers after 95 minutes on a busier machine.

The hold ECO
------------

The flow's extraction of the routed top gave setup +8.4 ps at SS and hold -6.3 ps at FF (TNS
-99.4 ps, with the 20 ps of hold uncertainty that repair gives the slices' clk pins). The ECO
stage added 773 hold buffers, freed the 1,528 nets that they touched and started the router::

    eco hold: worst -6.3 ps under the floor of 0.0 ps, repairing
    eco hold: 773 cells added, 1528 nets rerouted
    [ERROR DRT-1231] Pin u_packer.u_address.op_tag_q\[7\]$_DFF_P_/D does not have access point

The router stopped 43 minutes into its first pass, on the D pin of a flop whose net a hold
buffer had changed. The same had happened on the last top's routed database in a scratch run, on
the SE pin of a scan flop beside a new buffer, 34 minutes in. Two changes went into
``eco.tcl`` for it:

* On DRT-1231 the nets of the named cell lose their wires too and the router starts again, up to
  four times. On the last top the second start ran past 60 minutes at 3 threads without an
  answer and was stopped, since its memory and the rebuilt top's ECO together came near the
  machine's 48 GB.
* New cells keep ``TOP_ECO_PADDING`` sites free beside them (one site, 54 nm). This did not
  prevent the stop on the rebuilt top, where the blocked pin was on a changed net.

Neither got the ECO through in the time left, so the top's hold ECO is off (``TOP_ECO_HOLD =
0``) and the top went to GDS from its detailed route. Its final timing on the flow's extraction::

    routed slow: setup wns 14.8 tns 0.0, hold wns 26.0 tns 0.0
    routed fast: setup wns 100.2 tns 0.0, hold wns -4.6 tns -93.1

Own checks on the routed netlists
---------------------------------

``make flat-timing clock-targets`` on the two routed levels and their SPEF::

    PASS insertion func SS: 565.9 ps at u_slice2/u_bank3.rdata[7]$_DFFE_PP_/CLK (limit 595)
    FAIL skew engine func SS: 104.2 ps, 426.1 at g_slice[0].u_stage.wr_word$_DFF_P_/CLK to 530.3 at u_slice2/u_bank3.rdata[7]$_DFFE_PP_/CLK (limit 100)
      top registers: 82.9 ps of skew
    PASS skew engine func FF: 86.7 ps     PASS skew engine func TT: 93.2 ps
    PASS clock slew top func TT: 36.7 ps at g_slice[2].u_stage.out_slice[1]$_DFF_P_/CLK (limit 60)
    PASS clock slew u_slice0 func TT: 21.8 ps at u_slice0/u_bank3.u_macro/clk (limit 60)
    FAIL setup func SS: wns -6.6 ps, tns -19.3 ps, 4 endpoints below 0, worst at u_axi.g_fifo[0].u_gate.u_icg/ENA
    FAIL hold func FF: wns -4.0 ps, tns -82.6 ps, 43 endpoints below 0, worst at g_slice[0].u_stage.wr_data[57]$_DFF_P_/D

.. list-table::
   :header-rows: 1

   * - Flat engine, SS
     - Global route (``dc9e97d``)
     - Routed (``0ddd595``)
     - Second routed top
   * - insertion
     - 528.2 ps
     - 565.9 ps
     - 661.8 ps
   * - engine skew
     - 76.7 ps
     - 104.2 ps
     - 195.6 ps
   * - top clock slew at TT
     - 33.2 ps
     - 36.7 ps
     - 127.9 ps
   * - setup (func)
     - +9.1 ps
     - -6.6 ps
     - -48.6 ps
   * - hold at FF (func)
     - +6.2 ps
     - -4.0 ps
     - -23.2 ps

The skew grew by 27 ps in detailed routing, on the slices' side of the trunk. The trunk stage
extracts the trunk routed alone, with no neighbours; after full routing the nets behind the
four balancing stages went from 30 to 50 fF and the east and west runs from 10 to 20 fF. The
slices' registers came 47 ps later than on that extraction and the spine's 11 to 18 ps later,
which put the whole spread at the top's early end (``g_slice[0].u_stage``) and the slices'
late end. One delay stage more on the spine's chain would centre the two, but it needs the same
incremental route as the hold ECO.

The hold misses are the top's own. The worst capturing flop hangs on the gated tree of
``g_slice[0].u_stage``, whose 141 registers are spread over about 130 um; its level-4 net adds
93 ps at FF, so that flop is clocked 86 ps after the flop in ``u_distributor`` that launches into
it. The setup misses are the enables of the clock gates in ``u_axi``, which the taps now clock
earlier than the flops that drive them.

Gate-level runs on the routed netlists
--------------------------------------

``make gate-all`` on the routed netlists of both levels: see *Gate-level runs on the third
routed top* in ``runs/gate_top_3.rst``.
