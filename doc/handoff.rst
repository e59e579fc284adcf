========================
Onida-RWB hand-off views
========================

Onida-RWB goes to the chip as two hardened levels. The chip places
``rwb_top``, whose GDS holds its four copies of ``rwb_slice``, and times it
through the top's own views. The slice's views are handed over as well, for a
flat or hierarchical check of the engine. ``make handoff`` writes the files of
each level into ``build/handoff/rwb_slice/`` and ``build/handoff/rwb_top/``
from the routed database of the back end (``final.odb`` of each level), and
``build/handoff/MANIFEST`` with the commit and a SHA-256 hash of every file.
It builds nothing of the back end and fails when a routed level, its GDS, SPEF
or chain list, or the slice's views are missing, so that it never hands over a
layout other than the one that was routed and signed off. A file is written
again when the content of its inputs changes.

How the views are to be used at the chip is in *Onida-RWB integration notes*,
and the test access and scan protocol in *Onida-RWB production test*.


Views
=====

The GDS of each level is the back end's ``final.gds``, streamed after the rows
were filled. The top's GDS has the slice's merged in. The kit ships no layout
of the SRAMs, so they remain black boxes in both.

The slice's LEF abstract and its three Liberty files are not written again for
the hand-off. They are copied byte for byte from the files that the top's
sign-off names for ``rwb_slice`` under ``[[macro]]`` in
``signoff/rwb_top.toml``, which are the views that the top was built and timed
with and that sign-off holds to the slice's layout. The top's abstract is
written from its routed database, with its pins, its supply straps and every
layer that it uses blocked whole.

Each Liberty file is the timing model of one level at one corner (SS, TT or
FF), written by ``write_timing_model`` in an OpenROAD session of its own with
only that corner loaded, on the routed database and its SPEF with propagated
clocks. The constraints are read without case analysis, drivers or derates.
A driving cell on an input would be counted into every arc from it, the
clock's included, and the chip applies its own derates. With no case
analysis, one library a corner carries the arcs of all four modes (func, bist,
shift and capture), so that ``scan_en`` keeps its at-speed arcs for capture.
The mode is chosen by the chip's constraints of that mode. The SRAMs have a
typical view only, so every arc through them rests on that view at all three
corners and is an estimate.

``rwb_LEVEL.v`` is the routed netlist as the back end's final stage writes it,
with the SDFH scan flops and the DLLx1 lockup latches (``scan_lockup_*``) and
without tap, fill and decap cells. ``rwb_LEVEL_power.v`` holds every instance
of the layout, physical cells included, with its ``VDD`` and ``VSS`` pins, for
LVS at the chip, which must see the supply of each cell.

ASAP7 has one set of extraction rules, so the slow, typical and fast
parasitics of sign-off are one and the same extraction. ``rwb_LEVEL.spef`` is
the back end's ``final.spef``, extracted with those rules, and serves all three
corners. The top's SPEF covers the top's own nets, and each slice instance
takes the slice's SPEF.

Each mode has a constraints file, ``rwb_LEVEL_MODE.sdc``, written by
``write_sdc`` after ``flow/sdc/rwb_LEVEL.sdc`` was read in that mode on the
routed database with the parasitics of all three corners loaded. It holds the
mode's case analysis and propagated clocks, and every port budget counts from
the clock pin of one register (``-reference_pin``), the one nearest the mean
clock arrival over the three corners. Sign-off reads the same source one
corner at a time, so it may pick another register of that spread at a corner.
Times are in ps and capacitances in fF, as the kit's libraries give them, and
``set_units`` at the head of each file states this.

The scan definition of each level, ``rwb_LEVEL.scandef``, is a copy of the
committed ``doc/scan/rwb_LEVEL.scandef``, which ``make scandef-update`` traces
from ``scan_in`` to ``scan_out`` in the routed database. The hand-off traces
the database again and stops unless the committed file holds the same records
and its first line names that database. Its format is given in *Onida-RWB
production test*, section Scan definition file.


Checks
======

After the files of a level are written, ``make handoff`` checks that each one
is there and not empty, and that each copied file (the GDS, the SPEF, and the
slice's LEF and Liberty files) is identical to its source. It then holds each
scan definition to the chain list of scan stitching (``scan_chains.txt`` beside
the database). The cells must stand in the same order on the same clock branches,
a lockup latch must sit at every change of branch and nowhere else, and each
chain's length must equal its count of cells. Any difference fails the target.

``make handoff`` was run on the databases of release 1.4 in the clean clone in which ``make
signoff`` had rebuilt both levels from the RTL at ``c49edc5`` (*Sign-off from a clean checkout,
release 1.4*), after the clone was brought to ``243c192``, whose flow is the same and whose
top scan definition names that build. Both levels passed the checks above (13 files each), in 19 minutes. Releases 1.3 (``601d2d1``), 1.2
(``1783816``) and 1.1 (``17a1e46``) passed it the same way on their databases.


Manifest
========

The last column names the commit at which the level's database was routed
and the run record that describes it.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - File
     - Contents and use
     - Commit and run
   * - ``rwb_slice/rwb_slice.gds``
     - layout of the slice, filled
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice.lef``
     - abstract of the slice: pins, M6 supply straps, M1 to M6 blocked
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_SS.lib``
     - timing model of the slice at SS, all modes
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_TT.lib``
     - timing model of the slice at TT, all modes
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_FF.lib``
     - timing model of the slice at FF, all modes
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice.v``
     - routed netlist of the slice with scan flops and lockup latches
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_power.v``
     - routed netlist of the slice with supply pins and physical cells, for
       LVS
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice.spef``
     - parasitics of the slice, for SS, TT and FF
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_func.sdc``
     - constraints of the slice in functional mode
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_bist.sdc``
     - constraints of the slice in BIST mode
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_shift.sdc``
     - constraints of the slice in scan shift
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice_capture.sdc``
     - constraints of the slice in at-speed capture
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_slice/rwb_slice.scandef``
     - scan definition of the slice's four chains
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top.gds``
     - layout of the engine, filled, with the four slices
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top.lef``
     - abstract of the engine for the chip's floorplan and routing
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_SS.lib``
     - timing model of the engine at SS, all modes
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_TT.lib``
     - timing model of the engine at TT, all modes
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_FF.lib``
     - timing model of the engine at FF, all modes
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top.v``
     - routed netlist of the top with scan flops and lockup latches, the
       slices as instances of ``rwb_slice``
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_power.v``
     - routed netlist of the top with supply pins and physical cells, for
       LVS
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top.spef``
     - parasitics of the top's nets, for SS, TT and FF
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_func.sdc``
     - constraints of the engine in functional mode
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_bist.sdc``
     - constraints of the engine in BIST mode
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_shift.sdc``
     - constraints of the engine in scan shift
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top_capture.sdc``
     - constraints of the engine in at-speed capture
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
   * - ``rwb_top/rwb_top.scandef``
     - scan definition of all 20 chains of the engine, the slices' through
       their own definition
     - ``c49edc5``, *Sign-off from a clean checkout, release 1.4*
