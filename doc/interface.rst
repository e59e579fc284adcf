===================
Onida-RWB interface
===================

Pixels arrive from the composer on a valid/ready stream on the west edge, and
the engine writes rotated and coded tiles through an AXI4 write master on the
east edge. Software programs the engine over APB and gets one interrupt. Test
runs through an IEEE 1149.1 TAP and the scan ports. The pixel and AXI
interfaces run on ``clk``, APB on ``apb_pclk`` and the TAP on ``tap_tck``, and
the three clocks are asynchronous to each other.

The budget given for a port is the outside share of its clock period, counted
from the mean clock arrival at the port registers. Every input is timed as
driven by a BUFx4_ASAP7_75t_L and every output with a 5 fF load. How the
engine works is described in *Onida-RWB specification*.


Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     - clock
     - core clock, 1.0 ns (10 ns in scan shift)
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low, asynchronous assertion, also the AXI ARESETn
   * - ``apb_pclk``
     - in
     - 1
     - clock
     - APB clock, 10 ns
   * - ``apb_presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low, asynchronous assertion
   * - ``tap_tck``
     - in
     - 1
     - clock
     - test clock, 40 ns
   * - ``tap_trst_n``
     - in
     - 1
     - asynchronous
     - TAP reset, active low, asynchronous assertion

Each reset takes effect at once. ``apb_presetn`` and ``tap_trst_n`` are
released inside the engine two edges of their own clock after the port rises.
The core reset ends 66 ``clk`` edges after ``rst_n`` rises, whatever the
length of ``rst_n``. While the logic behind a port is in reset, the port
accepts nothing.

.. list-table::
   :header-rows: 1

   * - Reset asserted
     - Port behaviour
   * - ``rst_n``
     - ``pix_ready``, ``axi_awvalid``, ``axi_wvalid`` and ``axi_bready`` are
       low from the fall of ``rst_n``. ``axi_bready`` rises at the 71st
       ``clk`` edge after ``rst_n`` rises.
   * - ``apb_presetn``
     - ``apb_pready``, ``apb_pslverr`` and ``irq`` are low, and
       ``apb_prdata`` is 0, until two ``apb_pclk`` edges after release
   * - ``tap_trst_n``
     - ``tap_tdo_en`` is low, and the TAP stays in Test-Logic-Reset whatever
       ``tap_tms`` does, until two ``tap_tck`` edges after release

What each reset does to the engine's state, and what the other domains see, is
given in *Onida-RWB specification*, section Resets. An access in the first
cycle after a reset ends behaves as follows.

* APB: the access is extended by wait states (``apb_pready`` low) until the
  synchronizer has released, at most two ``apb_pclk`` cycles, and then
  completes normally.
* Pixel: the engine is IDLE, so ``pix_ready`` stays low until a START has been
  taken.
* AXI: the master has nothing outstanding and raises no valid until it has
  work. The NoC port must have been reset with ``rst_n``.
* TAP: ``tap_tms`` must be high on the first two rising edges of ``tap_tck``
  after ``tap_trst_n`` rises. The TAP leaves Test-Logic-Reset no earlier than
  the third.


Pixel input
===========

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``pix_valid``
     - in
     - 1
     - 0.4 ns
     - a word is offered
   * - ``pix_ready``
     - out
     - 1
     - 0.4 ns
     - the engine takes the word
   * - ``pix_data``
     - in
     - 128
     - 0.4 ns
     - four pixels, pixel 0 in bits 31:0
   * - ``pix_sof``
     - in
     - 1
     - 0.4 ns
     - first word of a frame
   * - ``pix_eol``
     - in
     - 1
     - 0.4 ns
     - last word of a line

Handshake
---------

A word is taken at a rising edge of ``clk`` when ``pix_valid`` and
``pix_ready`` are both high. Once the sender raises ``pix_valid`` it must hold
the word, ``pix_sof`` and ``pix_eol`` until the word is taken, and it must not
make ``pix_valid`` depend on ``pix_ready``. Gaps in ``pix_valid`` are allowed
anywhere.

