==============================================
Bench and mutants, survivors on the frozen RTL
==============================================

The mutant check on the frozen RTL (commit ``7f4ed8c``, repository at
``981ebf8``) left five survivors at the top and two at the slice in the
default draw. Six are the ones listed in *Bench and mutants, RTL*. The
seventh, in the start crossing's staging set, came with the RTL change that
holds that set in test mode. We added two steps to the bench, which catch two
of them, and wrote proofs of equivalence for three. The last two change only
the timing of a port and no data. They are caught now by two timing checks,
after the specification was given the frozen RTL's behaviour in each case
(`Timing survivors`_).

We ran ``signoff run signoff/rwb_top.toml --only mutants -j 3`` and the same
for ``rwb_slice``, once with the committed bench and once with the new one,
and ``--only bench`` on both levels with the new bench.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught, committed bench
     - caught, new bench
     - bar
   * - rwb_top
     - all
     - 26 of 30
     - 27 of 30
     - 26
   * - rwb_top
     - control
     - 19 of 20
     - 19 of 20
     - 14
   * - rwb_slice
     - all
     - 29 of 30
     - 30 of 30
     - 26
   * - rwb_slice
     - control
     - 19 of 20
     - 19 of 20
     - 14

Sign-off proved one more mutant of each level equivalent and replaced it
(``dr_col[4]`` in the slice's drain for the top, ``head_valid`` in the
slice's drain queue for the slice). The bench passed 17 of 17 items at the
top and 15 of 15 at the slice, with the same figures as before: 4,000 pixels
per 1,000 cycles and 5,480 core cycles for BIST through the TAP. Its twelve
runs took 9.3 s together at the top (``rtl_simulation_s``), against the 40 s
that sign-off allows. The reset_apb run now simulates 33 us instead of 11 us,
and the bist run 76 us instead of 49 us.

.. list-table::
   :header-rows: 1

   * - level, number
     - mutant
     - outcome
   * - rwb_top, 11
     - ``rwb_start_crossing``: ``arrived_q && !test_mode`` stuck at 1 for
       ``height_stage``
     - caught by reset_apb (new step)
   * - rwb_slice, 10
     - ``rwb_slice_bist``: reset value of ``bist_fail[3]`` inverted
     - caught by bist (new step)
   * - rwb_top, 2
     - ``rwb_packer_fifo``: bit 3 of ``head_tag`` inverted in slice 3's FIFO,
       at entry 5
     - equivalent (proof below)
   * - rwb_top, 29
     - ``rwb_sram_256x32``: ``~test_mode`` stuck at 1 in ``rdata_valid``
     - equivalent under the TAP's rules (proof below)
   * - rwb_slice, 102
     - ``rwb_bist_march``: ``second`` inverted in its hold path, engine 1
     - equivalent (proof below)
   * - rwb_top, 19
     - ``rwb_handshake_src``: ``count[5]`` stuck at 0 in ``count == '0`` of
       the status crossing's hold-off
     - caught by reset_core (hold-off timing, added later)
   * - rwb_top, 102
     - ``rwb_scoreboard``: ``request_column_low[7]`` inverted in column 135's
       term of the lower lookup
     - caught by stalls (last-line rate, added later)


New bench steps
===============

At the end of reset_apb the run writes a START to the idle core and asserts
``apb_presetn`` 8.5 to 24.5 ns after the write ends, in 1 ns steps, 17 times.
The specification allows such a START to be taken with the configuration
written before the reset, or dropped. A START counts as taken when STATUS
shows BUSY or FRAME_DONE after a wait of 400 cycles, or when a pixel word has
been accepted, and it must then finish with every burst as the model expects.
Seven were dropped and ten taken. Mutant 11 copies the height register into
the staging set in every cycle, so the START whose reset lands between the
staging copy and the take is taken with height 0:

::

   frame 11: no frame-done interrupt (0 bursts owed)

At the end of bist a clean BIST is run again with a core reset timed against
the moment done reaches the TAP. A first run polls done with one capture every
five TCK edges, which places the edge where done arrives within five edges.
Each of five more runs pulses ``rst_n`` for 8 ns, ending 5.84 ns before one of
those edges, and reads BIST_STATUS at the edge after it. The read may show
done or not, but the run has no faults, so a 1 in any fail bit fails. Mutant
10 gives bank 3's fail bit in each slice a reset value of 1. The top samples
it after its own reset ends while the slices, whose resets follow down the
spine, are still in reset:

::

   BIST_STATUS 000100010001000100011 after a clean run and a core reset 4 TCK edges before done was read

The first read after each of the 17 APB resets must show START_PENDING 0
without an error. That check failed as it should on a scratch copy of the
start crossing that kept START_PENDING through APB resets after the fourth.
The two guards of the bist step, for a done that never comes and for a done
too early to place the reset before it, failed in a scratch copy of the bench
with a limit of 3 polls and with an offset of 100 edges.


Proofs of equivalence
=====================

Packer FIFO, top mutant 2
-------------------------

The mutant inverts bit 3 of slice 3's head tag, which is bit 2 of the column,
only while the FIFO's read select is at entry 5. The packer reads the column
only at a block start, into ``block_column_q``, so an output can change only
if a block of slice 3 starts at entry 5. The packer pops a block's words one
after another from its start to the word marked last. Every block is two
words (delta) or four (raw). The read pointer at each block start is
therefore even, provided that the FIFO has held only whole blocks since its
reset.

It has, because the FIFO and slice 3 take their reset from the same spine
tap through one flop each, and the slice registers it once more. The core
reset lasts at least two cycles at every tap, since the reset synchronizer
holds it for two clk edges after ``rst_n`` rises. The stream thus enters
reset one cycle after the FIFO and leaves it one cycle after the FIFO. A word
sent in the cycle between reaches the FIFO while it is still in reset, and
the stream leaves reset holding no block. Entry 5 is odd, so no block starts
there. Sign-off's proof cannot show this, because it cuts the slices out and
lets their streams send any word sequence.

Header SRAM read valid, top mutant 29
-------------------------------------

The mutant stops the header SRAM wrapper from forcing ``rdata_valid`` to 0 in
test mode. Only the header unit's BIST engine reads that flag, and only to
compare a read that it issued while running, two cycles later. An engine
runs only after a start in bist mode, and no start reaches it in test mode,
because the BIST start crossing is held inactive there. An output can
therefore change only if ``test_mode`` rises while the header engine runs or
within two cycles after it stops. The interface allows TEST_CTRL to change
only while the core is idle, and both bits set is not a mode, so under these
rules the mutant is equivalent. A change from 0010 to 0001 in one scan would
stop the engines without done, and fail bits without done never reach
BIST_STATUS.

Without the rules it is not equivalent. With both bits set during the last
March element, up(r0), the RTL sets the header macro's fail bit and the
mutant does not. We wrote no bench step for a state that the interface
excludes.

Slice BIST engine, slice mutant 102
-----------------------------------

The mutant inverts the value that ``second`` holds when the engine is
neither starting nor running, so an idle engine toggles it every cycle. A
start clears it, and during a run it follows the RTL exactly. While idle,
``second`` reaches only the write data (``ce`` and ``we`` are 0) and the
expected-data pipeline, which is compared only for reads issued during a run.
The wrapper's read register copies that write data only in test mode with
bist mode also set, which is not a mode. The only change is thus on the pins
of an idle RAM, a case that sign-off sets aside when its analysis finishes,
which it did not on this design.


Timing survivors
================

Both mutants below move a port in a case that the specification did not time.
We wrote the frozen RTL's behaviour into the specification, a sentence or two
each (sections Scoreboard and Crossings), and gave the bench a check that
follows from it. The RTL and the draw are unchanged.

We ran ``signoff run signoff/rwb_top.toml --only bench -j 2``, then
``--only mutants -j 2`` and ``--only coverage -j 2``, each with its own
``--out``, and ``--only bench`` and ``--only mutants`` for ``rwb_slice``,
whose bench is the same testbench.

.. list-table::
   :header-rows: 1

   * - level
     - draw
     - caught before
     - caught with the timing checks
     - bar
   * - rwb_top
     - all
     - 27 of 30
     - 28 of 30
     - 26
   * - rwb_top
     - control
     - 19 of 20
     - 20 of 20
     - 14
   * - rwb_slice
     - all
     - 30 of 30
     - 30 of 30
     - 26
   * - rwb_slice
     - control
     - 19 of 20
     - 19 of 20
     - 14

The top's survivors are now mutants 2 and 29, both proved equivalent above,
and the slice's is mutant 102, also proved above. The bench passed 17 of 17
items at the top and 15 of 15 at the slice, again with 4,000 pixels per 1,000
cycles and 5,480 core cycles for BIST. Its runs took 8.4 s together at the top.
The stalls run now simulates 213 us instead of 199 us. The top's coverage is
unchanged at 99.1% of lines and 96.8% of branches.

Status hold-off, top mutant 19
------------------------------

The mutant makes ``quiet`` true for one cycle when the hold-off count passes
32, so the first status transfer after a core reset starts 96 cycles after
the reset instead of 128. The hold-off only has to outlast a late acknowledge
for the request that the reset withdrew. At the specified 10 ns ``apb_pclk``
that acknowledge has ended about 45 ns after the reset (four pclk edges after
the last one that saw ``req``, plus two clk cycles of synchronizer), so the
transfer after it is still clean, and the mutant would become a fault only with
``apb_pclk`` slower than about 31 MHz. The specification gave no figure for the
delay, so no check could catch it.

The specification now says that after a core reset the clk side raises its
first request no sooner than 128 clk cycles after the reset is released. With
the two clk edges of the release, the request's two-flop pclk synchronizer and
the STATUS register behind it, CORE_RESET cannot set sooner than 130 clk
cycles plus 20 ns after ``rst_n`` rises, 150 ns at 1 GHz, and ``irq`` follows
it one pclk edge later. The check takes 150 ns as the bound for ``irq``. In
the RTL ``irq`` rises between 160 and 171 ns after ``rst_n`` whatever the
phase of the two clocks, and with the mutant between 128 and 139 ns. The
reset_core run now times ``irq`` after both of its core resets, each taken
with ``irq`` low and CORE_RESET enabled:

::

   reset_core, first reset: CORE_RESET interrupt 163.5 ns after rst_n rose
   reset_core, second reset: CORE_RESET interrupt 164.4 ns after rst_n rose

Mutant 19 in sign-off's mutant run:

::

   reset_core, first reset: CORE_RESET interrupt 133.5 ns after rst_n rose, the hold-off allows 150.0 ns at the earliest

Scoreboard column 135, top mutant 102
-------------------------------------

The mutant inverts bit 7 of the one-hot low column only in column 135's term
of the lower-half lookup. A line-4 lookup of columns 128 to 143, other than
135, then also sees column 135's lower bit, and column 135's own lookup never
sees it. The second effect cannot occur. Columns 128 to 134 are looked up just
before 135 in the same line, and lower bits are set only at line 7, so a bit
set at column 135's lookup was set at theirs too and held them until its
drain. The first effect is an extra stall. The input waits at one of columns
128 to 134 for the drain that it would otherwise have waited for at column
135, never writes into a busy half and cannot deadlock, because drains do not
wait for the input. In a scratch run of stalls, the 2,048-pixel frame with the
W channel ready 15% of the time took its input in 18,168 cycles against
18,049, with every burst correct. The bench sees a drain only when its blocks
reach AXI, up to 128 ring beats later, so it cannot time that case.

The frame's last line gives a case that it can time. When that line is band
line ``L`` with ``L`` at most 4, each of its words is written to band lines
``L`` to 7 before the next is taken. Column 135's line-7 write sets its lower
bit, and the next line-4 lookup, of column 136, comes five writes later, long
before that half can drain. The RTL reads only column 136's bit there. The
mutant also reads column 135's and stalls.

The specification now says that a lookup reads only the bit of its own column
and half, and that while no half it looks up is busy the distributor writes
one band line a cycle, so the last line is taken at one word every ``8 - L``
cycles. The stalls run ends with two frames 1,152 pixels wide (144 columns),
one 13 lines high (``L`` = 4, 0 degrees) and one 9 lines high (``L`` = 0, 90
degrees). The bench holds the last line back until every block of the band
before has been written on AXI and then waits 16 cycles. Every half that the
line looks up has then been drained, because a block leaves the banks before
it can reach AXI and its half's bit clears within 4 cycles of the notice. The
line is then offered without gaps. The first two words fill the input register
slice in consecutive cycles, and each later word must be taken exactly
``8 - L`` cycles after the one before.

::

   stalls: last line of 1152x13, 288 words in 1145 cycles, 0 gaps off 4
   stalls: last line of 1152x9, 288 words in 2289 cycles, 0 gaps off 8

Mutant 102 in sign-off's mutant run:

::

   last line of the 1152-pixel frame: word 275 (column 137) taken 764 cycles after 274, not 4

The late word is two behind the held lookup because of the input register
slice.

Both checks also failed on scratch copies of the RTL with each mutant's change
made by hand, with the design's assertions taken out, as sign-off simulates
its mutants. With the assertions in, mutant 102 stops the stalls run at
6,008 ns on the scoreboard's own assertion that a grant never targets a busy
half, which sign-off's mutant run does not see. The guards of the two checks
failed as they should in a scratch copy of the bench: ``irq`` already high at
the release (a second timing right after the first), no interrupt within 1,000
cycles (CORE_RESET left out of IRQ_EN), a band that never reaches memory (the
band after the one wanted), and one take fewer recorded than the line has.


Not run
=======

The gate-level runs of sign-off were not repeated with the new steps, because
this checkout has no final netlists. Both new checks accept either outcome of
the race they time, so they should pass on netlists, but that is unchecked.
Coverage was not rerun, and no other draw (``--seed``) was tried.

The timing checks, too, were run on the RTL only, with no gate-level run and
no other draw. The bench's random addresses and pixels do not enter the cases
they time, so another seed should not move them, but that is unchecked too.
