=======================
Onida-RWB specification
=======================

Onida-RWB is the inline rotation writeback engine of the display controller.
It takes composed output lines, four 32-bit pixels a cycle, and writes them to
memory as 8x8 tiles turned by 0, 90, 180 or 270 degrees. Each 4x4 block of a
tile is coded as predicted deltas when that fits and is written raw otherwise.
The engine runs at 1.0 GHz in ASAP7 and keeps pace with its input, which is
one tile every 16 cycles.

The engine has two levels. ``rwb_slice`` is hardened once and placed four
times at the top as ``u_slice0`` to ``u_slice3``, west to east, and
``rwb_top`` holds everything else. The ports, registers, output format and
test access port are specified in *Onida-RWB interface*.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Level
     - Units
   * - rwb_top
     - pixel input register slice, line distributor, tile completion
       scoreboard (256 columns), broadcast pipeline, burst packer with two
       staging SRAMs and the header SRAM, AXI write master, APB register
       file, clock-domain crossings, TAP with its data registers, BIST
       engines for its three SRAMs, reset synchronizers, scan enable
       retiming flops (one in the control block, one in each unit)
   * - rwb_slice
     - write port and bank map, four bank wrappers, drain scheduler,
       bank-to-lane crossbar, 4x4 transpose, compressor, coded stream output
       with its credit counter, BIST engines for its four banks, one scan
       enable retiming flop

Every SRAM, clock gate and synchronizer sits behind a wrapper of our own in
``rtl/common``, and the revision field's tie cells behind ``rwb_revision`` in
``rtl/top`` (section Spare cells and the metal revision), so kit cells appear
nowhere else in the RTL.


Data flow
=========

Input and distribution
----------------------

A line enters on the west edge and is registered at once. The line distributor
cuts it into tile columns of 8 pixels, which is two input words, and deals the
columns round-robin to the slices. Global tile column ``g`` goes to slice
``g mod 4`` as local column ``g / 4``, so a 2,048-pixel line gives each slice
64 columns. Accepted words travel east along the spine with a write strobe for
the target slice. The spine re-registers them so that no top-level path runs
more than about 300 um between flops.

The configured width and height govern the frame. The distributor pads or
drops whatever the input gets wrong, counts each such event in status, and
never writes outside the configured frame. How it does that is described
under `Frames`_.

Scoreboard
----------

Each slice holds only one band, so the next band's lines overwrite the
previous band's tiles. Before the distributor writes the first word of a half
column (band line 0 for the upper half, lines 0 to 3, and line 4 for the lower
half, lines 4 to 7) it asks the tile completion scoreboard whether that half
still holds undrained data. The scoreboard keeps two busy bits per column. A
bit is set when the distributor writes word 1 of line 3 or line 7 of the
column, and it is cleared within 4 cycles of the slice's drain notice for that
half. If the half is still busy, the input stalls. A lookup reads only the bit
of its own column and half, and a busy half of another column never holds
``pix_ready`` low. While no half that it looks up is busy, the distributor
writes one band line a cycle after one stall cycle early in the frame's first
line. The input takes the frame's last line (band line ``L``, see
`Geometry`_) at one word every ``8 - L`` cycles.

The lookup and grant take one cycle, so the distributor keeps a two-entry skid
buffer and never loses a word it has accepted. The top asserts that a grant
never targets a busy half.

Bank map
--------

A slice holds 8 lines of 512 pixels (16 KB) in four 256x128 single-port banks.
Word ``w`` (0 to 127, four pixels) of band line ``L`` is stored in bank
``(w + L) mod 4`` at address ``{L, w[6:2]}``, so each bank holds 32 words of
each of the 8 lines. The map serves two access patterns. The write side stores
a line one word at a time, and the drain reads a whole 4x4 block, one word from
each of four consecutive lines, in a single cycle.

As an example, take local column 3 (words 6 and 7) in band lines 4 to 7, the
lower half of the column.

.. list-table::
   :header-rows: 1

   * - Band line
     - Word 6: bank, address
     - Word 7: bank, address
   * - 4
     - 2, 129
     - 3, 129
   * - 5
     - 3, 161
     - 0, 161
   * - 6
     - 0, 193
     - 1, 193
   * - 7
     - 1, 225
     - 2, 225

Along a line the two words of the column fall in different banks. Down the
column the four rows of the left block (word 6) fall in banks 2, 3, 0 and 1,
and those of the right block in banks 3, 0, 1 and 2, so either block is read
in one cycle. A write and a drain read can still meet on one bank, because the
drain works on an earlier line while the write side moves on. The write wins
and the read retries in the next cycle.

Drain by half tile
------------------

When line 3 of a column has both words written, its upper half (two 4x4
blocks) joins the slice's drain queue, and when line 7 has, the lower half
joins. The queue keeps the order of completion. It holds at most 128 entries,
one for each half in the slice, so it cannot overflow.

For each block the drain reads the four bank words, turns them to lanes through
the bank-to-lane crossbar, transposes the block for 90 and 270 degrees, and
hands it to the compressor. When the last block of a half has been read from
the banks, the slice sends a drain notice (``dr_valid``, ``dr_col``,
``dr_lower``) to the scoreboard. The slice asserts that no write lands in a
half that is queued or being drained.

Rotation and coding
-------------------

The compressor takes ``P`` pixels a cycle (``rwb_pkg::PIXELS_PER_CYCLE``,
between 2 and 4, first set to 4). It walks the rotated block in raster order
and codes it as deltas when delta coding is enabled and every channel steps
from one pixel to the next by an amount that fits in three signed bits. A
delta block leaves as two 128-bit words, which is one AXI beat, and a raw block
as four. The rotation, the delta test and the bit layouts are given in
*Onida-RWB interface*, section Output format.

Each block has a fixed 64-byte place in its tile's 256-byte slot, set by its
position in the rotated tile. The order in which blocks leave therefore never
changes the result, which is what lets a slice drain by half tile and lets the
blocks of four slices interleave freely on AXI.

Coded streams and the packer
----------------------------