``pix_ready`` is low in reset, while the engine is IDLE, while it clears its
header SRAM after a START is taken, and whenever the engine stalls. It is also
low in any cycle in which ``pix_sof`` is high and the engine cannot start a
frame with that word, so it depends on ``pix_sof`` within the cycle. That path
from ``pix_sof`` to ``pix_ready`` has 0.17 ns inside the engine (1.0 ns less
both outside shares and 30 ps of uncertainty). ``pix_ready`` never depends on
``pix_data``.

Frames
------

A frame is ``HEIGHT`` lines of ``WIDTH`` pixels, as set in the registers. Each
line is ``WIDTH / 4`` words, the last one with ``pix_eol``, and the first word
of the frame carries ``pix_sof``. The frame is written as ``ceil(WIDTH / 8)``
tile columns by ``ceil(HEIGHT / 8)`` bands. ``WIDTH`` must be a multiple of 4
between 8 and 2,048, and ``HEIGHT`` between 1 and 16,383.

Input that disagrees with the geometry is handled as below. Every counted case
also sets STATUS.GEOMETRY.

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Input
     - Effect
     - Counter
   * - ``pix_eol`` comes before ``WIDTH / 4`` words (short line)
     - the rest of the line is filled with the line's last pixel (bits
       127:96 of its last word)
     - SHORT_LINES
   * - the line's last expected word (word ``WIDTH / 4 - 1``, counting from
       0) comes without ``pix_eol`` (long line)
     - the following words are taken and dropped up to and including the word
       with ``pix_eol``. On the last line, the input ends at its last expected
       word. Its excess words are taken and dropped as in DRAIN, or count as
       DROPPED_WORDS after the next START if the frame is done first. A
       ``pix_sof`` among them waits, and their ``pix_eol`` is not an extra
       line.
     - LONG_LINES, once per line
   * - ``WIDTH`` is 4 past a multiple of 8
     - after the line's last word, the last column's second word is written
       as the line's last pixel four times
     - none
   * - the last line (``HEIGHT - 1``) is band line ``L`` below 7
     - each word of that line, real or padding, is also written to band lines
       ``L + 1`` to 7
     - none
   * - a word with ``pix_sof`` while the frame still has lines to come
       (early ``pix_sof``)
     - the word is refused and waits for the next frame. The open line and
       the rest of the open band are filled with the last pixel written
       (words dropped past the width do not count), and the frame ends. In
       the last line, the padding words are also written to band lines
       ``L + 1`` to 7, which stay copies of the padded line.
     - EARLY_SOF
   * - lines after line ``HEIGHT - 1`` while the frame drains
     - taken and dropped
     - EXTRA_LINES, at each ``pix_eol``
   * - words after a START is taken and before the frame's ``pix_sof``
     - taken and dropped
     - DROPPED_WORDS, per word
   * - a word with ``pix_sof`` while no START has been taken, or while the
       previous frame is not done
     - refused until the engine can start the frame
     - none

After an early ``pix_sof``, bands after the open band are not written, and the
frame is done once the written bands have left. If the cut falls on a band
boundary, with the open line empty and no line of the new band written, nothing
is padded, and the early ``pix_sof`` is still counted. A cut in mid-line counts
only as EARLY_SOF, not as a short line. If the input simply stops before the
last line and no ``pix_sof`` follows, the frame stays open until a core reset.

Some examples follow.

* ``WIDTH`` 1,080 and ``HEIGHT`` 2,340 give 270 words a line, 135 tile columns
  and 293 bands. The last band holds lines 2,336 to 2,339 as band lines 0 to 3,
  and every word of line 2,339 is also written to band lines 4 to 7.
* ``WIDTH`` 12 gives 3 words a line and 2 tile columns. Words 0 and 1 fill
  column 0, word 2 is the first word of column 1, and the second word of
  column 1 is made of pixel 3 of word 2.
* In a 16-line frame, a ``pix_sof`` right after line 11's ``pix_eol`` fills
  lines 12 to 15 with the last pixel of line 11. Both bands are written and
  EARLY_SOF counts 1.
* In the same frame, a ``pix_sof`` right after line 7's ``pix_eol`` falls on a
  band boundary. Only band 0 is written and EARLY_SOF counts 1.

Between frames
--------------

