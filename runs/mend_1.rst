==============================================================
APB decode and strobes, and short core resets: mend and top
==============================================================

Four defects of release 1.4 against *Onida-RWB interface* were mended in the RTL of ``rwb_top``
(``48c8069``), the bench was given a test for each (``48c8069``, ``cb3d9bc``), and the top was
laid out again from synthesis and signed off on the working build. The slice's RTL is unchanged,
and its layout was rebuilt from an empty build folder on this machine alongside.

The defects and the mends
=========================

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Defect on release 1.4
     - Cause
     - Mend
   * - A read of 0x001 to 0x003 or 0x00A, or a write of 0x011, was refused with
       ``apb_pslverr``
     - ``rwb_apb_regs`` compared all 12 bits of ``apb_paddr``
     - decode on ``apb_paddr[11:2]`` alone
   * - A CTRL write of 1 with ``apb_pstrb`` 0xE started a frame (or set BAD_CONFIG); a
       STATUS write of 0x1F00 with 0xD cleared every sticky bit
     - START and the W1C bits ignored the strobes
     - START needs ``apb_pstrb[0]``, the W1C bits ``apb_pstrb[1]``
   * - After a core reset of two or three cycles the AXI port opened ahead of the AXI master's
       reset, and the NoC port took stale beats of the abandoned frame
     - the port flop, cleared by ``rst_n``, loaded its unit's registered reset at the first
       edge after the release, before the reset had travelled four flops down the delay line
     - the port flop opens only after the unit's reset has been seen low since ``rst_n`` fell
       (``rwb_port_reset``)
   * - A START written just before a core reset of 2 to 7 cycles was taken after it
     - the start crossing's clk side left reset before the request, launched up to one
       ``apb_pclk`` period after the write, had reached its synchronizer
     - the core reset is held for 64 clk cycles after its two-flop release
       (``rwb_core_reset``); it now ends 66 clk edges after ``rst_n`` rises
   * - The top's sign-off configuration waived the status and fail registers in shift and
       capture as not loaded across domains
     - their APB and TAP sides are not forced in test mode
     - the reason now says that they take pattern data, which no scan flop captures, and that
       their own resets clear them

With the hold, ``axi_bready`` rises at the 71st clk edge after ``rst_n`` rises (the 7th on
release 1.4). A BIST start is launched two TCK periods (80 ns) after Update-DR, longer than the
hold, so one that is in flight at a short core reset may still be delivered, which the
documents allow. In the bench it was delivered when ``rst_n`` fell 2 to 11.5 ns after Update-DR
and dropped from 11.75 ns on; it was never delivered twice, and every BIST result was clean.

Bench
=====

Four tests were written from the documents and run on release 1.4's RTL (a worktree at
``v1.4``) and on the mended RTL. Sign-off allows twelve runs, so a run may now list several
tests: the new tests run after reset_apb and reset_core in those runs.

.. list-table::
   :header-rows: 1

   * - Test (run)
     - Release 1.4
     - Mended
   * - apb_offsets (reset_apb): every register at byte offsets 1 to 3, writes at offsets,
       unmapped holes still refused
     - ``APB read of 001: pslverr 1, expected 0``
     - pass
   * - apb_strobes (reset_apb): START and STATUS writes without the needed strobe byte, with
       WIDTH 0 and with a valid frame waiting
     - ``APB write 00000001 to 004: pslverr 1, expected 0``; strobes 0xD clear every sticky
       bit
     - pass
   * - reset_ports (reset_core): a 256 x 16 frame with ``axi_wready`` high 30% of cycles and at
       least 8 bursts outstanding, ``rst_n`` low over 2 and over 3 edges; the ports stay low, and
       ``axi_bready`` must rise at edge 71; a frame after the reset is checked by the model
     - ``axi_awvalid 0 axi_wvalid 1 axi_bready 1 in cycle 1 after rst_n rose ... the slave took
       the W beat``; ``axi_bready fell in cycle 3``; a stale beat with ``wlast`` 0 on a one-beat
       burst
     - pass; ``axi_bready`` rose at edge 71 after both resets
   * - reset_start (reset_core): 33 pairs of reset length L = 2 to 7 edges and delay D, START
       pending at the reset; then a frame with another configuration; 11 BIST starts around a
       short core reset
     - 15 cases: ``the START was taken (STATUS 00001002, pix_ready rose)``, all with D + L up to
       6 in the bench's timing
     - pass

