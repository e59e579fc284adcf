===========================
Onida-RWB integration notes
===========================

Onida-RWB is delivered as two hardened levels, ``rwb_slice`` (placed four
times inside the top) and ``rwb_top``, with production test through its own
TAP, memory BIST and scan. The die is about 536 by 200 um by the first
estimate, with the pixel pins on the west edge, AXI on the east, and APB and
TAP on the south. The ports and registers are specified in
*Onida-RWB interface*.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Reset
   * - ``clk``
     - 1.0 GHz, 100 MHz in scan shift
     - ``rst_n``
   * - ``apb_pclk``
     - 100 MHz
     - ``apb_presetn``
   * - ``tap_tck``
     - 25 MHz
     - ``tap_trst_n``

The three clocks are asynchronous to each other, and none is divided or
forwarded. ``clk`` must enter at the southwest corner, where the engine's tree
starts. Each reset may be asserted and released at any time. Hold it low for
at least two cycles of its own clock with that clock running, so that the logic
behind it sees the reset.

``rst_n`` is also the ARESETn of the engine's AXI port. The NoC port that the
engine writes to must be reset by the same ``rst_n``. Otherwise a core reset in
mid-burst leaves the NoC with a half-written burst and owed responses, and the
next frame is corrupted.

The power grid expects bumps on a 50 um lattice over the engine's whole
outline, VDD and VSS alternating as a checkerboard. The top routes up to M7 and
uses M8 and M9 for power.

Test access
===========

The TAP is a standard IEEE 1149.1 TAP with a 4-bit instruction register
(capture value 0101), IDCODE 0x1525_7001 as its reset instruction and a 1-bit
BYPASS. It has no boundary-scan cells, so it can stand anywhere in the chip's
TAP chain, and EXTEST and SAMPLE/PRELOAD select BYPASS. The IDCODE carries
part number 0x5257 and version 1, with the manufacturer field at 0.

``tap_tdo`` and ``tap_tdo_en`` change on the falling edge of ``tap_tck``. The
20 ns output budget is taken against that falling edge. If the chip's chain
needs another reference edge, the budget has to be agreed again. Because
``tap_trst_n`` is released through a synchronizer, keep ``tap_tms`` high for
the first two rising ``tap_tck`` edges after it rises.

Every test control comes from the TEST_CTRL register, which sets
``test_mode`` (bit 0) and ``bist_mode`` (bit 1). They enter the core without
synchronizers, so change them only while the core is idle.

BIST
----

All 19 SRAMs are tested at once with March C-. The procedure, with ``clk`` at
1.0 GHz, ``rst_n`` released and ``tap_tck`` at 25 MHz, is:

#. Reset the TAP with ``tap_trst_n`` or five ``tap_tck`` cycles with
   ``tap_tms`` high.
#. Load instruction 1000 (TEST_CTRL) and update it to 2 (``bist_mode`` 1,
   ``test_mode`` 0).
#. Load instruction 1001 (BIST_CTRL) and update it to 1. BIST starts at
   Update-DR.
#. Load instruction 1010 (BIST_STATUS) and shift out its 21 bits until bit 0
   (done) is 1. Bit 1 is 1 if any macro failed, and bit ``m + 2`` gives the
   fail bit of macro ``m``.
#. Load TEST_CTRL with 0 to return to functional mode.

The specification's limit for the whole procedure is 40,000 core cycles on the
final netlists. On the routed netlists of both levels the whole procedure took
5,480 core cycles, 4,080 of them from the start to done, with the status read
after 11 polls (``make gate-bist``). A run with a stuck bit seeded in macros 6
and 17 reported exactly those two. The BIST simulation record is kept with the
runs.

Scan
----

There are 20 chains, four in the top (``scan_in[3:0]``, ``scan_out[3:0]``)
and four in each slice ``s`` (bits ``4s+7:4s+4``). Set ``test_mode`` through
TEST_CTRL first. Shift runs at 100 MHz and capture at 1.0 GHz. Every scan flop
and clock gate at both levels sees ``scan_en`` two ``clk`` cycles after the
port, so the test procedures must change ``scan_en`` two cycles ahead. Chains
cross clock branches through lockup latches. The scan definitions delivered
with each netlist give each chain's cells in order and whether it inverts.
Outside test, tie ``scan_en`` low.

Hand-off views
==============

``make views`` builds the views of both levels from the routed databases into
``build/views/rwb_slice/`` and ``build/views/rwb_top/``.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - layout of each level
   * - LEF
     - abstract of each level
   * - Liberty
     - timing views at the slow and fast corners, one session a corner
   * - netlist
     - Verilog netlist of each level with its scan definitions
   * - SPEF
     - parasitics of each level at each corner
   * - SDC
     - constraints of each level, one file per mode (func, bist, shift,
       capture)

The TAP instruction list and the data registers are in *Onida-RWB interface*,
section Test access port, and the BIST simulation record is kept with the
runs.