The engine takes a START only after the previous frame is done. The word that
carries the next ``pix_sof`` is refused until the previous frame is done, the
next START has been taken and the header SRAM has been cleared (256 cycles),
so it waits at the port and is never lost.
Words of extra lines that are still waiting when the frame is done are counted
as DROPPED_WORDS once the next START is taken, not as EXTRA_LINES.


Output format
=============

Pixels
------

A pixel is 32 bits, with channel ``ch`` (0 to 3) in bits ``8ch+7:8ch``. The
engine does not interpret the channels. Memory is little-endian, so byte ``k``
of a beat is bits ``8k+7:8k`` and sits at address ``awaddr + k`` of an aligned
beat.

Rotation
--------

Take one 4x4 block of the input, with ``in[r][c]`` as pixel ``c`` of row
``r``, where row ``r`` is band line ``4h + r`` (``h`` is 0 for the upper half
and 1 for the lower). The rotated block ``out`` is:

.. list-table::
   :header-rows: 1

   * - Rotation (FORMAT.ROTATION)
     - ``out[r][c]``
   * - 0, 0 degrees
     - ``in[r][c]``
   * - 1, 90 degrees clockwise
     - ``in[3-c][r]``
   * - 2, 180 degrees
     - ``in[3-r][3-c]``
   * - 3, 270 degrees clockwise
     - ``in[c][3-r]``

In a frame of ``Wt`` tile columns and ``NB`` bands, the tile of global column
``g`` and band ``n`` goes to output tile position (``col``, ``row``), and a
block goes to position ``pos`` in its tile. ``bx`` is 0 for the left block of
the column (pixels 0 to 3) and 1 for the right, and ``by`` is 0 for the upper
half and 1 for the lower.

.. list-table::
   :header-rows: 1

   * - Rotation
     - (``col``, ``row``)
     - ``pos``
   * - 0
     - (``g``, ``n``)
     - ``2*by + bx``
   * - 90
     - (``NB-1-n``, ``g``)
     - ``2*bx + 1 - by``
   * - 180
     - (``Wt-1-g``, ``NB-1-n``)
     - ``2*(1-by) + (1-bx)``
   * - 270
     - (``n``, ``Wt-1-g``)
     - ``2*(1-bx) + by``

Blocks and tiles
----------------

Each tile has a 256-byte slot, and each block a 64-byte place in it.

* Block address: ``OUT_BASE + row * OUT_PITCH + col * 256 + pos * 64``.
* Header address: ``HDR_BASE + row * HDR_PITCH + col * 4``.

At 0 and 180 degrees the output is ``Wt`` tiles wide and ``NB`` tiles tall,
and at 90 and 270 degrees ``NB`` wide and ``Wt`` tall. Software must set
``OUT_PITCH`` to at least 256 bytes times the output width in tiles and
``HDR_PITCH`` to at least 4 bytes times it. The engine does not check pitches
or bases.

The coder walks ``out`` in raster order, pixel ``i = 4r + c``. For
``i`` = 1 to 15 and each channel, ``d = (out_i.ch - out_{i-1}.ch) mod 256`` is
read as a signed 8-bit number. The block is delta coded when FORMAT.DELTA_EN is
1 and every ``d`` lies in -4 to 3. Otherwise it is raw.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Mode
     - Content at the block address
   * - raw
     - 64 bytes. Row ``r`` of ``out`` is the 16 bytes at offset ``16r``, with
       pixel ``c`` at offset ``16r + 4c``.
   * - delta
     - 32 bytes, a 256-bit value ``D``. ``D[31:0]`` is ``out_0``. For
       ``i`` = 1 to 15 and ``ch`` = 0 to 3,
       ``D[32 + 12*(i-1) + 3*ch +: 3]`` is ``d[2:0]``. ``D[255:212]`` is 0.
       The upper 32 bytes of the place are not written.

A decoder rebuilds ``out_i.ch`` as ``out_{i-1}.ch`` plus the sign-extended
``d``, modulo 256. At 0 degrees, for example, a flat block codes as its first
pixel followed by zeros. A block whose channel 0 runs 0, 1, 2, 3 along every
row steps by -3 at each row start, which still fits, while one that runs
0, 2, 4, 6 steps by -6 and is written raw.

