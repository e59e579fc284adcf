===========================
Onida-RWB production test
===========================

Onida-RWB is tested through its own IEEE 1149.1 TAP, a memory BIST that covers
all 19 SRAMs, and 20 scan chains, four in ``rwb_top`` and four in each of the
four ``rwb_slice`` copies. Every static test control comes from a TAP data
register, so the tester never drives an internal control, and ``scan_en`` is
the only test control with a port. How the test logic is built is described in
*Onida-RWB specification*, section Test, and the ports in *Onida-RWB
interface*.


TAP instructions
================

The instruction register is 4 bits. It captures 0101 and returns to IDCODE on
``tap_trst_n`` and in Test-Logic-Reset. All data registers shift least
significant bit first. They share one 32-bit shift register, and TDI enters at
the top bit of the selected register's length, so a scan of exactly that many
bits leaves the new value in place.

.. list-table::
   :header-rows: 1
   :widths: 8 16 13 6 21 24 12

   * - Code
     - Instruction
     - Data register
     - Bits
     - Capture-DR
     - Update-DR
     - Reset value
   * - 0000
     - EXTEST
     - BYPASS
     - 1
     - 0
     - nothing
     - 0
   * - 0001
     - IDCODE
     - IDCODE
     - 32
     - 0x1525_7001
     - nothing
     - constant
   * - 0010
     - SAMPLE/PRELOAD
     - BYPASS
     - 1
     - 0
     - nothing
     - 0
   * - 1000
     - TEST_CTRL
     - TEST_CTRL
     - 4
     - the current value, bits 3:2 as 0
     - bit 0 to ``test_mode``, bit 1 to ``bist_mode``, bits 3:2 ignored
     - 0000
   * - 1001
     - BIST_CTRL
     - BIST_CTRL
     - 1
     - 0
     - with 1, starts BIST on all 19 macros when ``bist_mode`` is 1, and
       does nothing otherwise
     - no state
   * - 1010
     - BIST_STATUS
     - BIST_STATUS
     - 21
     - bit 0 done, bit 1 any fail, bit ``m + 2`` fail of macro ``m``
     - nothing
     - all 0 until a run ends. A finished run's done and fail bits hold
       until the next start or a core reset. Clearing ``bist_mode``,
       Test-Logic-Reset and ``tap_trst_n`` keep them.
   * - 1111
     - BYPASS
     - BYPASS
     - 1
     - 0
     - nothing
     - 0
   * - 0011 to 0111, 1011 to 1110
     - unused
     - BYPASS
     - 1
     - 0
     - nothing
     - 0

TEST_CTRL, BIST_CTRL and BIST_STATUS are private instructions of the engine.
TEST_CTRL returns to 0000 on ``tap_trst_n`` and whenever the controller is in
Test-Logic-Reset. Its two bits drive ``test_mode`` and ``bist_mode`` into the
core without synchronizers, so they must change only while the core is idle,
and both set at once is not a mode of the engine. BIST_STATUS reads 0 in bits
20:1 until done is 1, and a new start clears done and the fail bits at once.

The IDCODE decodes as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0x5257
   * - 11:1
     - manufacturer
     - 0x000
   * - 0
     - fixed by the standard
     - 1

The manufacturer field is 0, which is no JEDEC code. A chip that needs its own
code there needs an RTL change.

The fail bit of macro ``m`` is BIST_STATUS bit ``m + 2``, with the macros
numbered as below.

.. list-table::
   :header-rows: 1

   * - Macro index
     - Instance
     - Kit macro
   * - ``4s + b`` (0 to 15)
     - ``u_slice<s>.u_bank<b>.u_macro``, bank ``b`` of slice ``s``
     - fakeram_256x128
   * - 16
     - ``u_ring.g_macro[0].u_sram.u_macro``, even beats
     - fakeram7_64x256
   * - 17
     - ``u_ring.g_macro[1].u_sram.u_macro``, odd beats
     - fakeram7_64x256
   * - 18
     - ``u_packer.u_header.u_sram.u_macro``, tile headers
     - fakeram7_256x32

What the TAP does not provide
-----------------------------

The engine is a block inside a chip, and its TAP is not a chip-level
1149.1 TAP. In particular:

* It has no boundary-scan register. EXTEST and SAMPLE/PRELOAD select BYPASS,
  and there is no INTEST, CLAMP, HIGHZ, RUNBIST or USERCODE. Boundary scan of
  the chip's pins must come from the chip's own TAP.
* ``tap_tdo`` is not a three-state output. It reads 0 outside Shift-IR and
  Shift-DR, and ``tap_tdo_en`` gives the enable that the chip's TDO pad or
  chain multiplexer must use.
* The IDCODE names no manufacturer (see above).
* The instruction and the data registers update on the rising TCK edge that
  leaves Update-IR or Update-DR, half a period after the falling edge that
  1149.1 gives. No pin shows the difference.
* The controller ignores TMS on the first two rising TCK edges after
  ``tap_trst_n`` rises (see below).


Pattern rules
=============

Every pattern must keep these rules.

* ``tap_trst_n`` is released through a two-flop synchronizer on TCK, so the
  controller stays in Test-Logic-Reset through the first two rising TCK edges
  after the pin rises and moves on the third at the earliest. TMS must be high
  on those two edges. A standard TAP stays in Test-Logic-Reset with TMS high
  as well, so the state sequence is then the same as the standard's.
* TMS and TDI are sampled on the rising edge of TCK. ``tap_tdo`` and
  ``tap_tdo_en`` are launched on the falling edge, so the tester strobes TDO
  in the second half of the cycle or at the next rising edge. Their 20 ns
  budget counts from the falling edge, a reference edge that the customer has
  yet to confirm (*Onida-RWB specification*, section Test access port).
* Five rising edges with TMS high reach Test-Logic-Reset from any state and
  clear TEST_CTRL, which ends test mode and BIST mode. During scan and BIST
  the controller must stay out of that state.
* ``tap_trst_n`` must be low at power-on. TEST_CTRL has no other reset, and a
  ``test_mode`` that powers up at 1 bypasses the core's reset synchronizer and
  blocks the crossings.
* ``scan_en`` reaches every scan flop and clock gate of both levels two
  ``clk`` cycles after the port, so each change of ``scan_en`` must be applied
  two cycles ahead of the edge it is meant for (see `Scan`_).

Outside test, ``scan_en`` must be held low. ``scan_in`` is then not read and
can be tied low.


Worked example, memory BIST
===========================

BIST runs March C- on all 19 macros at once at 1.0 GHz. The sequence below is
the one that the gate-level BIST harness (``make gate-bist``) drives on the
final netlists. ``clk`` runs at 1.0 GHz, ``apb_pclk`` at 100 MHz and
``tap_tck`` at 25 MHz. ``rst_n`` and ``apb_presetn`` are released, no frame
runs (``pix_valid`` low) and ``scan_en`` is low.

Each register scan starts and ends in Run-Test/Idle. TMS and TDI change after
the falling edge and are sampled at the rising edge, which moves the
controller to the next state. A data register scan of ``n`` bits runs as
follows.

.. list-table::
   :header-rows: 1

   * - TCK cycle
     - State
     - TMS
     - TDI
     - TDO
     - At the rising edge
   * - 1
     - Run-Test/Idle
     - 1
     - any
     - disabled
     - to Select-DR-Scan
   * - 2
     - Select-DR-Scan
     - 0
     - any
     - disabled
     - to Capture-DR
   * - 3
     - Capture-DR
     - 0
     - any
     - disabled
     - register captured, to Shift-DR
   * - 4 to ``n + 2``
     - Shift-DR
     - 0
     - bits 0 to ``n - 2``
     - bits 0 to ``n - 2``
     - one bit shifted
   * - ``n + 3``
     - Shift-DR
     - 1
     - bit ``n - 1``
     - bit ``n - 1``
     - last bit shifted, to Exit1-DR
   * - ``n + 4``
     - Exit1-DR
     - 1
     - any
     - disabled
     - to Update-DR
   * - ``n + 5``
     - Update-DR
     - 0
     - any
     - disabled
     - register updated, to Run-Test/Idle

An instruction scan adds one cycle with TMS 1 in Select-DR-Scan, which goes
to Select-IR-Scan, and then runs the same way through Capture-IR, four cycles
of Shift-IR, Exit1-IR and Update-IR, ten cycles in all. In the table below,
TMS and TDI are listed cycle by cycle from the first cycle of each scan, and
the shifted bits are listed first bit first. TDI is 0 outside Shift.

