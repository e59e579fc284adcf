Slice, ECO attempts and second routing
======================================

The first routed slice (commit ``6421434``, *Slice, first routing*) missed the slew limit
on 34 pins at SS (worst 0.352 ns against 0.32 ns) and held only +3.5 ps of hold at FF. Flat
timing across the hierarchy is expected to read a few ps worse, so both were worth mending
before the top was built on the slice's views.

ECO with buffers and hold repair
--------------------------------

The first ECO stage ran ``repair_design`` with a 10% slew margin and ``repair_timing -hold``
with a 14 ps margin on the extracted database, legalised only the new cells and rerouted the
nets that touched them.

::

    routed: 34 slew, 0 capacitance violations
    [INFO RSZ-0046] Found 745 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    repaired fast: setup wns 267.2 tns 0.0, hold wns -2.2 tns -3.8
    eco: 759 cells added, 0 resized or moved, 1457 nets rerouted
    [ERROR DRT-1231] Pin u_stream.block_pixels\[100\]$_DFF_P_/SE does not have access point
    elapsed 2766.66 s, peak 11429680 kB

The router's incremental pass took 46 minutes at 4 threads and then stopped on a pin of a
net that the ECO had not touched. The estimated hold after repair was also worse than before
it, because the split nets kept their old extracted parasitics. We dropped this form of ECO.

ECO by Vt swap
--------------

``eco.tcl`` now swaps the driver of every net that misses the slew limit to its SLVT twin,
which has the same footprint and pins, so nothing is placed or routed again. On the first
routed slice it took 77 s:

::

    eco round 1: 8 drivers of slew misses, 7 swapped to SLVT
    eco round 2: 1 drivers of slew misses, 0 swapped to SLVT
    eco: 6 slew, 0 capacitance violations, 7 cells swapped

The six pins left are loads of one net, a BUFx2 (already SLVT) driving 10 buffers over 63 um
with 31 fF of wire.

Second routing
--------------

The slice was then routed again from its clock tree, with a 15% slew and capacitance margin in
repair before and after global routing and the hold margin raised from 10 to 14 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routing (``6421434``)
     - Second routing (this record)
   * - setup WNS at SS, extracted
     - +164.1 ps
     - +155.1 ps
   * - hold WNS at FF / SS, extracted
     - +3.5 / +26.9 ps
     - +4.6 / +22.9 ps
   * - slew misses at SS, routed / after the Vt ECO
     - 34 / 6 (worst 0.334 ns)
     - 53 / 28 (worst 0.414 ns)
   * - detailed routing
     - 91 min at 4 threads
     - 81 min at 5 threads, 0 markers
   * - cell area, utilization
     - 9,139 um\ :sup:`2`, 55%
     - 9,195 um\ :sup:`2`, 56%

The margins did not help. The nets that miss are long ones from small drivers (a BUFx2 with
37 fF of wire and 10 loads, a scan flop's QN with 25 fF), which the estimates before detailed
routing put under the limit even with 15% to spare. The placement and global-route estimates
use the platform's layer resistance and capacitance, not the extraction rules. The next
rebuild of the slice should set the estimate's layer values from the extraction of this
routing and repair against those. The 28 pins stay open in ``signoff/pending``.

IR drop of the first slice
--------------------------

``signoff run --only ir`` on the first routed slice with its Vt ECO, fed over its 24 M6 pin
shapes a net:

::

    fail drop/VDD: 0.63814 % (at most 0.4), 4.47 mV at clkbuf_3_5_0_clk_regs (57.078, 79.11)
    fail drop/VSS: 0.606 % (at most 0.4), 4.24 mV at clkbuf_3_5_0_clk_regs (57.078, 79.38)

The slice's share of the IR limit is 0.4%. Its grid has M5 and M6 straps every 5.4 um with
thin M1 and M2 rails between them. A denser M5 and M6 grid needs the slice placed again,
which did not fit this pass, so the miss is listed with its figure. The engine's own limit is
the sum at 1.25 times the power (design review R7), which the own target check computes.