The header word of a tile is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - block modes by output position, bit ``pos`` is 1 for delta
   * - 7:4
     - 0
   * - 15:8
     - input tile column ``g``
   * - 31:16
     - band ``n``

As a worked example, take a 2,048 by 16 frame at 90 degrees, with
``OUT_BASE`` 0x8000_0000, ``OUT_PITCH`` 512, ``HDR_BASE`` 0x9000_0000 and
``HDR_PITCH`` 8. Then ``Wt`` is 256 and ``NB`` is 2. The tile of column 5 in
band 0 goes to (1, 5). Its upper right block (``bx`` 1, ``by`` 0) has ``pos``
3 and is written at 0x8000_0BC0. The header goes to 0x9000_002C, in byte
lanes 12 to 15 with ``wstrb`` 0x0000_F000, and reads 0x0000_0500 if all four
blocks are raw.


AXI write master
================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``axi_awid``
     - out
     - 4
     - 0.55 ns
     - always 0
   * - ``axi_awaddr``
     - out
     - 40
     - 0.55 ns
     - block or header address
   * - ``axi_awlen``
     - out
     - 8
     - 0.55 ns
     - 0 or 1
   * - ``axi_awsize``
     - out
     - 3
     - 0.55 ns
     - always 3'b101, 32 bytes
   * - ``axi_awburst``
     - out
     - 2
     - 0.55 ns
     - always 2'b01, INCR
   * - ``axi_awcache``
     - out
     - 4
     - 0.55 ns
     - always 4'b0011
   * - ``axi_awprot``
     - out
     - 3
     - 0.55 ns
     - always 0
   * - ``axi_awvalid``, ``axi_awready``
     - out, in
     - 1, 1
     - 0.55 ns
     - address handshake
   * - ``axi_wdata``
     - out
     - 256
     - 0.55 ns
     - beat data
   * - ``axi_wstrb``
     - out
     - 32
     - 0.55 ns
     - byte strobes
   * - ``axi_wlast``
     - out
     - 1
     - 0.55 ns
     - last beat of a burst
   * - ``axi_wvalid``, ``axi_wready``
     - out, in
     - 1, 1
     - 0.55 ns
     - data handshake
   * - ``axi_bid``
     - in
     - 4
     - 0.55 ns
     - ignored
   * - ``axi_bresp``
     - in
     - 2
     - 0.55 ns
     - write response
   * - ``axi_bvalid``, ``axi_bready``
     - in, out
     - 1, 1
     - 0.55 ns
     - response handshake

``rst_n`` is the interface's ARESETn.

.. list-table::
   :header-rows: 1

   * - Burst
     - ``axi_awaddr``
     - ``axi_awlen``
     - Beats
     - ``axi_wstrb``
   * - raw block
     - block address, 64-byte aligned
     - 1
     - beat 0 holds rows 0 and 1, beat 1 rows 2 and 3
     - all ones
   * - delta block
     - block address
     - 0
     - ``D``
     - all ones
   * - header
     - header address, 4-byte aligned
     - 0
     - the header word in byte lanes ``awaddr[4:0]`` to ``awaddr[4:0] + 3``,
       other lanes undefined
     - ``32'hF << awaddr[4:0]``

No burst crosses a 4 KB boundary. W beats follow the order of their AWs, and
the order between AW and W is free, as AXI4 allows. The four blocks of a tile
may be written in any order. A tile's header AW comes after the AW of that
tile's last data burst, and since every burst has ID 0 its response also comes
back after theirs. Bursts of different tiles and slices interleave freely.

At most 16 bursts are outstanding, counted from the AW handshake to the B
handshake. When 16 are outstanding, the next AW comes after the B handshake
that frees a place, never in its cycle. ``axi_bready`` is high whenever the
engine is out of reset. A response with ``axi_bresp`` other than 0 (OKAY) is
counted in AXI_ERRORS and sets STATUS.AXI_ERROR. Nothing is retried, and the
frame completes and reports FRAME_DONE after its last response.