Every existing test passes unchanged on the mended RTL; the twelve runs took about 21 s together
(18.2 s by sign-off's ``rtl_simulation_s``, limit 40). ``signoff run --only
lock,design,bench,coverage,mutants`` at both levels:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - coverage, lines / branches
     - mutants, all / control
   * - rwb_top
     - 17 of 17
     - 99.1% / 96.8%
     - 28 of 30 / 20 of 20
   * - rwb_slice
     - 15 of 15
     - 99.3% / 99.2%
     - 30 of 30 / 19 of 20

The first mutant run on the mended RTL let two mutants survive that the bench used to catch,
because two checks were timed from the old release two edges after ``rst_n``: top mutant 19 (the
status crossing's hold-off count, bit 5 stuck at 0) and slice mutant 10 (reset value of
``bist_fail[3]`` inverted). The hold-off bound now counts the 64-cycle hold (``irq`` no sooner
than 214 ns after ``rst_n`` rises; 232.5 and 234.4 ns measured, 202.5 and 194.4 ns with the
mutant), and the bist step's core reset ends 69.84 ns before the chosen TCK edge, which puts the
window between the top's release and the slices' where it was::

   reset_core, first reset: CORE_RESET interrupt 202.5 ns after rst_n rose, the hold-off allows 214.0 ns at the earliest
   BIST_STATUS 000100010001000100011 after a clean run and a core reset 4 TCK edges before done was read

The survivors are again top mutants 2 and 30 (30 is the ``~test_mode`` mutant numbered 29
before) and slice mutant 102, each proved equivalent in *Bench and mutants, survivors on the
frozen RTL*.

A weakness seen in the BIST probe and not mended: the earliest BIST start that the core can take
after a core reset reaches the packer, ring and header units on the edge at which they leave
reset, four flops down the delay line. It works with no cycle to spare; a further flop at the
east end of the delay line would make those engines miss the start while the slices run, and
done would never rise.

Trunk spacing
=============

The first run of the top's back end stopped in the trunk stage::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (301, 67) usage=808 limit=800

The global router stops when an edge's usage reaches 40 times its capacity. At the centre, where
the five BUFx16f of the trunk's delay chain stand stacked, one edge holds few M6 tracks for wires of this width and
spacing. The rebuilt placement legalised
those buffers a little apart from release 1.4's (273.6 to 274.2 um), and the edge went over. In
a scratch session on the same clock-tree database, 0.128 um failed the same way and 0.096 um
routed the 30 trunk nets with no overflow after four extra iterations. 0.096 um is three times
the layers' least spacing and above the LEF's 0.072 um for these widths (``7996be8``).

The layouts
===========

The build folder was empty, so both levels were rebuilt. The slice, whose RTL did not change,
was laid out by ``make backend-slice`` (detailed routing 3,418 s at 8 threads beside the bench
runs) and signed off: ``signoff run signoff/rwb_slice.toml``, SIGNOFF PASS with 29 checks
(``lock`` among them), its 19 recorded figures within tolerance and equal to the record (setup
+143.4 ps at SS, hold +4.241 ps at FF, 34.752 mW, 232,260 um of wire).

The top was synthesized and placed from the mended RTL. The scan chains came out as before
(2593/2593/2592/2593, 57 lockup latches), since the new flops are asynchronous-reset flops that
stay out of the chains. With the trunk at 0.096 um the trunk stage balanced the spine against
the slices with no delay stage::

    clock balance: spine registers 480.9 ps, slice pins 283.3 ps, slice registers 461.4 ps
    clock balance: 0 delay stages (0 before), slices later than the spine by -19.6 ps, tolerance 12.0 ps

(routing has moved the slices about 27 ps later against the spine on earlier tops, which would
put them about 7 ps behind it here; not measured on its own, and the routed engine's skew is
70.3 ps at SS, below). Repair and global routing ended with no overflow, and the flow's views after
the global-route repair read::

    after repair slow: setup wns 17.8 tns 0.0, hold wns 22.2 tns 0.0
    after repair fast: setup wns 108.1 tns 0.0, hold wns 3.7 tns 0.0

(the setup figure is the path from the TAP's ``bist_mode`` into ``u_slice3``, which the flow times
in every mode at once and sign-off holds constant in each).

Detailed routing ended with 0 router markers after 8,477 s at 12 threads (16,586 violations
after the first pass, then 1,755, 827, 24, 3 and 3, and 0 after the stubborn tiles)::

    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 511666 um.
    Total number of vias = 480008.

Hold ECO
========

The ECO stage (``eco.tcl``) read the routed top's own extraction::

    routed slow: setup wns 32.9 tns 0.0, hold wns 20.4 tns 0.0
    routed fast: setup wns 111.0 tns 0.0, hold wns -1.5 tns -1.5

and put in 7 hold buffers (1,500 HB4xp67 and 3 BUFx2 hold cells in the level after it), rerouted
the 14 nets that they touch with 0 router markers, and moved none of the other 42,834 nets (176
rewritten with the same shapes); 4,196 s at 12 threads. The flow's final report then read
setup +28.0 ps at SS and hold +0.6 ps at FF.

First sign-off of the top
=========================

``signoff run signoff/rwb_top.toml --record -j 10`` at ``90972ab`` (with the scan definition
written again, ``556d597``) on that top ended in ``SIGNOFF FAIL rwb_top: 26 passed; failed:
structure, crossings, routing``. Slack, clocks, IR drop, DRC (3,872 s), LVS, equivalence,
gate-level simulation and mutants passed; setup +30.0 ps at SS, hold +4.2 ps at FF, 175.84 mW
on the workload, 42,570 placed cells. The three failures::

    fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]
    fail synchroniser/u_ctrl.u_bist.done_core: ... logic between stage 1 (u_ctrl.u_start.u_dst.u_req_sync.meta)
         and u_ctrl.u_start.u_dst.u_req_sync.q takes u_ctrl.u_core_reset.released (a clear or an enable goes under gated_by) ...
    fail rules/Metal_Spacing/M6: 106 ... _01420_ and slice_trunk_spine_2_3_1_net at 481.428 49.392 um ...
    fail rules/Metal_Spacing/M7: 1 ... slice_trunk_spine_2_3_1_net and u_ring.g_macro[0].u_sram.macro_wdata[209] ...