Slice 0 is about 420 um from the packer, so its stream passes three flop
stages each way along the spine, and a ready signal would arrive too late to
stop it. The streams therefore use credits. Each slice starts with
``CS_CREDITS`` = 8 credits after reset, sends a word only while it holds one,
and gets one back for each word that the packer takes from the slice's input
FIFO, which is 8 words deep. Eight credits carry one word a cycle over a round
trip of up to eight cycles, and one word a cycle is a slice's peak at
``P`` = 4 (a raw block of four words every four cycles). The top must keep the
round trip from the slice's output through the FIFO and back to the slice's
counter within eight cycles. The packer asserts that no input FIFO overflows.

The burst packer takes blocks round-robin from the four FIFOs at block
boundaries and turns each into one INCR burst, two beats for a raw block and
one for a delta block. Beats are staged in the two 64x256 SRAMs as a 128-beat
ring, even beats in one and odd beats in the other, so that one can be written
while the other is read.

The header SRAM (256x32) keeps one entry per global column for the tile in
progress in that column: its band, the modes of the blocks seen so far and
their count. Blocks of a column arrive in the order of their halves (upper
half of band 0, lower half of band 0, upper half of band 1 and so on), so the
entry always belongs to the band of the arriving block. With the fourth block
the header is complete. It goes out as a one-beat burst right behind the
tile's last data burst, and the entry moves on to the next band. The packer
clears the whole SRAM before a frame's first word is accepted.

The AXI master keeps at most 16 bursts outstanding. The frame is done when the
input has finished, every tile of every band written has been sent, and every
write response has come back. FRAME_DONE then sets once. An error response is
counted and does not stop the frame.


Frames
======

Engine states
-------------

Software sets each frame's geometry, rotation, delta coding and output
addresses in APB registers and starts the frame by writing START. The register
map is in *Onida-RWB interface*, section Registers. The core then runs the
frame through four states.

.. list-table::
   :header-rows: 1
   :widths: 12 33 55

   * - State
     - Entered
     - Input
   * - IDLE
     - after reset, or when a frame is done
     - ``pix_ready`` is low
   * - ARMED
     - when a START is taken
     - ``pix_ready`` stays low while the header SRAM is cleared (256 cycles),
       then words before the frame's ``pix_sof`` are taken and dropped
   * - FRAME
     - when the word with ``pix_sof`` is taken
     - lines are written
   * - DRAIN
     - when the last line has been written, or at an early ``pix_sof``
     - words of further lines are taken and dropped, and a word with
       ``pix_sof`` waits

DRAIN means that the input has finished while output is still going, so in
practice most of a frame's output leaves while the engine is in FRAME. The
engine returns to IDLE when the frame is done.

A START is taken only in IDLE, after the previous frame is done, and the core
keeps one set of configuration shadows, loaded as the START is taken. A START
written while a frame runs waits, with START_PENDING set, until that frame is
done. A START taken earlier would apply the new frame's rotation and addresses
to the old frame's undrained tiles (design review S1).

Stall between frames
--------------------