APB and interrupt
=================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``apb_psel``
     - in
     - 1
     - 4.5 ns
     - select
   * - ``apb_penable``
     - in
     - 1
     - 4.5 ns
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - 4.5 ns
     - 1 for a write
   * - ``apb_paddr``
     - in
     - 12
     - 4.5 ns
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - 4.5 ns
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - 4.5 ns
     - write byte strobes
   * - ``apb_prdata``
     - out
     - 32
     - 4.5 ns
     - read data
   * - ``apb_pready``
     - out
     - 1
     - 4.5 ns
     - high except in reset
   * - ``apb_pslverr``
     - out
     - 1
     - 4.5 ns
     - error, valid in the access phase
   * - ``irq``
     - out
     - 1
     - 4.5 ns
     - interrupt, level, in the ``apb_pclk`` domain

Accesses complete with zero
wait states outside reset. A write takes effect at the end of its access
phase, and a read returns the value from before any update in that cycle.
Registers are decoded on ``apb_paddr[11:2]``, and ``apb_paddr[1:0]`` is
ignored. ``apb_pslverr`` is low outside the access phase.

Registers
---------

All registers are 32 bits, and every field not listed reads 0. Reset values
are 0 except ID.

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 58

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5257_0100: [31:8] 0x5257_01, [7:0] revision, 0x00 in the base
       layers and set by a metal revision (*Onida-RWB specification*,
       section Spare cells and the metal revision)
   * - 0x004
     - CTRL
     - WO
     - [0] START, write 1 to start a frame
   * - 0x008
     - STATUS
     - RO, W1C
     - [0] START_PENDING (RO), [1] BUSY (RO), [8] FRAME_DONE,
       [9] AXI_ERROR, [10] GEOMETRY, [11] BAD_CONFIG, [12] CORE_RESET.
       Bits 12:8 are sticky and cleared by writing 1.
   * - 0x00C
     - IRQ_EN
     - RW
     - [12:8] enables for STATUS[12:8]
   * - 0x010
     - WIDTH
     - RW
     - [11:0] pixels per line
   * - 0x014
     - HEIGHT
     - RW
     - [13:0] lines per frame
   * - 0x018
     - FORMAT
     - RW
     - [1:0] ROTATION, [4] DELTA_EN
   * - 0x020
     - OUT_BASE_LO
     - RW
     - [31:8] output base bits 31:8
   * - 0x024
     - OUT_BASE_HI
     - RW
     - [7:0] output base bits 39:32
   * - 0x028
     - OUT_PITCH
     - RW
     - [23:8] bytes between tile rows
   * - 0x030
     - HDR_BASE_LO
     - RW
     - [31:2] header base bits 31:2
   * - 0x034
     - HDR_BASE_HI
     - RW
     - [7:0] header base bits 39:32
   * - 0x038
     - HDR_PITCH
     - RW
     - [19:2] bytes between header rows
   * - 0x040
     - FRAME_COUNT
     - RO, write clears
     - [15:0] frames done, wraps
   * - 0x044
     - AXI_ERRORS
     - RO, write clears
     - [15:0] error responses, saturates
   * - 0x048
     - SHORT_LINES
     - RO, write clears
     - [15:0] saturates
   * - 0x04C
     - LONG_LINES
     - RO, write clears
     - [15:0] saturates
   * - 0x050
     - EARLY_SOF
     - RO, write clears
     - [15:0] saturates
   * - 0x054
     - EXTRA_LINES
     - RO, write clears
     - [15:0] saturates
   * - 0x058
     - DROPPED_WORDS
     - RO, write clears
     - [15:0] saturates

START_PENDING is set by an accepted START and falls when the core takes the
start, or when a core reset drops it. BUSY is 1 while the engine is not IDLE,
as of the last status transfer from the core. FRAME_DONE sets once per frame,
after its last write response. GEOMETRY sets whenever one of SHORT_LINES,
LONG_LINES, EARLY_SOF, EXTRA_LINES or DROPPED_WORDS counts. CORE_RESET sets
once after each core reset, with the core's first status transfer, so it also
reads 1 shortly after power-on. ``irq`` is registered. It is high while any
bit of STATUS[12:8] is set together with its IRQ_EN bit, and follows
STATUS[12:8] and IRQ_EN one ``apb_pclk`` cycle after they change.