.. list-table::
   :header-rows: 1
   :widths: 19 7 34 16 24

   * - Step
     - TCK
     - TMS
     - TDI shifted in
     - TDO shifted out
   * - Reset after ``tap_trst_n`` rises
     - 9
     - ``11111111 0``
     -
     -
   * - IDCODE, 32 bits (a check only)
     - 37
     - ``100 0000000000000000000000000000000 1 10``
     - 32 zeros
     - ``10000000000011101010010010101000``
   * - Instruction TEST_CTRL
     - 10
     - ``1100 0001 10``
     - ``0001``
     - ``1010``
   * - TEST_CTRL, ``bist_mode`` 1
     - 9
     - ``100 0001 10``
     - ``0100``
     - ``0000``
   * - Instruction BIST_CTRL
     - 10
     - ``1100 0001 10``
     - ``1001``
     - ``1010``
   * - BIST_CTRL, start
     - 6
     - ``100 1 10``
     - ``1``
     - ``0``
   * - Instruction BIST_STATUS
     - 10
     - ``1100 0001 10``
     - ``0101``
     - ``1010``
   * - Poll of done, repeated until TDO is 1
     - 6 each
     - ``100 1 10``
     - ``0``
     - done
   * - BIST_STATUS, 21 bits
     - 26
     - ``100 00000000000000000000 1 10``
     - 21 zeros
     - done, any fail, fail of macros 0 to 18

BIST starts when the start crosses into the core after the rising edge that
leaves Update-DR of the BIST_CTRL scan. A poll captures BIST_STATUS and shifts
out only bit 0, which is done. On the final netlists done was 1 at the
eleventh poll, after ten polls that read 0.

The last read of a good part shifts out done followed by twenty zeros
(``100000000000000000000``). A failing macro shows as a 1 in the any-fail bit (the second bit
out) and in its own bit. Counting the bits out from 0, bit ``k`` from 2 to 20
is the fail bit of macro ``k - 2``. With stuck bits seeded in macros 6 and 17
the read shifts out ``110000001000000000010``, with ones at bits 8 and 19.

From the TEST_CTRL instruction to the end of the last read this is 137 TCK
cycles, 5,480 core cycles, against the specification's limit of 40,000. To
return to functional mode, load TEST_CTRL with 0000 or assert ``tap_trst_n``.


Scan
====

Entering test mode
------------------

Scan needs ``test_mode``, which comes only from TEST_CTRL. After
Test-Logic-Reset and with the core idle, load instruction 1000 (TDI ``0001``)
and then 4 bits of TEST_CTRL with TDI ``1000``, which sets ``test_mode`` at the
rising edge that leaves Update-DR. Then leave the controller in
Run-Test/Idle with TMS low, or stop TCK there, for the whole scan session.

In test mode the core reset comes straight from ``rst_n``, the crossings from
``apb_pclk`` and ``tap_tck`` are forced to fixed values, every clock gate is
enabled by the retimed ``scan_en``, and every SRAM read register takes the
macro's write data. The APB counters, sticky bits, BUSY, ``irq`` and
BIST_STATUS then load values made from pattern data, because the status and
BIST crossings are not forced on their APB and TAP sides. After the last
pattern, TEST_CTRL is loaded with 0000 (or ``tap_trst_n`` asserted), and the
core must be reset through ``rst_n``, because the chains leave every core flop
at a pattern value. Besides the core reset, ``apb_presetn`` and ``tap_trst_n``
must be asserted before functional use.

Shift and capture
-----------------

``scan_en`` is 1 to shift and 0 to capture. Shift runs ``clk`` at 100 MHz
(10 ns). At-speed capture runs ``clk`` at 1.0 GHz, with a launch and a capture
pulse 1.0 ns apart. The specification states that both levels see
``scan_en`` two ``clk`` cycles after the port, through one retiming flop in
the top's control block and a second one in each unit and in each slice. The
scan flops therefore follow a change of ``scan_en`` at the third rising edge of
``clk`` after it. A pattern with one launch and one capture therefore holds
``scan_en`` low at the port for exactly two rising edges, as below.