* ``apb_paddr[1:0]`` are unread since the mend, as the interface asks (APB: "apb_paddr[1:0] is
  ignored"); they are listed under ``[[allow]]`` with that reason (``fe6a92f``).
* The clk-side synchronisers of the start, BIST and status handshakes are cleared by the core
  reset, which now comes from the hold count's flop ``u_core_reset.released`` on clk and no
  longer from a plain two-flop reset synchroniser that sign-off traces to ``rst_n``. The flop is
  listed in the synchroniser entry's ``gated_by`` with that reason (``fe6a92f``). With both
  entries, ``signoff run --only structure,crossings`` passed 7 of 7 and 17 of 17.
* The 107 spacing misses are below.

Spacing beside the trunk
========================

Each miss lies between a signal wire and one of the trunk's 0.16 um wires on M6 or M7, 0.032 um
apart: the signal sits on the second track from the trunk's centre line, where the LEF asks
0.072 um beside a wire wider than 0.033 um. The trunk's rule asks 0.096 um. The detailed router
keeps a rule's spacing from a routed rule wire as if that wire had the layer's width (0.016 +
0.096 + 0.016 = 0.128 um between centre lines is the second track), and its checker reports
nothing: in a scratch session, ``drt::check_drc`` on a 4 x 2 um box of the routed database
around one miss found no marker, as loaded, with the rule's spacing raised to 0.4 um, and with the
rule taken off the trunk's nets, while sign-off's script on the same box, which reads the wires
back from DEF, found the miss. The 101 misses of the third routed top at 0.064 um, whose record
put them down to the rule being under the LEF's 0.072 um, fit the same account (not measured
again); at 0.128 um (release 1.4) the router's nearest track is the third, 0.096 um from the edge. So 0.096 um, chosen to get the trunk through the global router, is not
enough for the detailed router. The comments of the trunk stage and of the ECO's spacing raise,
which assumed that the router keeps the rule from the true edge, were corrected after the
layouts were built (``ab2d2d5``, comments only). Both files are hashed by stage keys (both
levels' ECO, the top from the trunk stage on), so the next ``make`` redoes those stages from
these scripts; at the pinned thread counts it should give the same layouts, which has not been
run.

A new top-only stage, ``5_3_spacing`` (``flow/scripts/wide_spacing.tcl``, ``811d824``), runs
between the ECO and fill. It measures every M6 and M7 shape of every other net, vias included,
against the shapes of the rule wires in the database, by distance against the LEF's spacing for
the rule's width; frees the nets that come closer; raises the rule's spacing by half its extra
width for the router (0.072 + 0.064 = 0.136 um); routes those nets again; and stops on any router
marker or any miss that is left. On the ECO's top (``RWB_WIDE_SPACING_MEASURE=1``, measure only)
it failed::

    wide spacing before: 221 shapes of 60 nets closer than the LEF's spacing

the same 60 nets as sign-off's 107 markers. In the stage::

    wide spacing: rules raised for the router (dbu): clock_trunk M6 96 to 136, clock_trunk M7 96 to 136
    wide spacing: 60 nets rerouted
    [INFO DRT-0199]   Number of violations = 662.    (0th iteration)
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 0.
    wide spacing after: 0 shapes of 0 nets closer than the LEF's spacing

5,009 s at 12 threads. The cells and the netlist did not change (``final.v`` of both levels
byte for byte as before). The flow's final report: setup +27.1 ps at SS, hold +0.6 ps at FF.

Sign-off of the top
===================

``signoff run signoff/rwb_top.toml --record -j 10`` on the top with the spacing stage (working
tree at ``811d824``), with the own checks on the same netlists and parasitics beside it; DRC, its
last check, ended 3,249 s after the start::

    PASS  structure    7 of 7 items passed
    PASS  crossings    17 of 17 items passed
    PASS  slack        96 of 96 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       44 of 44 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed   (the deck on 231 of the die's 1,155 windows)
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS rwb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The record was renewed (``runs/signoff.csv``: 18 figures of the top; the slice's are unchanged).
The project's own checks on the routed netlists of both levels, all passed:

* ``make flat-timing``: setup +25.0 ps at SS in func, bist and capture (``axi_wready`` to
  ``u_axi.g_fifo[1].u_gate.u_icg/ENA``), +272.8 ps in shift; hold +4.1 ps at FF and +20.9 ps
  at SS in all four modes.
* ``make clock-targets``: insertion 560.4 ps at SS (457.3 TT, 402.6 FF), engine skew 70.3 ps at
  SS (62.9 TT, 61.2 FF), each slice 52.1 ps at SS; clock-pin slew 47.8 ps top, 26.7 ps slices at
  TT.
* ``make gate-reset`` (9 of 9 control outputs known), ``make gate-bist`` (19 macros pass in 5,480
  core cycles, stuck bits in macros 6 and 17 reported as 6 and 17), ``make scandef-check-top`` and
  ``make gate-scan-shift`` (20 of 20 chains, 29,631 scan flops), ``make gate-capture`` (0 of
  29,631 scan flops capture an unknown), ``make gate-atspeed`` (0 of 29,631 unloaded bits off
  the reference).
* ``make check-targets``: SLVT 11.3% at both levels, 133,354 placed cells in the engine (+7.5%
  against about 124,000; 130,969 and +5.6% without the 2,385 spares and ties), top spares 1,096
  and 93 ties, furthest function cell 23.25 um from a spare of a type (slice 23.81 um), revision
  cells 16 of 16, IR sum (1.757 + 0.348)% x 1.25 = 2.631%.
* ``make handoff`` and ``make picture``, ``make clock-picture`` (``runs/``).

Against release 1.4
-------------------

Release 1.4's figures are those of its ``make signoff`` from a clean checkout (*Sign-off from a
clean checkout, release 1.4*).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Main
   * - top setup, worst of all modes, SS
     - +33.7 ps
     - +28.9 ps (``axi_wready`` to ``u_axi.g_fifo[1].u_gate.u_icg/ENA``)
   * - top hold, worst of all modes, FF
     - +4.1 ps
     - +2.2 ps (``axi_awready`` to ``u_axi.aw_ptr_q[0]``); +6.6 ps at TT, +16.5 ps at SS
   * - flat engine setup and hold
     - +29.4 ps at SS, +4.0 ps at FF
     - +25.0 ps at SS, +4.1 ps at FF
   * - clock insertion, engine skew at SS
     - 558.5 ps, 70.0 ps
     - 560.4 ps, 70.3 ps
   * - port skew of ``clk`` at SS (limit 50 ps)
     - 17.0 ps
     - 22.0 ps
   * - top placed cells
     - 42,298
     - 42,570 (1,189 spares and ties)
   * - top hold cells
     - 1,321
     - 1,503 (1,500 HB4xp67, 3 BUFx2)
   * - IR drop of the top, VDD and VSS
     - 1.745% and 1.757%
     - 1.745% and 1.757%
   * - workload power at TT, top's own clock
     - 175.84 mW, 5.285 mW
     - 175.84 mW, 5.291 mW

The top's hold at FF is 2.2 ps on the AXI write address pointer (1.9 ps less than release 1.4).
The ECO repairs only below its floor of 0 ps on the flow's own extraction, where the flow read
+0.6 ps after the spacing stage. The top's wire is 511,701 um with 480,329 vias.

Not run
=======

``make signoff`` from a clean checkout has not been run on main, and no release was made from it;
release 1.4 stays the last release.