``apb_pstrb`` selects the bytes written in the RW registers, in the W1C bits
of STATUS (which sit in byte 1) and in CTRL, where START needs
``apb_pstrb[0]``. Any write to a counter clears it, whatever ``apb_pwdata`` and
``apb_pstrb`` hold. A write to ID, or of 0 to START, has no effect and no
error. CTRL reads 0.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access
     - Outcome
   * - any access to an address not in the table
     - reads 0, write ignored, ``apb_pslverr`` 1
   * - START while START_PENDING is 1
     - ignored, ``apb_pslverr`` 1, BAD_CONFIG unchanged
   * - START with WIDTH not a multiple of 4, below 8 or above 2,048, or
       HEIGHT 0
     - ignored, BAD_CONFIG set, ``apb_pslverr`` 1
   * - write to WIDTH, HEIGHT, FORMAT, OUT_BASE_LO, OUT_BASE_HI, OUT_PITCH,
       HDR_BASE_LO, HDR_BASE_HI or HDR_PITCH while START_PENDING is 1
     - ignored, ``apb_pslverr`` 1
   * - any other access
     - completes, ``apb_pslverr`` 0

In normal operation software writes the geometry, FORMAT, the bases, the
pitches and IRQ_EN, writes START, and sends the frame. When ``irq`` rises it
reads STATUS and clears FRAME_DONE by writing 1 to it. For back-to-back frames
it may write the next frame's configuration as soon as START_PENDING has
fallen, and the next START while the current frame drains. That START is held
until the current frame is done.


Test access port
================

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``tap_tms``
     - in
     - 1
     - 20 ns, rising edge
     - mode select, sampled on the rising edge of ``tap_tck``
   * - ``tap_tdi``
     - in
     - 1
     - 20 ns, rising edge
     - data in, sampled on the rising edge
   * - ``tap_tdo``
     - out
     - 1
     - 20 ns, falling edge
     - data out, launched on the falling edge
   * - ``tap_tdo_en``
     - out
     - 1
     - 20 ns, falling edge
     - high in Shift-IR and Shift-DR, launched on the falling edge

For ``tap_tdo`` and ``tap_tdo_en`` the budget is taken against the falling
edge that launches them, and the customer has yet to confirm that reference
edge. ``tap_tdo`` carries no meaning while ``tap_tdo_en`` is low.

The TAP follows the IEEE 1149.1 state machine. The instruction register is
4 bits, captures 0101, and resets to IDCODE. Registers shift least significant
bit first.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 58

   * - IR
     - Instruction
     - DR bits
     - Data register
   * - 0000
     - EXTEST
     - 1
     - BYPASS, since the engine has no boundary cells
   * - 0001
     - IDCODE
     - 32
     - 0x1525_7001
   * - 0010
     - SAMPLE/PRELOAD
     - 1
     - BYPASS
   * - 1000
     - TEST_CTRL
     - 4
     - [0] test_mode, [1] bist_mode, [3:2] read 0 and ignored on update.
       Capture loads the current value.
   * - 1001
     - BIST_CTRL
     - 1
     - Update-DR with 1 starts BIST when bist_mode is 1, and does nothing
       when it is 0. Capture loads 0.
   * - 1010
     - BIST_STATUS
     - 21
     - [0] done, [1] any fail, [20:2] fail by macro index. Bits 20:1 read 0
       until done is 1. A finished run's done and fail bits hold until the
       next start or a core reset. Clearing ``bist_mode``, Test-Logic-Reset and
       ``tap_trst_n`` keep them.
   * - 1111
     - BYPASS
     - 1
     - BYPASS
   * - others
     - BYPASS
     - 1
     - BYPASS

The macro index is ``4s + b`` for bank ``b`` of slice ``s`` (0 to 15), 16 for
the even staging SRAM, 17 for the odd one and 18 for the header SRAM, so the
fail bit of macro ``m`` is BIST_STATUS bit ``m + 2``. TEST_CTRL returns to 0 on
``tap_trst_n`` and in Test-Logic-Reset. It drives ``test_mode`` and
``bist_mode`` directly from Update-DR, so it must be changed only while the
core is idle.