.. list-table::
   :header-rows: 1

   * - ``clk`` edge
     - ``scan_en`` at the port before the edge
     - Scan flops at the edge
     - Time from the previous edge
   * - ``k - 1`` and earlier
     - 1
     - shift
     - 10 ns
   * - ``k``
     - 0
     - shift
     - 10 ns
   * - ``k + 1``
     - 0
     - shift, the last bit of the load
     - 10 ns
   * - ``k + 2``
     - 1
     - launch
     - 1.0 ns
   * - ``k + 3``
     - 1
     - capture
     - 1.0 ns
   * - ``k + 4`` and later
     - 1
     - shift, the unload
     - 10 ns

The two edges after the fall of ``scan_en`` still shift, so they belong to
the load. The last shift, the launch and the capture come 1.0 ns apart, so the
scan enable at the flops falls within one 1.0 ns cycle. The capture mode of the
constraints times that at 1.0 GHz, the retiming flops and the scan enable trees
included. The outside share of ``scan_in``, ``scan_out`` and ``scan_en`` is 45%
of the period (*Onida-RWB interface*, section Scan).

Ports held by the tester
------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - Ports
     - Value
     - Reason
   * - ``rst_n``
     - 1
     - In test mode the core reset follows the pin directly, and the port
       reset flops are cleared by it.
   * - ``tap_trst_n``
     - 1
     - Holds TEST_CTRL.
   * - ``tap_tms``, ``tap_tck``
     - TMS 0, or TCK stopped
     - The controller stays in Run-Test/Idle.
   * - ``pix_valid``, ``pix_data``, ``pix_sof``, ``pix_eol``,
       ``axi_awready``, ``axi_wready``, ``axi_bvalid``, ``axi_bresp``
     - a known level in every cycle
     - Registers on the port edges load them in capture. The capture
       simulation holds them all at 0.
   * - ``apb_pclk``, ``apb_presetn``, the APB inputs, ``axi_bid``
     - any
     - The APB side is not scanned and no scan flop sees it. ``axi_bid`` is
       not read.
   * - ``scan_en``, ``scan_in``
     - by the pattern
     -

Known values in capture
-----------------------

No scan flop may capture an unknown. These are the sources and what holds
them.

.. list-table::
   :header-rows: 1

   * - Source
     - Held by
   * - SRAM outputs
     - Each wrapper's read register loads the macro's write-data input in
       test mode, and its valid flag is held at 0. The macro outputs reach no
       scan flop.
   * - APB-side (``apb_pclk``) flops
     - They are not scanned and may hold any value in test. Every handshake
       synchronizer on the core side takes 1 in test mode, the arrival of a
       request is held inactive, the start crossing's staging set holds its
       scanned value, and START_PENDING reads 0 in the core.
   * - TAP flops
     - Not scanned. ``test_mode`` and ``bist_mode`` are static, and the BIST
       start crossing is forced like the APB crossings.
   * - reset synchronizers
     - Bypassed in test mode, so the core reset is ``rst_n``.
   * - other non-scan flops in ``clk``
     - The ``scan_en`` retiming flops follow the port, and the port reset
       flops follow scan flops while ``rst_n`` is high.

The four-state capture simulation on the routed netlists of the frozen RTL
loads every chain twice, once with random values and once with their
complement, and found 0 of 29,631 scan flops capturing an unknown (*BIST on
the final netlists, frozen RTL*). It ran ``clk`` at 10 ns throughout with one
capture edge. The at-speed launch and capture above are stepped by ``make
gate-atspeed``, which lowers ``scan_en`` at the port two edges before launch,
pulses launch and capture 1 ns apart, and compares the captured state and the
unload with a run whose SE nets are driven directly (*At-speed capture on the
stitched netlists*).

Chains
------

Each chain is listed cell by cell in the committed scan definition of its
level (see `Scan definition file`_). A DLLx1 lockup latch sits at every change
of clock branch. Scan stitching also writes a chain list beside each level's
database (``scan_chains.txt`` in the level's build folder, one line per scan
flop with its chain, position, instance and clock branch, without the lockup
latches), to which the hand-off holds the definitions. Every scan flop is an
SDFH, whose only output is QN, so every flop inverts, and a chain with an odd
number of flops leaves its bits inverted at ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains, ``scan_in`` and ``scan_out`` bits
     - Scan flops
     - Chain lengths
     - Lockup latches
     - Run
   * - ``rwb_slice``, each copy ``s``
     - 4, bits ``4s+7:4s+4``
     - 4,815
     - 1204, 1204, 1203, 1204
     - 7
     - *Scan chains, first run*
   * - ``rwb_top``
     - 4, bits 3:0
     - 10,371
     - 2593, 2593, 2592, 2593
     - 57
     - *Top, second routing*

