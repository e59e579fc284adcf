=======================
Onida-RWB design review
=======================

The plan was reviewed against the requirements alone before design work
began, by working concrete cases through it. Rows R1 to R8 are the faults that
review showed. The plan was then fixed, and a second review of the fixed plan
found S1 to S6. Each row gives the failing case, its severity, the fix and the
test or run that covers it. The specification already describes every fix.

For release 1.4 the plan for spare cells and the metal revision
(*Onida-RWB specification*, section Spare cells and the metal revision) was
reviewed the same way, against the requirements and the specification alone,
by working post-tape-out fixes through it. Rows T1 to T8 are its cases. The
specification's subsection Metal-only fixes holds the rules that answer them.
Row T9, a spare flop's clock, came from the sign-off of the routed tops.

The last column gives the state of each test or run. Runs on the RTL are at
commit ``d304759`` or later, through ``signoff run --only lock,design,bench`` on
both levels. Runs on layout name the run record in ``runs/`` that holds them.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 20 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Sustained 90 degrees on incompressible 2,048-pixel lines. With whole
       tiles drained, a band's 256 tiles complete in line 7 and need 2,048
       beats in about 1,000 cycles, twice the W channel. The input stalls
       about 850 cycles a band and the figure falls to about 3,300, and
       ``P`` = 2 would stall a slice on its own.
     - high
     - Drain and free by half tile, with two scoreboard bits per column and a
       fixed 64-byte place for every block. Each half-band moves 1,024 beats
       in about 2,048 cycles, and ``P`` = 2 covers a slice. The floor is
       3,990.
     - bench runs workload, w1080 and w720, a ``P`` = 2 run outside the
       signed-off configuration (``make bench-p2``), the assertion that no
       write lands in a half before its drain notice
     - passes on RTL at commit d304759: 4,000 pixels per 1,000 cycles (workload), floors held at 1,080 and 720 pixels; ``make bench-p2`` passes with 4,000
   * - R2
     - The kit's 256x128 and 256x32 models OR each write into the old word,
       and the 64x256 has no model. Band 1 reads back as band 0 OR band 1,
       and March C- fails on 17 of 19 macros.
     - high
     - Our own model of each macro, with plain overwrite and unknown read
       data when ``ce_in`` is low, used in every simulation and named to
       sign-off.
     - SRAM model test (``tb/rwb_sram_model_tb.sv``, ``make test-models``),
       bench runs bist and bist_fault
     - passes: ``make test-models``, and bist and bist_fault on RTL and, in the slice's
       full sign-off run, on its synthesized and routed netlists (*Sign-off runs*)
   * - R3
     - A 2,340-line frame ends on band line 3 and never completes a tile.
       An early ``pix_sof`` strands the open band the same way. A line 4
       words too long wraps to column 0 of slice 0 and overwrites a tile.
     - high
     - The configured geometry governs. Short lines are padded, extra words
       dropped, the last line replicated and an early ``pix_sof`` pads the
       open band, each event counted. FRAME_DONE rises once per frame.
     - bench run geometry
     - passes on RTL
   * - R4
     - ``rst_n`` falls after beat 3 of an 8-beat burst with two responses
       owed. If the NoC port is not reset, the next burst's beats complete
       the old one and stale responses end the next frame early.
     - high
     - ``rst_n`` is the AXI ARESETn, and the integration notes require the
       NoC port to be reset with it. The bench's AXI slave is reset with it.
     - bench run reset_core, under the bench's AXI protocol checker
     - passes on RTL
   * - R5
     - After a frame both ends of the frame-done toggle are 1. A reset of
       the APB side alone shows a frame that never finished, and a core
       reset after an odd number of frames reports the aborted one as done.
     - medium
     - Every crossing is reset-aware. The final form is the handshake of S4.
     - bench runs reset_apb, reset_core and reset_tap
     - passes on RTL
   * - R6
     - Slice 0's coded stream crosses three flop stages each way. When the
       packer lowers ready, up to six words arrive with no room.
     - medium
     - Credits. Each slice holds 8, the packer's input FIFO is 8 deep and
       returns a credit per word taken.
     - bench run stalls, the packer's FIFO overflow assertion in the RTL
     - passes on RTL
   * - R7
     - Two 50 um bump arrays offset by 25 um put 88 bumps where a 50 um pitch
       fits 44. With the true pitch the top's drop alone exceeds its share.
     - high
     - One 50 um lattice as a VDD and VSS checkerboard, each bump a source
       of bump size, wide M8 and M9 straps. The split becomes 2.0% at the
       top and 0.4% in a slice, 3% at 1.25 times the workload power.
     - ``signoff run --only ir`` at both levels on the first routed
       databases, and the own target check of the sum
     - met: slice 0.353% and top 1.826%, 2.72% at 1.25 times the power
       (``make check-targets``; *Sign-off of the fourth routed slice*,
       *Sign-off of the fourth routed top*)
   * - R8
     - 4 x 27,000 + 16,000 is 124,000 cells at synthesis already, and taps
       and hold buffers on 2,778 SRAM inputs bring the placed design near
       158,000.
     - medium
     - Sizes are counted as ``placed_cells`` (no taps, fill or decap) and
       ``P`` is set from the first placed count. The locked ``cells`` stays a
       ceiling at twice each estimate.
     - the floorplan check's ``placed_cells`` (``make check-floorplan``),
       ``signoff run --only size`` on every synthesis
     - placed_cells 20,753 (slice) and 36,768 (top) at placement; the routed
       figures are in the README
   * - S1
     - A START for frame 2 taken while frame 1 drains loads new shadows, and
       frame 1's undrained tiles go out with frame 2's rotation and
       addresses.
     - high
     - A START is taken only when the engine is idle, after the previous
       frame's done, with one set of shadows. The input stalls between
       frames, as specified.
     - bench run rotations (back-to-back frames with a START written while
       the previous frame drains)
     - passes on RTL
   * - S2
     - Two error responses in adjacent cycles flip the error toggle twice,
       so the APB side sees no change and AXI_ERROR never sets.
     - high
     - Accumulators on the clk side and a request and acknowledge status
       transfer that carries counts. Errors arrive with or before
       frame-done.
     - bench run axi_errors (two adjacent error responses)
     - passes on RTL
   * - S3
     - The top's clock gates see ``scan_en`` after one retiming flop and the
       slices' after two, so in at-speed capture the levels leave shift in
       different cycles.
     - medium
     - A second non-scan retiming stage at the top (one flop in each unit),
       so that both levels see ``scan_en`` two cycles after the port. The
       integration notes state the latency.
     - the scan shift and capture simulation, which comes with the scan
       chains
     - two-cycle latency built at both levels; ``make gate-atspeed`` steps
       ``scan_en`` at 1 ns and passes on the scan-stage netlists (*At-speed
       capture on the stitched netlists*) and on the routed netlists
       (*Gate-level runs on the fourth routed top*)
   * - S4
     - A 16-cycle core reset after an odd number of starts clears the clk
       side of the start toggle while the APB side holds 1, and the core
       starts a frame nobody asked for.
     - high
     - A four-phase handshake whose synchronizers reset to the busy value,
       so a reset of either side creates no event.
     - bench run reset_core (16-cycle core reset after an odd number of
       starts)
     - passes on RTL
   * - S5
     - TDO launched on TCK's rising edge changes while the next device in the
       chain samples on that edge, against 1149.1.
     - high
     - TDO and its enable launch on the falling edge. The 20 ns output
       budget is taken against the falling edge, and the customer is to
       confirm that reference edge.
     - bench run bist, which checks that TDO changes only after falling
       edges
     - passes on RTL; reference edge open
   * - S6
     - After an early ``pix_sof`` the open band is to be padded with a
       repeated line, but no unit holds a written line. The banks spread it
       over four slices and the distributor holds one word.
     - high
     - After an early ``pix_sof`` the missing lines are filled with the last
       accepted pixel. Each word of a known last line is written to all
       remaining lines of its band as it arrives.
     - bench run geometry
     - passes on RTL

   * - T1
     - A fix adds a sticky status bit on the APB side for a new core event,
       or a configuration bit for the core. The event or value must cross
       between ``clk`` and ``pclk``, and a new readable bit needs a read
       select, while synthesis folded every reserved field to a constant.
     - high
     - Four APB spare flops with reset beside the register bank. A new
       configuration bit is loaded on the core side by a spare flop with the
       start crossing's load enable through the spare AO22, as the staging
       set is. A readable bit goes into a reserved field of an implemented
       register, whose select exists as a net. A new register address cannot
       be added in metal.
     - specification, Metal-only fixes; ``make check-targets`` (APB spares
       counted, tied and unloaded)
     - rules written; the spares are checked on the routed top
   * - T2
     - Hold at FF of a short path that a fix makes: one spare gate a few um
       from its source between two leaves about 45 ps apart, where a
       metal-only fix can add no hold buffer.
     - medium
     - One HB4xp67 in every cluster, more from the next cluster, or a longer
       detour. A fix is signed off on a new extraction at SS and FF in all
       modes, with sign-off's frozen base layers.
     - specification, Metal-only fixes; the sign-off of the first metal fix
     - rules written; no metal fix has been made
   * - T3
     - A spare flop used in a fix is on no scan chain, so in capture it could
       hold an unknown from power-up and pass it to scan flops, which test
       forbids. A bit behind a clock gate cannot get a new gate in metal.
     - high
     - Spare flops stay off the chains. A used one takes the core reset as a
       term of its data pin, and the patterns hold ``rst_n`` low in the first
       shift cycles of a load. A gated bit takes the ungated clock and holds
       its value through the spare AO22.
     - *Onida-RWB production test*, section Chains; ``make gate-capture`` and
       ``make gate-scan-shift`` on the patched netlists
     - rules written; on the base, the capture simulation passes with the
       unused spares in place (release 1.4 records)
   * - T4
     - A metal revision that sets a bit may find other wires over the unused
       tie pin, and the bench's ID check passes even if the revision was
       forgotten.
     - medium
     - The two cells of a bit stand side by side, so the change is one via
       and a short M2 wire. ``make check-targets`` reads the revision byte
       from the layout's tie connections and holds it to the RTL's
       ``ID_REVISION``, which a revision counts up by one.
     - ``make check-targets`` (revision cells); ``make test-revision-check``
       shows it failing with bit 0 moved, a cell missing, or a pair apart
     - passes on the placed top, fails on the three spoilt copies
   * - T5
     - A fix inside the slice changes all four copies, and a new signal
       between the slice and the top needs a pin that the slice does not
       have.
     - high
     - None in metal: the slice's ports are fixed by the frozen RTL, and the
       one RTL change of this release is the revision field. Such a fix
       needs new base layers.
     - specification, Metal-only fixes
     - open, accepted as a limit of the base
   * - T6
     - The pitch assumes an x1 driver on the first leg of a detour, and a
       path with less than 50 ps of setup slack cannot take a 25 um detour.
     - medium
     - Synthesis and repair use no cell weaker than x1, so the formula holds.
       A fix on a path under 50 ps needs a spare closer than the pitch or new
       base layers; the engine's worst paths have about 14 ps.
     - specification, Pitch
     - accepted; no list of paths under 50 ps has been made
   * - T7
     - A fix that needs two clusters (a 2-bit counter, say) or a second fix
       beside a first may find the next cluster 46 um away, about 95 ps of
       wire.
     - medium
     - Clusters at half spacing beside the register bank, the scoreboard and
       the packer's control, where control fixes land. Elsewhere a fix that
       needs two clusters needs about 100 ps of setup slack.
     - specification, Placement and Metal-only fixes; ``make check-targets``
       (reach of every type)
     - the reach is checked on the routed levels
   * - T8
     - A new term into an SRAM pin needs the pin's hold delay, about five
       buffers, and clusters keep out of the SRAM halos and channels.
     - medium
     - The new term goes in ahead of the pin's existing hold buffers, which
       stay in its path. The reach check holds the pitch from every function
       cell, those beside the halos and channels included.
     - specification, Metal-only fixes; ``make check-targets`` (reach)
     - the reach is checked on the routed levels
   * - T9
     - A spare flop is joined to the clock at insertion, so a fix finds it
       clocked. But the tree builder hangs a lone flop far from other
       registers on whatever net is nearest, and on the first and second
       routed tops a corner spare flop sat on a branch net 85 to 100 um from
       its driver, at 157 to 158 ps of clock slew at TT (limit 60); two
       function registers were so hung on the second.
     - high
     - The clock tree stage gives any register on a branch net (one that feeds
       more clock buffers than registers) a leaf buffer of its own at its
       clock pin, before leaf sizing and timing repair.
     - sign-off's clocks check (slew at every register clock pin at TT,
       spares included); ``make clock-targets``
     - the second build's top with the stage's leaves: 3 registers given
       leaves, clock-pin slew 45.0 ps at TT, clocks check passes (*Spare
       cells and the metal revision, second build*); release 1.4's top: 1
       register given a leaf, clock-pin slew 52.1 ps at TT at a spare flop,
       clocks check passes (*Sign-off from a clean checkout, release 1.4*)
