===========================
Onida-RWB integration notes
===========================

Onida-RWB is delivered as two hardened levels. ``rwb_slice`` is placed four
times inside ``rwb_top``, and the chip sees only ``rwb_top``. The ports and
registers are specified in *Onida-RWB interface* and the design in
*Onida-RWB specification*. Figures below name the run record that holds them
and are given as of that run. They are those of the build with spare cells
and the metal-programmable revision field that release 1.4 is to carry (`Spare
cells and metal revision`_): the slice of *Spare cells and the metal revision,
first build* and the top of *Spare cells and the metal revision, second
build*. Both give SIGNOFF PASS; of the own checks, only the top's spare reach
fails (see Open items), and the top is being rebuilt for it, so these figures
will move slightly before the release. Release 1.3, without spares, is
described in *Area and power recovery, second pass*.


Outline and pins
================

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Core
     - Routing
     - Pins
   * - ``rwb_slice``
     - 130.734 by 130.950 um
     - 128.574 by 128.790 um
     - up to M6
     - 308 signal pins and ``clk``, all on the south edge on M5, ``clk`` at
       its middle. The write port lies toward the west, the coded stream
       toward the east. Power on its M6 straps.
   * - ``rwb_top``
     - 549.45 by 207.36 um
     - 547.29 by 205.2 um
     - up to M7
     - signal pins on M4 (west and east) and M5 (south), power on the M9
       straps, see below

The slice's outline was fixed at RTL freeze (*Onida-RWB specification*,
section Size and outline), and the top's core is that of *Top placement after
the RTL fixes*. The slices stand along the north edge of the top, west to
east, and the spine with the three SRAMs lies along the south edge. The top's
pins sit as follows on the routed database of *Top, second routing*, with
positions measured from the south-west corner.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Position
   * - ``pix_*`` (132)
     - west
     - 60.4 to 73.0 um up, within the spine
   * - ``axi_*`` (365)
     - east
     - 19.5 to 54.5 um up
   * - ``clk``, ``rst_n``
     - south
     - 4.81 and 5.77 um along
   * - ``apb_*`` (87), ``irq``, ``tap_*`` (6), ``scan_en``
     - south
     - 48.4 to 57.5 um along
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - south
     - 0.7 to 1.0 um and 274.6 to 274.9 um along
   * - ``scan_in`` and ``scan_out`` of slice ``s``
     - south
     - below slice ``s``, at 79.6, 218.5, 357.3 and 496.1 um along, each
       group 0.7 um wide


Power
=====

The top's supply pins are its M9 straps. M9 runs north to south and M8 east to
west, both as 2 um straps in VDD and VSS pairs every 6.25 um (*Top, second
routing*). They expect bumps on one 50 um lattice over the whole outline,
centred on it, which gives 11 columns at 24.725 um plus multiples of 50 um and
4 rows at 28.68 um plus multiples of 50 um. VDD and VSS alternate as a
checkerboard, with VDD at the south-west site, so each rail has 22 of the 44
bumps. Sign-off feeds each bump as a 16 um pad on the M9 straps of its rail
beneath it, and the chip's bumps must land on those sites for the drops below
to hold. The slices take their supply from the top's M7 straps on their own M6
straps.

IR drop
-------

The specification allows a static drop of 3% on each rail at 1.25 times the
power of the sustained workload. The drops of the two levels add, so the limit
is split at workload power into 0.4% for a slice and 2.0% for the top, which
becomes 3.0% at 1.25 times.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Drop, VDD and VSS
     - Run
   * - ``rwb_slice``
     - 0.4%
     - 0.330% and 0.348%
     - *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top``
     - 2.0%
     - 1.745% and 1.757%
     - *Sign-off from a clean checkout, release 1.4*
   * - sum of the worst of each level
     - 2.4%
     - 2.105%, 2.632% at 1.25 times the power
     - ``make check-targets`` on the two runs above

Both levels are within their shares. Sign-off takes every bump as an ideal
source, so the drop in the bumps, the package and any chip grid above them is
not in these figures. Of the 3%, 0.37% at 1.25 times the power remains for all
of that.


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
forwarded. The engine's constraints take every input, the clocks included, as
driven by a BUFx4_ASAP7_75t_L, with 30 ps of setup and 8 ps of hold
uncertainty, which must cover the clock's jitter at the pin.

Core clock
----------

The clock generator sits at the south-west corner, and ``clk`` enters on the
south edge 4.81 um from that corner. The engine's tree starts at that pin, so
the chip must bring the clock to it from the corner and not from another side.
The specification counts insertion from the pin, so the chip's own latency up
to the pin comes on top.