Because a START is taken only in IDLE, the input stalls between frames. The
word that carries the next ``pix_sof`` waits at the port until the previous
frame is done, the next START has been taken and the header SRAM has been
cleared. At 2,048 pixels the last band's lower halves complete during its
line 7 and carry 1,280 beats (1,024 data beats and 256 headers). About 512
leave during line 7, so roughly 770 remain after the last word. With the clear
that makes a gap of about 1,000 cycles plus the write response latency, two
line times (an estimate, to be replaced by the bench's figure). Software should
write the next START while the previous frame drains, so that the crossing
adds nothing.

Geometry
--------

The frame is processed as a padded frame of whole tiles, ``ceil(WIDTH / 8)``
columns by ``ceil(HEIGHT / 8)`` bands. The exact rules and their counters are
in *Onida-RWB interface*, section Frames. Here we explain how the distributor
carries them out with what it has at hand.

No unit of the engine can read back a line once it has been written. The banks
spread each line over four slices, and the distributor holds only the current
word. So all padding is made from the last pixel written or from the word in
hand.

* A short line is completed with its last pixel, one write a cycle, while the
  input stalls.
* When the width is 4 pixels past a multiple of 8, the last column's second
  word is made of the line's last pixel.
* When the frame's last line is not band line 7, the line is known to be last
  as it arrives (line ``HEIGHT - 1``). Each of its words, real or padding, is
  written to band lines ``L`` to 7 in turn, ``8 - L`` writes a word, with the
  input stalled meanwhile. A 2,340-line frame, for example, ends on line 3 of
  band 292, so each word of line 2,339 is written five times.
* An early ``pix_sof`` cannot be foreseen. The distributor completes the open
  line and every remaining line of the open band with the last pixel written
  (words dropped past the width do not count), and the frame then ends
  (design review S6).

Words past the width of a line and lines past the height are taken and dropped,
so a bad line can never reach another column or band.


Sizes and budgets
=================

Throughput
----------

At four pixels a cycle a 2,048-pixel line takes 512 cycles and a band 4,096.
A band holds 256 tiles, one every 16 cycles, and each slice gets one every 64
cycles.

The upper halves of a band complete during its line 3. The first of them is
needed again when the next band's line 0 begins, about four line times after
line 3 has ended, and every column gets exactly five line times between its
completion and its reuse, since both move west to east at the same speed. In
that time the 256 upper halves must leave as raw data, which is 512 blocks or
1,024 beats in about 2,048 cycles, half of what the 256-bit W channel carries.
The lower halves do the same between line 7 and the next band's line 4, with
the 256 headers added (1,280 beats, 62% of the channel). Had whole tiles been
drained, all 256 would complete in line 7 and need 2,048 beats within about
1,000 cycles, twice the channel, and the input would stall about 850 cycles a
band (design review R1).

A slice's share of the upper halves is 64 columns of 32 pixels, 2,048 pixels
in the same 2,048 cycles. At ``P`` = 2 the compressor needs 1,024 cycles for
them, so ``P`` = 2 already covers a slice with a factor of two to spare, and
throughput holds for ``P`` from 2 to 4.

Sixteen outstanding bursts are enough as long as the write response comes back
within about 40 cycles. The lower-half window needs 512 data bursts and 256
header bursts in about 2,048 cycles, 0.375 bursts a cycle, and 16 / 0.375 is
43 cycles. Beyond that the output slows, but the five line times of slack per
column still absorb a good deal.

Narrow lines behave differently. The slack per column is five line times,
which is 80 cycles at 64 pixels, and the path from a half's completion to its
release (queue, two block reads, the notice across the spine and the
scoreboard's 4 cycles) takes a few tens of cycles (an estimate). At 8 pixels
every word goes to slice 0, so its drain reads find no write-free cycle until
the input stalls on the scoreboard. The input therefore stalls for widths below
about 64 pixels. That is correct but slower, and the throughput floor applies
only to wide lines.

The testbench's sustained workload (90 degrees, incompressible content,
2,048-pixel lines, six bands, AXI always ready) prints
``FIGURE pixels_per_kcycle N``. N is the number of pixels accepted from the
first word of the second band to the first word of the last band, times 1,000,
over the cycles between them. The specification's floor is 3,990. The window
is four bands, 16,384 cycles at full rate, and the floor allows 41 stall cycles
in it, about 10 a band. The w1080 and w720 runs assert the same floor in the
bench. No figure has been measured yet.

Size and outline
----------------

The customer estimates 27,000 cells per slice and 16,000 at the top, about
124,000 placed instances in all. We count them as the sign-off tool's
``placed_cells`` (placed standard cells without taps, fill or decap), so repair
and hold buffers count. The fakeram inputs alone (2,778 of them) need about
five hold buffers each. ``P`` is set within 2 to 4 from the first placed count,
so that the placed slice comes nearest 27,000. The locked ``cells`` of each
level (54,000 and 32,000) is a ceiling at twice the estimate, so synthesis may
reach three times the estimate before the size check fails.

The first slice outline came from the estimate. 27,000 cells at about
0.11 um\ :sup:`2` give 2,970 um\ :sup:`2`, and the four banks
(16.72 by 84 um each) 5,618 um\ :sup:`2`. At 54% utilization, counted as cells,
taps and macros over the core, that needs 15,900 um\ :sup:`2`, about 126 by
128 um.

The outline at RTL freeze (commit ``7f4ed8c``, whose slice RTL is that of
``d304759``) is derived the same way from the synthesized netlist, in the
slice's floorplan script:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cells, every core flop counted as its scan twin
     - 3,237.2 um\ :sup:`2`
   * - four banks
     - 5,617.9 um\ :sup:`2`
   * - tap cells, one 0.108 um cell every 25 um of row
     - 0.43% of the core
   * - core at 54%, (3,237.2 + 5,617.9) / (0.54 - 0.0043)
     - 16,530 um\ :sup:`2`
   * - core, square and rounded up to the site and row grid
     - 128.574 by 128.790 um
   * - outline, with a 1.08 um margin on each side for the pins
     - 130.734 by 130.950 um

The placed slice then measures 54.03% (cells, taps and macros over the core),
and 55% once the clock tree and repair buffers are in. The outline is proposed
for the locked targets at the frozen RTL.

A slice has 308 signal pins, all on its 126 um south edge, one every 0.41 um
or about eight 48 nm tracks apart.

The die is four slices and three channels of at most 10 um wide, about 536 um,
and 200 um tall with the spine. The spine holds about 5,200 um\ :sup:`2` of
cells and macros (1,760 um\ :sup:`2` of cells by the estimate, the two
33.25 by 46.8 um staging SRAMs and the 8.36 by 42 um header SRAM). Its height
is set by the staging SRAMs and its length by the slices, not by its logic.

Vt and corners
--------------

We use LVT first and let SLVT take at most 25% of the cells at each level.
Timing is signed off at the slow corner (SS, 0.63 V, 100 C, maximum RC) for
setup and at the slow and fast corners (FF, minimum RC) for hold, with 5% OCV,
30 ps of setup uncertainty and 8 ps of hold uncertainty, in all four modes.
The SRAM views are typical only, so their timing carries a 10% derate and every
figure that rests on it is an estimate.

Port budgets
------------

The outside share of each port is the specification's. What is left inside,
after 30 ps of uncertainty, decides where the port registers sit.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - pixel, each way
     - clk, 1.0 ns
     - 0.4 ns
     - 0.57 ns
   * - AXI, each way
     - clk, 1.0 ns
     - 0.55 ns
     - 0.42 ns
   * - APB and ``irq``
     - pclk, 10 ns
     - 4.5 ns
     - 5.47 ns
   * - TAP
     - tck, 40 ns
     - 20 ns
     - 19.97 ns
   * - ``scan_in``, ``scan_out`` (shift)
     - clk, 10 ns
     - 45%, 4.5 ns
     - 5.47 ns
   * - ``scan_en`` (capture)
     - clk, 1.0 ns
     - 45%, 0.45 ns
     - 0.52 ns
   * - slice ports, registered on both sides
     - clk, 1.0 ns
     - 0.6 ns for the top's wire
     - 0.4 ns in the slice

The pixel and AXI budgets leave little inside, so their registers sit at the
west and east edges beside the pins, and every AXI output comes straight from a
flop. The
``scan_en`` port cannot reach thousands of scan flops in 0.52 ns, which is why
it is retimed before its trees (see `Scan`_). The TAP figure for ``tap_tdo``
counts from TCK's falling edge, as discussed under `Test access port`_.

A slice has 0.4 ns between its pin and its own register. The top has 0.6 ns
for the wire through the spine to the next register, which covers about
300 um of buffered wire.

Clock insertion and skew
------------------------

The clock enters at the southwest corner. Insertion delay must be at most
595 ps from ``clk`` to any flop, and skew within 100 ps over the engine and
80 ps within a slice, at every corner. We take insertion as the late arrival
of the rising edge at a register's clock pin, from the port, and skew as the
spread of the registers' mean arrivals (midway between early and late, so that
the OCV derate does not count twice). Clock gates and SRAM clock pins are left
out, since their own checks cover them.

The slices' clock pins stand in a row along the top of the spine, at 66.5,
205.4, 344.2 and 483.0 um, symmetric about the outline's centre. The engine's
clock is one tree from the clk pin, built in three parts:

* The trunk is an H of BUFx16f buffers on 0.16 um wide M6 and M7 wires, from
  a root buffer at the clk pin to the centre of the pin row, then to the
  middle of each pair, then to each pin. Stages are up to 150 um apart, which
  a wide wire drives in about the time of the buffer itself. The trunk is
  routed and extracted ahead of every other net, so the balance below is set
  on its real wires. Its wires keep 0.096 um from any other wire, three times
  the least spacing and above the 0.072 um that the LEF asks beside wires this
  wide. The signals routed later still load it: the net after the slices'
  balancing stages grows from 28 fF on the trunk's extraction to about 48 fF
  when the top is routed, which moves the slices' registers about 27 ps later
  against the spine's. On the fourth build the slices' registers stood 13 ps
  ahead of the spine's on the trunk's extraction and 14 ps behind them once
  routed.
* Each slice has its own tree from its pin, in clusters of up to 16 sinks
  within 35 um (half perimeter) at the leaves.
* The spine's registers, clock gates and SRAMs hang on a trunk of their own
  along the band, fed from the end of the trunk's centre run through a chain
  of delay buffers. From a root at the band's middle, a binary tree of
  BUFx16f buffers on the same wide wires reaches eight taps 66 um apart. Each
  tap takes the loads in its stretch of the band and is the root of one tree
  of the tree builder's, and a tap more than 12 ps ahead of the latest gets
  delay stages of its own. A net of those trees that feeds only buffers and
  clock gates over more than 80 um (half perimeter) gets one buffer for each
  group of its loads within 40 um: the builder hangs a gated tree's last-level
  buffers on one net from its root, and one such net of 156 um added 93 ps at
  FF to the registers at its far end. The chain is set so that the spine's mean register
  arrival meets the slices' mean, within 12 ps, on the trunk's extraction.

The spine is about eight times as wide as it is tall. A single tree from its
middle, which the builder cuts along x and y in turn, left leaf-level regions
of 75 by 13 um and spread the spine's registers over 144 ps, so the band is
cut along x alone by the trunk. Each tap's tree is still deeper than a
slice's, because the builder balances its ungated registers against the
clock gates and their gated trees. The slices' side of the trunk therefore
starts with four BUFx16f stages after the spine's tap, about 65 ps at SS, and
the spine's chain takes the rest.

The latency budget at SS, where the tree is slowest, is set as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget at SS
     - Measured
   * - clk pin to slice pin (trunk and its four balancing stages)
     - 300 ps
     - 283.2 ps on the trunk's extraction, 330.2 ps routed (fourth top)
   * - slice pin to slice register (a slice's insertion)
     - 260 ps, 80 ps of skew
     - 235.2 ps, 52.7 ps of skew, routed slice of release 1.3 (251.6 ps and
       64.3 ps on the fourth routed slice)
   * - margin for routing and OCV
     - 35 ps
     - the routed trunk takes 30 ps of it
   * - engine insertion
     - 595 ps, 100 ps of skew
     - 558.5 ps, 70.0 ps of skew, flat on release 1.4 (*Sign-off from a
       clean checkout, release 1.4*); 544.2 ps and 61.2 ps on release 1.3
       (*Area and power recovery, second pass*)

The spine's tree is not a separate term, since the chain brings it to the
slices' arrival. At FF the slice measures 175.8 ps against 251.6 at SS, so
every part shrinks by about 30%, and the SS budget covers FF and TT too.
``make clock-report-slice`` holds a routed slice to its share at SS and FF,
and ``make clock-targets`` measures the whole engine flat against 595 ps and
100 ps, each slice against 80 ps, and the clock pin slew of every level at TT
against 60 ps.

IR drop
-------

Static IR drop must be at most 3% on each rail at 1.25 times the power of the
sustained workload (90 degrees, incompressible content, full rate). A slice's
rails hang from the top's grid, so its drops add to the top's. Static drop is
linear in current, so we split the limit at workload power, 2.0% for the top
and 0.4% for a slice. Their sum, 2.4%, becomes 3.0% at 1.25 times the power.

Bumps sit on one 50 um lattice over the whole outline, VDD and VSS alternating
as a checkerboard. A 536 by 200 um die has 44 sites, 22 for each rail, so each
VDD bump serves about 4,900 um\ :sup:`2`, and a rail's nearest bumps are 71 um
apart on the diagonal. Sign-off takes each bump as a source of bump size,
because M9 is thin and a bump's width counts. The macros alone draw 74 mW by
the specification's estimates (4 mW for each 256x128 and 64x256, 2 mW for the
256x32). The rest of the power comes from the workload run.


Memories
========

.. list-table::
   :header-rows: 1

   * - Macro (ASAP7)
     - Count
     - Where
     - Use
   * - fakeram_256x128
     - 16
     - four in each slice
     - band banks
   * - fakeram7_64x256
     - 2
     - top
     - burst staging, even and odd beats
   * - fakeram7_256x32
     - 1
     - top
     - tile headers

Read data is registered right after each macro, because the macro's
clock-to-output is 218 ps on a typical-only view. The kit's simulation models
cannot be used. The 256x128 and 256x32 models OR each write into the old word,
and the 64x256 has none, so we wrote our own model of each macro with plain
overwrite and unknown read data when ``ce_in`` is low or after a write
(design review R2). Every simulation uses them.

Each wrapper muxes the macro's inputs between the function and its BIST
engine. In test mode it loads the read register from the macro's write-data
input every cycle instead of its output, so no SRAM output reaches a scan flop
as unknown while the logic around the macro is still tested.


Floorplan
=========

The slices stand in a row along the north edge, west to east, with channels of
at most 10 um. Their pins face the spine along their south edge, with ``clk``
at the middle of that edge.

Inside a slice the four banks stand in a row along the north edge as two
facing pairs. The macro pins are all on one side, so bank 0 is flipped to face
bank 1 and bank 2 to face bank 3. Each pair shares a channel of about 20 um
that holds the bank wrappers and read registers. The crossbar, transpose and
compressor fill the region south of the banks, and the write port and stream
output sit at the south edge beside the pins.