Spare flops are on no chain: the cluster flops (DFFHQNx1 on ``clk``) and the
four APB flops (DFFASRHQNx1 on ``apb_pclk``) have no scan input, and their
data pins are tied (*Onida-RWB specification*, section Spare cells and the
metal revision). A spare flop used in a metal-only fix stays out of the chains
too: the chains and their definitions are fixed in the base layers, and the
patterns of this document do not load or observe it. Such a flop takes the core
reset as a term of its data pin, and the patterns of the fixed engine hold
``rst_n`` low in the first shift cycles of each load, so that the flop is
known before capture. The fix is checked by the capture and scan shift
simulations (``make gate-capture``, ``make gate-scan-shift``) on the patched
netlists.

The engine has 29,631 scan flops in 20 chains. A full load of the longest
chain takes 2,593 shift cycles, 25.9 us at 100 MHz. The scan shift simulation
passes a pattern through all 20 chains on the routed netlists (*BIST on the
final netlists, frozen RTL*). It takes the chains from the committed scan
definitions and checks every bit at ``scan_out`` and, once the chains are
full, the QN of every listed flop at 100 shift cycles against the bit due at
its position, so a definition with a wrong length, inversion or order fails.
On the slice of *Slice, fourth routing* all 4,815 flops were in place, and a
copy of the definition with two neighbouring flops of chain 1 swapped failed
with 102 of that chain's 120,400 checked states wrong.

Scan definition file
--------------------

Each level's scan definition for the chip is committed as
``doc/scan/rwb_slice.scandef`` and ``doc/scan/rwb_top.scandef`` and comes with
its netlist in the hand-off (*Onida-RWB hand-off views*). ``make
scandef-update`` traces it in the routed database with
``flow/scripts/write_scandef.tcl``, from each ``scan_in`` port to its
``scan_out`` port, past buffers, inverters and lockup latches, and its first
line names the generator, the database and the commit the database was built
at. Unlike ``scan_chains.txt`` it lists the lockup latches, and at the top it
names the slice chain that each slice's ``scan_in`` pin leads to. The file is
plain text, one record a line with its fields separated by single spaces, and
lines that begin with ``#`` are comments. A comment at the head of the file
repeats the format.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Record
     - Meaning
   * - ``design NAME``
     - the level, ``rwb_slice`` or ``rwb_top``
   * - ``enable PORT LEVEL DEPTH``
     - the scan enable port, its level in shift (``high``), and the number of
       retiming flops from the port to every SE pin (1 in a slice on its own,
       2 at the top)
   * - ``chain CHAIN SCAN_IN SCAN_OUT LENGTH CLOCK EDGE INVERTS``
     - a chain with its two ports, its length in scan flops, its clock port
       and active edge, and ``yes`` when a bit leaves ``SCAN_OUT`` inverted
   * - ``cell CHAIN POSITION INSTANCE BRANCH``
     - a scan flop and its clock branch, in shift order from position 0 next
       to ``SCAN_IN``
   * - ``lockup CHAIN POSITION INSTANCE FROM_BRANCH TO_BRANCH``
     - a lockup latch between positions ``POSITION - 1`` and ``POSITION``,
       clocked by ``FROM_BRANCH`` and open while that clock is low
   * - ``block CHAIN POSITION INSTANCE DESIGN BLOCK_CHAIN LENGTH``
     - chain ``BLOCK_CHAIN`` of a hardened instance, as that design's own
       definition lists it, which fills ``LENGTH`` positions

Instance names are those of the routed netlist without the backslash of the
escaped Verilog identifier. A branch is named by the instance of its clock
gate, or is ``ungated``. The tree builder's copies of a gate count as the
gate, since they share its enable. The first records of the slice's
definition are these::

   design rwb_slice
   enable scan_en high 1
   chain 0 scan_in[0] scan_out[0] 1204 clk rise no
   cell 0 0 u_write_port.bank_wdata[25]$_DFF_P_ ungated