The engine's tree is one tree from that pin. An H of BUFx16f buffers on wide M6
and M7 wires reaches the four slices' ``clk`` pins, and a second trunk along
the spine feeds eight taps, each the root of the tree of its stretch of the
band (*Onida-RWB specification*, section Clock insertion and skew). The flat
clock check on the routed netlists and parasitics of both levels of release
1.4 (``make clock-targets`` in *Sign-off from a clean checkout, release 1.4*,
built at ``c49edc5``) gives these figures. Insertion is the late arrival at
the latest register, and skew the spread of the registers' mean arrivals.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
     - Limit
   * - insertion from the ``clk`` pin
     - 558.5 ps
     - 449.2 ps
     - 394.8 ps
     - 595 ps
   * - skew over the engine
     - 70.0 ps
     - 61.1 ps
     - 59.4 ps
     - 100 ps
   * - skew of the top's registers alone
     - 70.0 ps
     - 56.1 ps
     - 50.1 ps
     -
   * - skew within each slice
     - 52.1 ps
     - 44.6 ps
     - 43.6 ps
     - 80 ps
   * - worst clock-pin slew at TT
     -
     - 52.1 ps (top), 26.7 ps (slices)
     -
     - 60 ps

Every figure meets its limit. At SS the slices' registers arrive from 455.2
to 515.6 ps and the top's from 449.6 to 519.6 ps (mean arrivals). The spare
flops are sinks of the tree and count in these figures: the earliest register
at SS and TT is a spare flop (``spare_030_00_DFFHQNx1``), and the worst
clock-pin slew is another (``spare_082_00_DFFHQNx1``, 52.1 ps at TT). The
engine's skew was 61.2 ps at release 1.3 and 67.3 to 84.1 ps on the builds
with spares before this one; its latest register is a packer FIFO entry
(``u_packer.g_fifo[2].u_fifo.g_entry[2].value_q[126]``) in each. The cause of
the differences between those builds has not been traced. The
port budgets of the interface count from the engine's mean register arrival.
The chip's tree must clock the composer's and the NoC port's registers at that
mean arrival, which lies within the 449.6 to 519.6 ps span above at SS, plus
the chip's own latency to the pin, for the outside shares to hold.

Resets
------

Each reset is asserted asynchronously and released inside the engine through a
two-flop synchronizer of its own clock, and the core reset is then held for 64
more ``clk`` cycles. Each may be asserted and released at any time, alone or
together, except that outside test mode ``rst_n``, once it has risen, must
stay high for at least 71 ``clk`` cycles (until ``axi_bready`` has risen)
before it is asserted again. Hold it low for at least two cycles of its own
clock with that clock running, so that the logic behind it sees the reset.
What a reset of one domain alone does is given in *Onida-RWB specification*,
section Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Rules
   * - ``rst_n``
     - The AXI ARESETn of the engine's write port. The NoC port must be reset
       by the same ``rst_n``, otherwise a core reset in mid-burst leaves a
       half-written burst and owed responses, and the next frame is corrupted
       (design review R4). ``pix_ready``, ``axi_awvalid``, ``axi_wvalid`` and
       ``axi_bready`` are low from the moment ``rst_n`` falls until the cycle
       after the unit behind them leaves reset (*Onida-RWB interface*, Clocks
       and resets). In test mode the core reset
       is ``rst_n`` itself, without the synchronizer.
   * - ``apb_presetn``
     - Clears the registers and ``irq``. An access in the first cycle after
       the release is held with ``apb_pready`` low for at most two
       ``apb_pclk`` cycles.
   * - ``tap_trst_n``
     - Must be low at power-on, because TEST_CTRL has no other reset and
       drives ``test_mode`` and ``bist_mode``. It can be the chip's TRST or
       its power-on reset. ``tap_tms`` must be high on the first two rising
       ``tap_tck`` edges after the release.


Port budgets
============

Each budget is the outside share of the period, counted from the engine's mean
register arrival. The inside share is what the engine's constraints time at
sign-off.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside
   * - pixel, each way
     - ``clk``, 1.0 ns
     - 0.4 ns
     - 0.57 ns
   * - AXI, each way
     - ``clk``, 1.0 ns
     - 0.55 ns
     - 0.42 ns
   * - APB and ``irq``
     - ``apb_pclk``, 10 ns
     - 4.5 ns
     - 5.47 ns
   * - TAP
     - ``tap_tck``, 40 ns
     - 20 ns, TDO from the falling edge
     - 19.97 ns
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk``
     - 45% of the period
     - 55% less 30 ps

The pixel input is registered at the west edge, and every AXI output comes
from a flop, the valids and ``axi_bready`` through the port's reset gate. The
one combinational path from an input to an output on ``clk`` runs from
``pix_sof`` to ``pix_ready``, because ``pix_ready`` is low in a cycle in which
``pix_sof`` is high and the engine cannot start a frame with that word. With
0.4 ns outside at each end and 30 ps of uncertainty, the engine has 0.17 ns
for it. The composer therefore gets 0.8 ns of the 1.0 ns cycle, 0.4 ns from its
clock to ``pix_sof`` at the pin and 0.4 ns from ``pix_ready`` at the pin to its
register, and ``pix_valid`` must not depend on ``pix_ready``. The path had
+82.6 ps at placement (*Top placement after the RTL fixes*) and +63.7 ps at
SS in func on the routed top (*Sign-off of the second routed top*).