The spine along the south follows the data. The input register slice is at the
west end beside the pixel pins, then come the distributor and scoreboard, the
broadcast pipeline under the slices, and at the east end the packer with the
two staging SRAMs and the header SRAM beside the AXI pins. The APB registers
and the TAP sit near the south edge with their pins. The core clock enters at
the southwest corner, where the clock generator sits.

Slices route up to M6 and the top up to M7. The top's grid uses wide M8 and M9
straps fed from the bump lattice and drops to each slice's M6 straps through
M7.


Clocks, resets and crossings
============================

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Port
     - Period
   * - clk
     - ``clk``
     - 1.0 ns in func, bist and capture, 10 ns in shift
   * - pclk
     - ``apb_pclk``
     - 10 ns
   * - tck
     - ``tap_tck``
     - 40 ns

The three clocks are asynchronous to each other. No clock is divided or
forwarded.

Resets
------

Each clock has its own reset: ``rst_n`` for clk, ``apb_presetn`` for pclk and
``tap_trst_n`` for tck. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain. The core reset is then held for 64
more clk cycles, so it ends 66 clk edges after ``rst_n`` rises, however short
``rst_n`` was. A START written just before ``rst_n`` falls reaches the core
side of the start crossing up to one ``apb_pclk`` period and a synchronizer
later, and the hold makes it find that side still in reset, so it is dropped.
The hold also gives every unit down the reset delay line a reset longer than
the line. Core logic uses synchronous reset from
the synchronized ``rst_n``, because no ASAP7 scan flop has an asynchronous
reset. The pclk and tck flops use asynchronous reset from their own
synchronizer and are not scanned. In test mode the core reset comes straight
from ``rst_n``, so that the tester controls it.

While a domain is in reset, its ports accept nothing. ``pix_ready``,
``axi_bready`` and ``apb_pready`` are low and the AXI valids are low.
``pix_ready`` and ``axi_bready`` are gated by a reset flop at each port edge,
which ``rst_n`` clears asynchronously, so they fall at once. The flop is set
again in the cycle after the unit behind the port leaves reset, and only once
that unit's registered reset has been seen low since ``rst_n`` fell, because a
short ``rst_n`` can end before the reset has travelled down the delay line to
the unit. ``rst_n`` is
also the AXI interface's ARESETn, and the NoC port must be reset with it so that
no burst is left half written (design review R4).

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 16 38 46

   * - Reset
     - Its own domain
     - What the other domains see
   * - ``rst_n``
     - The frame in progress is abandoned and the engine returns to IDLE.
       Distributor, scoreboard, slices, packer, AXI master and BIST engines
       go idle, and nothing is outstanding afterwards. The banks and staging
       SRAMs keep stale data, which is never read.
     - A START that is pending when the reset is asserted is dropped and
       START_PENDING falls. The configuration registers and counters keep
       their values, and no FRAME_DONE is reported for the abandoned frame.
       The first status transfer after the reset sets CORE_RESET and clears
       BUSY. Events not yet transferred when the reset came may be lost.
       TEST_CTRL keeps its value, and a BIST run is abandoned, so
       BIST_STATUS shows done 0 until the next start. A BIST start in flight
       when the reset comes is either delivered after it or dropped.
   * - ``apb_presetn``
     - Every register returns to its reset value, which clears the
       configuration, IRQ_EN, the sticky status bits and the counters.
       ``irq`` falls.
     - The core finishes its frame with the configuration it took at its
       START. It keeps counting events while the APB side is in reset and
       reports them once the reset ends. Only the events of the one status
       transfer in flight when the reset came may be lost. A START pending
       when the reset came is either taken, with the configuration written
       before the reset, or dropped. The TAP is not affected.
   * - ``tap_trst_n``, or Test-Logic-Reset
     - The TAP controller goes to Test-Logic-Reset, the instruction to
       IDCODE and TEST_CTRL to 0. ``tap_tdo_en`` is low.
     - ``test_mode`` and ``bist_mode`` fall. A BIST run ends, with done
       left at 0, and the SRAM wrappers return to the function. A BIST start
       in flight is either delivered or dropped, and with ``bist_mode`` at 0
       it does nothing. In functional mode nothing changes, and APB is not
       affected.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Method
   * - START with the configuration
     - pclk to clk
     - handshake, the configuration registers as its data
   * - status counts and levels
     - clk to pclk
     - handshake, repeated continuously
   * - ``test_mode``, ``bist_mode``
     - tck to clk
     - static levels without synchronizer
   * - BIST start
     - tck to clk
     - handshake
   * - BIST done and fail bits
     - clk to tck
     - two-flop synchronizers, fail bits qualified by done

Every event crossing uses one primitive, a four-phase request and acknowledge
handshake whose synchronizers reset to 1. The source raises ``req`` only when
its synchronized ``ack`` is 0 and drops it when that ``ack`` is 1. The
destination takes a 0 to 1 change of its synchronized ``req`` as the event and
returns ``ack`` equal to its synchronized ``req``. For START, ``ack`` also
waits until the core has taken the start, so that START_PENDING stays set on
the APB side until then. Data that travels with a request is held stable by the
source from before ``req`` rises until ``ack`` arrives. The configuration
registers are held by refusing writes to them while START_PENDING is set. An
APB reset clears those registers, so the control logic must keep the values
that travel with a START stable until its acknowledge even across an APB
reset. Otherwise a START in flight could be taken with a mix of old and
cleared values.

A reset of either side alone never creates an event. Reset forces the
destination's synchronized ``req`` to 1, which is not a rising edge, and it
forces the source's synchronized ``ack`` to 1, so a source just out of reset
waits until the destination has seen ``req`` low before it starts. An event in
flight across a reset can be delivered or dropped, but never duplicated.
Toggle synchronizers, which an earlier version of this design used, failed
here. After an odd number of starts a 16-cycle core reset cleared the clk side
of the start toggle while the APB side still held 1, and the core saw a start
that nobody had written (design review S4).

