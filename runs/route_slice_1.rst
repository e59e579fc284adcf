====================
Slice, first routing
====================

The placed slice (commit ``bc07a9b``) went through ``flow/backend.mk`` at 4
threads (commit ``6421434``): scan stitching, clock tree, repair, global and
detailed routing to M6, fill, the final database and GDS, and the views for
the top. Figures are from our own reports on extracted parasitics; the
sign-off run on the same database was still running when this record was
written.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS (ps)
     - hold WNS at FF (ps)
     - hold WNS at SS (ps)
     - overflow
     - router DRC
   * - repair after the tree (placement estimates)
     - +163.0
     - +10.0
     - +27.7
     -
     -
   * - global route, before repair
     - +44.3
     - -28.0
     - -5.2
     - 0
     -
   * - global route, after repair
     - +159.8
     - +2.3
     - +31.0
     - 0
     -
   * - final, extracted
     - +164.1
     - +3.5
     - +26.9
     -
     - 0

TNS is 0 everywhere after repair, and setup at FF is +267 ps. About 1,160
hold buffers went in, most on the slice inputs (their minimum input delay of
0 ns counts from the mean clock arrival) and on the bank inputs. Area is
9,139 um2 of cells at 55% utilization.

Two fixes decided the run. In the first tree, banks 2 and 3 hung straight on
one leaf, which then carried 89.8 fF, so 30 registers were clocked 100 ps
late with a 298 ps slew and hold at global route was -80 ps. Each bank now
gets its own buffer beside its clock pin, fed from the net above the nearest
leaf. The tree builder also stopped on its dummy load (CTS-0118), so the tree
is built with ``-dont_use_dummy_load``.

Our clock report (``flow/scripts/clock_report.tcl``) against the slice's
share of the insertion budget (595 ps less the top's 350 ps):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion, latest register (ps)
     - skew (ps)
   * - SS
     - 252.2 (limit 245, missed)
     - 68.2 (limit 80)
   * - FF
     - 179.8
     - 63.8

The sign-off run had passed lock, placement, grid, size, structure, design,
lvs, macros, routing (no markers, opens or shorts), crossings, parasitics,
slack (72 of 72 items), corners, rtl and power when this was written. It
fails ``electrical``: 34 pins over the slew limit at SS in every mode, worst
``u_bank2.rdata[112]`` at 0.352 ns against 0.32 ns. The misses show only on
the detailed routes. Both misses are listed in ``signoff/pending``. Detailed
routing took 91 minutes and 10.2 GB.