Scan
====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Budget
     - Description
   * - ``scan_en``
     - in
     - 1
     - 45% of period
     - scan enable, 1 to shift
   * - ``scan_in``
     - in
     - 20
     - 45% of period
     - chain inputs
   * - ``scan_out``
     - out
     - 20
     - 45% of period
     - chain outputs

.. list-table::
   :header-rows: 1

   * - Bits
     - Chains
   * - 3:0
     - the top's chains 0 to 3
   * - ``4s+7:4s+4``
     - chains 0 to 3 of slice ``s`` (7:4 for slice 0 up to 19:16 for slice 3)

The scan budget of 45% is 4.5 ns in shift at 10 ns, and 0.45 ns for
``scan_en`` in capture at 1.0 ns. Scan needs ``test_mode`` set through
TEST_CTRL. Every scan flop and clock gate at both levels sees ``scan_en`` two
``clk`` cycles after the port, so a change of ``scan_en`` must be applied two
cycles ahead of the cycle it is meant for. In the RTL, before the chains are
stitched, ``scan_out`` is 0 and ``scan_in`` is not read.


Requests that meet
==================

Where two requests can meet on one address or resource, the outcome is as
follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Requests
     - Outcome
   * - START while a frame runs and no START is pending
     - accepted, START_PENDING set. The start is taken when the engine
       returns to IDLE after FRAME_DONE, and the input stalls until then.
   * - START while START_PENDING is 1, or configuration write while it is 1
     - ignored with ``apb_pslverr``, see Registers
   * - configuration write while a frame runs and no START is pending
     - accepted, and applies from the next START. The running frame keeps the
       shadows it took at its own START.
   * - START pending when ``rst_n`` is asserted
     - dropped, START_PENDING falls, CORE_RESET sets after the reset
   * - START written while ``rst_n`` is asserted, or after it and before
       CORE_RESET has set
     - taken after the reset or dropped, never taken twice. Software should
       write START after CORE_RESET has set.
   * - START pending when ``apb_presetn`` is asserted
     - taken, with the configuration written before the reset, or dropped.
       It is never taken with the cleared values.
   * - W1C write to a STATUS bit and a new event for that bit in the same
       cycle
     - the event wins and the bit stays set
   * - write to a counter and a status transfer that adds to it in the same
       cycle
     - the increment survives. The counter becomes the count carried by that
       transfer.
   * - IRQ_EN write and a sticky bit setting in the same cycle
     - order free. ``irq`` follows both one ``apb_pclk`` cycle after they
       change.
   * - error response and the frame's last response
     - the error is counted with FRAME_DONE or before it, never after
   * - two error responses in adjacent cycles
     - both are counted
   * - ``pix_sof`` and ``pix_eol`` on the frame's first word
     - a one-word line, padded and counted as a short line
   * - extra-line words and FRAME_DONE
     - words taken before the frame is done count as EXTRA_LINES, words
       waiting after it count as DROPPED_WORDS once the next START is taken
   * - write and drain read on one bank in the same cycle
     - the write wins, the read retries in the next cycle
   * - drain notice and scoreboard lookup of the same half in the same cycle
     - the lookup sees the half busy and the distributor asks again in the
       next cycle
   * - drain notices from several slices in the same cycle
     - all are taken, each clears its own bit within 4 cycles
   * - scoreboard set of one half and clear of the other half of a column in
       the same cycle
     - both apply, the halves are independent
   * - two blocks of one tile, or blocks of different tiles
     - order free, each has a fixed place
   * - a tile's header and its data bursts
     - the header AW follows the AW of the tile's last data burst
   * - blocks of several slices ready in the packer in the same cycle
     - round-robin at block boundaries, order free between slices
   * - beat write and beat read on one staging SRAM in the same cycle
     - order free, neither is lost, and W beats keep their AW order
   * - a slice sends a coded word and gets a credit in the same cycle
     - both count, the slice's credits are unchanged
   * - a B response while 16 bursts are outstanding
     - the next AW comes after the B handshake that frees a place, never in
       its cycle
   * - BIST_CTRL start while BIST runs
     - all engines restart from the beginning, clearing done and fail
   * - TEST_CTRL clears bist_mode while BIST runs
     - the run stops, done stays 0
   * - ``test_mode`` and ``bist_mode`` both set
     - not a mode of the engine. BIST results are then meaningless.