The status crossing runs without pause. Each transfer carries the core's event
counts since the previous transfer, from 8-bit saturating accumulators that are
cleared as they are captured, and the levels BUSY and core reset seen. A full
handshake takes at most about 70 core cycles (two pclk synchronizer passes of
up to 30 ns and two short clk passes), so even an event every cycle fits in
8 bits and the counts are exact, except across an APB reset. Two events close
together are both counted, where a toggle would have hidden the pair
(design review S2). An error response is counted in the same transfer as
the frame's done or in an earlier one, never later. After a core reset the clk
side raises its first request no sooner than 128 clk cycles after the reset is
released, so that a late acknowledge of the request that the reset withdrew
cannot complete the new transfer.

``test_mode`` and ``bist_mode`` enter the clk domain without synchronizers,
because they are static during each mode and are changed only while the core
is idle. In test mode every synchronizer output that the core uses as an event
is forced inactive, so no APB-side or TAP flop reaches a scan flop as an
unknown.


Test
====

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - clk
     - Controls
   * - func
     - 1.0 GHz
     - ``test_mode`` 0, ``bist_mode`` 0, ``scan_en`` 0
   * - bist
     - 1.0 GHz
     - ``bist_mode`` 1, ``scan_en`` 0
   * - shift
     - 100 MHz
     - ``test_mode`` 1, ``scan_en`` 1
   * - capture
     - 1.0 GHz
     - ``test_mode`` 1, ``scan_en`` timed at speed

Every static test control comes from the TAP's TEST_CTRL register, so the
tester never has to drive an internal control. Only ``scan_en`` is a port,
because it changes within a pattern. In test mode the core reset comes
straight from ``rst_n``, the crossings from pclk and tck are forced to fixed
values, the clock gates are enabled by the retimed ``scan_en``, and SRAM read
data is replaced as described under `Memories`_. APB-side and TAP flops are
not scanned.

Scan
----

Each level has four chains, and no two chains of a level differ in length by
more than 2%. A slice's chains follow its placement. The top's scan pins sit
at the south-west corner and mid-south, so each of its chains is laid from its
``scan_in`` pin to its ``scan_out`` pin, with every gated branch kept whole in
one chain and the ungated flops filling each chain to length. On the placed
top this put every chain's head within 58 to 69 um of its pin, where the
placement order had left heads up to 467 um away. A clock branch is the set of flops behind one
clock gate, or the ungated flops of a level. Wherever a chain passes from one
branch to another it goes through a lockup latch (DLLx1). The slice's chains
stay inside the slice, and the top passes their ends straight to the scan
ports.

In capture ``scan_en`` is timed at 1 GHz, and it drives every scan flop and
clock gate of a level, so it is retimed before its trees. The top retimes
it first in the control block. That flop drives each slice's ``scan_en``
port, and the slice retimes it once more before its own tree. At the top the
second stage is one non-scan flop in each unit (14 in all), placed near that
unit's scan flops and clock gates, because a single flop could not reach the
top's 10,000 SE pins within the cycle. Both levels therefore see ``scan_en``
two clk cycles after the port. With one flop at the top, the slices would have switched a
cycle later than the top (design review S3). The at-speed capture simulation
(``make gate-atspeed``) steps ``scan_en`` at the port and checks that both
levels leave shift on the same edge.

In test mode no scan flop may capture an unknown from the APB side, the TAP or
an SRAM output. The start crossing's staging set, which copies the APB registers when a START
arrives, holds its scan-loaded value while ``test_mode`` is set, as its
pending flag already did, and each SRAM wrapper's read register takes the
write data in place of the macro's output. The four-state capture simulation
on the routed netlists (``make gate-capture``) checks every scan flop.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine and instruction protocol with a
4-bit instruction register. It offers BYPASS, IDCODE, TEST_CTRL, BIST_CTRL and
BIST_STATUS. The engine has no boundary pins of its own, so SAMPLE/PRELOAD and
EXTEST select BYPASS. The codes and data registers are listed in
*Onida-RWB interface*, section Test access port.

TDO and its enable are launched on TCK's falling edge, as 1149.1 requires,
because the next device in a chain samples on the rising edge (design review
S5). The specification's 20 ns output budget leaves nothing if it counts
against the rising edge that follows, half a period after launch. We therefore
take it against the falling edge, which leaves 19.97 ns inside. The customer
still has to confirm that reference edge.

BIST
----

BIST runs March C- on all 19 macros at once, with one engine beside each macro
(16 in the slices and 3 at the top). The sequence is up(w0), up(r0, w1),
up(r1, w0), down(r0, w1), down(r1, w0), up(r0), ten operations per word. A fail
bit is sticky until the next start, and done means that every engine has
finished. With ``bist_mode`` at 0 the engines are idle.

The whole procedure through the TAP, from the first TAP access to the status
read that shows done, must finish in under 40,000 core cycles in simulation on
the final netlists. Our estimate is about 10,000. The 256-word macros take at
most about 5,200 cycles if each read waits for its registered data, and the TAP
accesses take about 77 TCK cycles, which is about 3,100 core cycles, plus the
status polls. The result on the final netlists is in *Onida-RWB production
test*, section BIST record.


Spare cells and the metal revision
==================================

Both levels carry spare cells in their base layers, so that a logic fix after
tape-out can be made in metal and vias alone, and the ID register carries a
revision field that such a fix can set, so that software can tell a metal
revision from the base.

Mix
---

Spares come in clusters of twelve cells and one tie-low cell, all LVT. Each
cluster holds what a small control fix needs at one place:

.. list-table::
   :header-rows: 1
   :widths: 25 10 65

   * - Cell
     - Per cluster
     - For
   * - NAND2x1, NOR2x1
     - 2 each
     - new or changed two-input control terms; with the inverters, any
       two-input function
   * - INVx2
     - 2
     - inversions, and the complement of a changed select
   * - AOI21x1, OAI21x1
     - 1 each
     - a term added to an existing condition in one stage
   * - AO22x1
     - 1
     - a changed select: the kit has no 2:1 mux, so an AO22 with one of the
       cluster's inverters on the select is the mux
   * - BUFx4
     - 1
     - a rerouted net that needs drive
   * - HB4xp67
     - 1
     - the kit's largest delay cell, for the hold of a rerouted net at FF
       (35.5 ps into 1 fF, flow notes in ``flow/flow.mk``)
   * - DFFHQNx1
     - 1
     - a new state bit on the core clock ``clk``
   * - TIELOx1
     - 1
     - ties every input of the cluster