Power figures
=============

Sign-off's power check runs the testbench's sustained workload (90 degrees,
incompressible content, 2,048-pixel lines, full rate) in func mode at TT, with
activity from a simulation without cell delays, so glitch power is left out.
The SRAMs' power comes from the kit's abstract Liberty views of the macros
and is an estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Power
     - Run
   * - one slice
     - 34.76 mW, of which 27.33 mW in its four banks (estimate) and 1.82 mW
       in its clock tree
     - *Sign-off from a clean checkout, release 1.4*
   * - four slices
     - 139.04 mW, of which 109.32 mW in the banks (estimate)
     - as above
   * - the top's own cells
     - 18.24 mW, of which 5.28 mW in its clock tree
     - *Sign-off from a clean checkout, release 1.4*
   * - the top's three SRAMs
     - 18.57 mW (estimate)
     - as above
   * - engine
     - 175.84 mW
     - as above

The SRAMs take 127.9 mW of the 175.84 mW by these estimates. The spare
flops are clock sinks, which is most of the rise in clock power from release
1.3 (1.73 and 4.90 mW). The
specification's own estimates for the 19 macros come to 74 mW. The IR limit
applies at 1.25 times the engine's power, 220 mW.


Test
====

Test access, scan with its two-cycle ``scan_en`` latency, memory BIST and the
tie-offs for functional use are given in *Onida-RWB production test*.


Spare cells and metal revision
==============================

Both levels carry spare cells for metal-only fixes in their base layers, in
clusters of twelve LVT cells and a tie cell on a lattice over the rows
(*Onida-RWB specification*, section Spare cells and the metal revision). Every
spare's inputs are tied and its outputs are open. The cluster flops take
``clk`` and the four APB spares ``apb_pclk``, as sinks of the engine's clock
tree, so the chip's clock and the figures below include them. None of them is
on a scan chain. Counted on the routed databases by ``make check-targets``
(*Sign-off from a clean checkout, release 1.4*):

.. list-table::
   :header-rows: 1

   * - Level
     - Clusters
     - Spares
     - Tie cells
     - Share of the level's placed cells
   * - ``rwb_slice``, each copy
     - 23
     - 276 (46 each of NAND2x1, NOR2x1 and INVx2, 23 each of AOI21x1,
       OAI21x1, AO22x1, BUFx4, HB4xp67 and DFFHQNx1)
     - 23
     - 1.32%
   * - ``rwb_top``
     - 90
     - 1,084 (180 each of NAND2x1, NOR2x1 and INVx2, 90 each of the other six,
       and 4 DFFASRHQNx1 on ``apb_pclk``)
     - 92
     - 2.78%

Metal revision cells
--------------------

The ID register's revision byte (bits 7 to 0, 0x00 in the base) is set by
these 16 cells of ``rwb_top``, in one row on the south side of the spine
beside the register bank, held in place. Each bit's net leaves its tie-low
cell in the base. A metal revision moves it to the tie-high cell beside it,
on V1, M2 and M3 only. The chip's own metal must leave the cells' M2 and M3
tracks to the engine, as it does over the rest of ``rwb_top``.

.. list-table::
   :header-rows: 1

   * - Instance
     - Cell
     - Lower left (um)
   * - ``u_ctrl.u_regs.u_revision.g_bit[0].u_high``
     - TIEHIx1_ASAP7_75t_L
     - 189.972, 10.800
   * - ``u_ctrl.u_regs.u_revision.g_bit[0].u_low``
     - TIELOx1_ASAP7_75t_L
     - 190.134, 10.800
   * - ``g_bit[1]`` to ``g_bit[7]``, the same pair each
     - TIEHIx1 then TIELOx1
     - every 0.324 um eastward, up to 192.402, 10.800

Four spare APB flops with set and reset (``spare_apb_00`` to ``spare_apb_03``)
stand beside them, at 188.6 to 192.8 um along and 10.530 um up.


Hand-off views
==============

``make handoff`` writes the files that chip integration takes into
``build/handoff/rwb_slice/`` and ``build/handoff/rwb_top/``, from each level's
routed database: GDS, LEF, Liberty at SS, TT and FF with every mode in one
library a corner, the routed and the power-aware netlist, SPEF, the SDC of
each mode and the scan definition. The list, with what each file is for, is
*Onida-RWB hand-off views*. The slice's LEF and Liberty are the files that the
top's sign-off compares with the slice's layout.


Open items
==========

Release 1.4 is signed off from a clean checkout (*Sign-off from a clean
checkout, release 1.4*): both levels give SIGNOFF PASS and every own check
passes. These items are open:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - State
   * - TAP output budget
     - the reference edge of the TAP's output budget waits for the
       customer's confirmation (design review S5)
