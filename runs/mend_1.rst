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
put them about 7 ps behind it here; not yet measured). Repair and global routing ended with no overflow, and the flow's views after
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

Not run
=======

The top's hold ECO had not finished when this record was committed, so its GDS,
``signoff run``, flat timing, clock targets, the gate-level reset, BIST, scan shift, capture and
at-speed runs and ``make check-targets`` have not been run on main, nor ``make signoff`` from a
clean checkout or ``make handoff``. Until they pass, main's top is not signed off; release 1.4
stays the signed-off release.