Beside the top's register bank stand four more flops on ``pclk``
(``apb_pclk``), DFFASRHQNx1 with reset and set, as the register bank's own
flops are, since register fixes land there; their reset and set pins are tied
high by a tie-high cell of their own, and their data pins low.

Pitch
-----

A fix reaches its spare over a detour: the net that the fix cuts runs d um
to the spare, and the spare drives d um back. On M3 (0.174 fF/um and
0.031 kohm/um, the flow's layer values) behind an x1 drive of 5.1 ps/fF
(NAND2x1 rising at SS, from the kit's Liberty), the two legs add about
1.78 d + 0.0054 d\ :sup:`2` ps. We let a fix's wire cost a twentieth of the
1 ns cycle, 50 ps at SS, which holds up to d = 26 um. The pitch is therefore
25 um: from every placed function cell, the nearest spare of every type is at
most 25 um away (Manhattan distance between cell centres). A fix on a path
with less than 50 ps of setup slack at SS, such as the engine's worst paths
(about 14 ps flat), cannot take a detour of that length and needs a spare
closer to the path or new base layers.

Placement
---------

The spares are inserted by ``flow/scripts/spare_cells.tcl`` after global
placement and before detailed placement, at each level:

* A diamond lattice over the core (points one spacing apart along both axes
  on alternate rows, every place within one spacing of a point, Manhattan) of
  spacing 23 um, the pitch less 2 um for the cluster's half width and
  legalisation. A point whose cluster does not fit on the rows within half a
  spacing is dropped. Every other point keeps its cluster, also where no
  function cell stands near it at global placement: the spine's clock trunk
  and taps, hold cells and repair buffers are placed there later, and leaving
  such points out (tried on the second build) left 19 of those cells up to
  31.2 um from a spare. A lone spare flop far from other registers gets a
  clock leaf of its own (see below).
* At the top, clusters at half the spacing beside the register bank, the
  scoreboard and the packer's control (its registers other than the FIFOs,
  the beat and the header's store): one at the centre of every 11.5 um bin
  that holds at least eight of their registers, unless a cluster is within a
  quarter spacing already.
* A cluster wherever a function cell would still be more than the spacing
  from every cluster, the furthest first.
* Clusters keep 1 um beyond the rows' 2 um cut around every macro (the SRAM
  halos, and the slices at the top), out of every channel (a gap between two
  macros of at most 10 um: between the slices, and between the header SRAM
  and the staging SRAMs), and clear of the clock's entry: the clk pin, and at
  the top the trunk's line under the slices' clk pins and its rise from the
  pin. The slice's 20 um channels between facing banks hold the bank wrappers
  and read registers, which need spares as any logic does, so they take
  clusters like the rest of the core.

The cells are dont_touch, and so are the tie cells and their nets, so that no
repair resizes, buffers or removes them; detailed placement and the later
legalisations may move them by a few sites. The flops are not dont_touch,
because the tree builder must connect their clock pins (a dont_touch flop
stops it, ODB-0370). Every spare output is left open.

A spare flop's clock pin is joined to the clock net when it is inserted, so
the tree builder takes it as a sink like any register: in a metal-only fix the
flop already has a balanced clock from a leaf of the tree (``clk`` for the
cluster flops, ``pclk`` for the four APB flops), and the fix only moves its
data pin off the tie net and connects its output. The tree builder can hang a
lone register, a spare flop far from other logic among them, on a branch net
that feeds the next level's buffers; the clock tree stage
(``flow/scripts/cts.tcl``) gives each such register a leaf buffer of its own
at its clock pin, so that its clock pin is driven by a leaf as every other's
is. A state bit whose register
would sit behind a clock gate takes the ungated clock and holds its value
through a spare AO22 as a recirculating mux on its data pin, since a new
clock gate cannot be added in metal. The core's spare flops have no reset
pin, as the core's scan flops have none: a new bit takes its reset through a
spare gate on its data pin. An APB spare takes the APB reset by moving its
reset pin from the tie-high net to the register bank's reset net.

Spares are not on the scan chains. A spare flop used in a fix stays out of
them (*Onida-RWB production test*, section Scan).

Metal-only fixes
----------------

A fix on this base keeps every cell where it is and adds none. It cuts nets
off their tie or their loads, re-connects spare pins, and reroutes the nets
that it touches, on M1 routing and above. It is signed off as a change of the
routed database, with sign-off's frozen base layers, at SS and FF in all four
modes on a new extraction, and with the capture and scan shift simulations on
the patched netlists. These rules follow from the design review:

* The nearest spare of each type is within 25 um of any cell, and at the
  register bank, the scoreboard and the packer's control a second cluster is
  usually within about 12 um. Elsewhere the next cluster can be up to 46 um
  away, which costs about 95 ps of wire by the formula above, so a fix that
  needs more than one cluster's cells there needs that much setup slack.
* Synthesis and repair use no cell weaker than x1 (fractional drives are not
  used), so the first leg of a detour is driven at least as strongly as the
  formula assumes.
* Hold of a new short path at FF is mended with spare HB4xp67 cells, or by a
  longer detour. A new term into an SRAM pin goes in ahead of that pin's
  existing hold buffers, so that they stay in its path.
* A spare flop used as a state bit takes the core reset as a term of its data
  pin. In scan, the tester holds ``rst_n`` low during the first shift cycles
  of the load, which clears the bit, so that it never brings an unknown into
  capture. A spare that drives a clock gate's enable needs the same.
* A new configuration bit for the core is loaded by a core spare flop with the
  start crossing's load enable, through the spare AO22 as a recirculating
  mux, as the staging set is loaded, and takes its value from an APB spare
  flop reset by ``apb_presetn`` like the register bank. A new readable bit
  needs a read select of its address, which exists as a net only for the
  implemented registers, so it goes into a reserved field of one of them.
* A fix inside the slice changes all four copies, and the slice has no spare
  pins, so a new signal between the slice and the top cannot be added in
  metal.
* A metal revision counts the revision byte up by one, and its sign-off
  holds the layout's byte to the patched RTL's ``ID_REVISION``
  (``make check-targets``) and runs the bench's ID check on the patched RTL.

Share
-----

The share follows from the pitch and the mix, not from a target. In release
1.4 (*Sign-off from a clean checkout, release 1.4*) the slice holds 23
clusters, 276 spares and 23 tie cells, 1.32% of its 22,696 placed cells, and
the top 90 clusters, 1,084 spares and 92 tie cells, 2.78% of its 42,298. With
the slice's four times, the engine carries 2,372 of 133,082, 1.78%, within the one to three percent that production blocks commonly carry.
The counts by type are in the README's targets table. ``make check-targets``
counts them by type at each level, checks that every spare input is tied
(data, set and reset pins to a tie cell, clock pins to a driven net) and no
output is loaded, and holds the distance from every placed function cell to
the nearest spare of each type to the 25 um pitch. The slice's utilization of
54% is held on the function's cells, with the spares' share given beside it.

Metal revision
--------------

The ID register reads ``0x5257_0100`` (*Onida-RWB interface*, section
Registers). Its bits 31 to 8 are constants of the RTL. Its revision byte,
bits 7 to 0, comes from ``rwb_revision``: for each bit one TIEHIx1 and one
TIELOx1, of which the bit's net leaves the one that gives the bit's value, 0
for every bit in the base. The flow holds the 16 cells and their nets
dont_touch from global placement on, through ``repair_tie_fanout`` and every
later repair, and places them side by side in one row beside the register
bank (bit 0 first, tie-high then tie-low), held in place (FIRM).

A metal revision sets a bit to 1 by moving the bit's net from the tie-low
cell's L pin to the tie-high cell's H pin beside it: the via from M1 to M2 on
the L pin goes, one on the H pin comes, and the M2 and, where the router used
it, M3 wire between them is redrawn. It changes M2, M3 and the vias V1 and V2
only; no cell, no cell shape on M1 and no layer below moves. Setting a bit
back to 0 is the reverse. The cells are listed in *Onida-RWB integration
notes*, section Metal revision cells.

RTL change record
-----------------

The RTL has been frozen since commit ``7f4ed8c``. The changes since then are
listed below. The first came with release 1.4, and the others mend defects
found in release 1.4 against *Onida-RWB interface*.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Change
     - Reason
   * - ``rwb_apb_regs`` reads the ID's revision byte from ``rwb_revision``
       (new, ``rtl/top/rwb_revision.sv``) in place of the constant 0x00
     - a metal revision must be able to identify itself to software; as a
       constant the byte was folded into the read mux by synthesis and could
       not be changed in metal. The ID still reads ``0x5257_0100``, and the
       bench's ID check passes unchanged.
   * - ``rwb_apb_regs`` decodes ``apb_paddr[11:2]`` alone, for reads, the
       configuration and counter writes and every other write
     - ``apb_paddr[1:0]`` must be ignored (interface, APB). An access to an
       unaligned offset such as 0x001 or 0x011 was refused with
       ``apb_pslverr``.
   * - ``rwb_apb_regs`` takes START only with ``apb_pstrb[0]`` and the W1C
       bits of STATUS only with ``apb_pstrb[1]``
     - ``apb_pstrb`` selects the bytes written in CTRL and STATUS as in the
       RW registers (interface, Registers).
   * - ``rwb_core_reset`` (new, ``rtl/top/rwb_core_reset.sv``) holds the
       core reset for 64 clk cycles after its two-flop release, in place of
       ``rwb_reset_sync`` in ``rwb_ctrl``
     - a START pending when a short core reset came could reach the core side
       of the start crossing after that side had left reset, and was then
       taken instead of dropped (interface, Requests that meet). See
       `Resets`_.
   * - ``rwb_port_reset`` opens its port only after the unit's registered
       reset has been seen low since ``rst_n`` fell
     - after a core reset of two or three cycles the AXI port opened before
       the reset had reached the AXI master, and the NoC port took stale
       beats of the abandoned frame (interface, Clocks and resets).


Verification
============

A SystemVerilog reference model and this specification come before the RTL.
The self-checking top-level testbench drives frames through the pixel port,
models the AXI slave and checks every write against the model. The slices are
tested where they stand, by this bench.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - workload
     - sustained 90 degrees, incompressible, 2,048 pixels, six bands, prints
       the throughput figure and gives the activity for power
   * - w1080, w720
     - the same at 1,080 and 720 pixels, with the floor asserted
   * - rotations
     - all four rotations with raw and delta content, widths 8 and 64, a
       height that is not a multiple of 8, back-to-back frames with the next
       START written while the previous frame drains
   * - geometry
     - bad configuration, heights 2,340 and 12, early ``pix_sof`` (among them
       a 2,048-pixel frame cut after line 1), a short line 7, a long line,
       extra lines, dropped words, a width 4 past a multiple of 8, each
       followed by a frame that must be written exactly
   * - stalls
     - ``axi_wready`` low about half the time, AW and B delays, gaps in
       ``pix_valid``, at 90 degrees with incompressible 2,048-pixel lines
   * - axi_errors
     - error responses, two of them adjacent
   * - reset_core, reset_apb, reset_tap
     - each reset alone in mid-traffic, with an access in the first cycle
       after it ends, for the core a 16-cycle reset after an odd number of
       starts, and for APB a reset at 1 ns steps across the moment the idle
       core takes a START
   * - bist
     - BIST through the TAP with IDCODE and BYPASS, TDO changing only after
       falling TCK edges, the cycle count, and a core reset as a clean run's
       done reaches the TAP, after which no fail bit may read 1
   * - bist_fault
     - a stuck bit in one macro's model sets only that macro's fail bit

Assertions in the RTL check that no write lands in a half before its drain
notice, that no packer FIFO overflows and that the scoreboard never grants a
busy half. Outside CI, the SRAM model test checks our macro models, and a
bench run at ``P`` = 2 shows that throughput holds outside the signed-off
configuration.