Chain 1 of the slice passes from the ungated flops to the crossbar's lanes
through ``lockup 1 659 scan_lockup_1_0 ungated u_crossbar.u_lane_gate.u_icg``.
The top lists its own chains 0 to 3 cell by cell. Each of chains 4 to 19 is a
single block record, so ``scan_in[4]`` leads to chain 0 of ``u_slice0``
(``block 4 0 u_slice0 rwb_slice 0 1204``), and the cells of that chain are
those of ``rwb_slice.scandef``. ``make scandef-check`` and ``make handoff``
trace the databases again and fail while a committed definition differs from
its database in any record or names another database. ``make handoff`` also
holds each definition to ``scan_chains.txt`` and fails on any difference of
cells, order, branches or lockup latches. The top's definition was traced in
its scan-stage database (``4_1_scan.odb``), where the chain order is fixed,
and is to be written again from the routed top.


BIST record
===========

The current BIST simulation record is *BIST on the final netlists, frozen
RTL*. It ran the sequence of `Worked example, memory BIST`_ through the TAP
pins alone on the routed netlists of the frozen RTL, the top of *Top, second
routing* with four copies of the slice of *Slice, ECO attempts and second
routing*. The simulator is Icarus with four-state values and no delays, the
SRAMs are our own models (design review R2), and the count runs from the
TEST_CTRL instruction to the end of the last read. The method and its
failing check are in *BIST on the final netlists*.

.. list-table::
   :header-rows: 1

   * - Run
     - BIST_STATUS, bit 20 first
     - Core cycles
     - From BIST_CTRL to done
     - Polls
   * - clean
     - ``000000000000000000001``
     - 5,480
     - 4,080
     - 11
   * - stuck bits in macros 6 and 17
     - ``010000000000100000011``
     - 5,480
     - 4,080
     - 11

The limit is under 40,000 core cycles. A poll is six TCK cycles, 240 core
cycles, so the count moves in those steps. The RTL bench gives the same 5,480.

Each seeded macro model reads bit 0 of word 5 as 1. The results by macro are
as follows.

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Clean run
     - Seeded run
   * - 0
     - ``u_slice0.u_bank0``
     - pass
     - pass
   * - 1
     - ``u_slice0.u_bank1``
     - pass
     - pass
   * - 2
     - ``u_slice0.u_bank2``
     - pass
     - pass
   * - 3
     - ``u_slice0.u_bank3``
     - pass
     - pass
   * - 4
     - ``u_slice1.u_bank0``
     - pass
     - pass
   * - 5
     - ``u_slice1.u_bank1``
     - pass
     - pass
   * - 6
     - ``u_slice1.u_bank2``
     - pass
     - fail, seeded
   * - 7
     - ``u_slice1.u_bank3``
     - pass
     - pass
   * - 8
     - ``u_slice2.u_bank0``
     - pass
     - pass
   * - 9
     - ``u_slice2.u_bank1``
     - pass
     - pass
   * - 10
     - ``u_slice2.u_bank2``
     - pass
     - pass
   * - 11
     - ``u_slice2.u_bank3``
     - pass
     - pass
   * - 12
     - ``u_slice3.u_bank0``
     - pass
     - pass
   * - 13
     - ``u_slice3.u_bank1``
     - pass
     - pass
   * - 14
     - ``u_slice3.u_bank2``
     - pass
     - pass
   * - 15
     - ``u_slice3.u_bank3``
     - pass
     - pass
   * - 16
     - ``u_ring.g_macro[0]``, even staging
     - pass
     - pass
   * - 17
     - ``u_ring.g_macro[1]``, odd staging
     - pass
     - fail, seeded
   * - 18
     - ``u_packer.u_header``, headers
     - pass
     - pass

Only those two fail bits were set, one macro in each netlist. With the same
seeds and no fail bits expected, the check fails with ``fail bits
0100000000001000000, expected 0`` (*BIST on the final netlists*).

The record does not cover timing, which sign-off checks in bist mode (the
top's hold at FF is open, see *Onida-RWB integration notes*, section Open
items), the real macros, which the kit gives only as abstract views, or faults
other than one stuck bit in each of two macros.
