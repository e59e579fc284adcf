Sign-off of the fourth routed top
=================================

``signoff run signoff/rwb_top.toml -j 6 --record`` at commit ``17a1e46`` on the top of *Top,
fourth routing* (routed at ``0cb142d``, its hold ECO and GDS at ``e058bbd``) with the slice of
*Slice, fourth routing*. Its last check, DRC, ended 2,448 s after the start, with the own checks
and gate-level runs on the same netlists running beside it.

::

    PASS  slack        96 of 96 items passed
    PASS  routing      6 of 6 items passed
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  clocks       44 of 44 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed   (the deck on 231 of the die's 1,155 windows)
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed   (build/signoff/rwb_slice.release/report.json says PASS)
    SIGNOFF PASS rwb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The other 22 checks (lock, size, placement, structure, design, grid, crossings, power,
parasitics, electrical, corners, bench, macros, rtl, coverage, equiv, exceptions, constrained,
sdc, gatesim, mutants, goals) passed as well. ``signoff/pending`` was empty but for the project's
``flat_timing`` row, which sign-off does not judge and which was removed once the flat run
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Third routed top (``c422b28``)
     - Fourth routed top (``17a1e46``)
   * - setup, worst of all modes, SS
     - +7.7 ps
     - +20.9 ps (``axi_wready`` to ``u_axi.in_flight_q[1]``)
   * - hold, worst of all modes, FF
     - -3.5 ps at 40 endpoints
     - +4.9 ps (``g_slice[0].u_stage.wr_col[1]`` to ``g_slice[1].u_stage.wr_col[1]``)
   * - hold at TT and SS
     - +14.0 and +27.6 ps
     - +16.6 and +31.0 ps
   * - routing rules
     - 101 spacing misses beside the trunk
     - 0
   * - clock-pin slew at TT
     - 36.6 ps
     - 27.6 ps
   * - port skew of ``clk`` at SS
     - 39.4 ps
     - 27.7 ps (limit 50)
   * - mean register arrival of ``clk`` at SS
     - 468.3 ps
     - 475.5 ps
   * - worst signal slew at TT
     - -
     - 0.217 ns (limit 0.32)
   * - IR drop, VDD and VSS
     - 1.813% and 1.825%
     - 1.813% and 1.826% (limit 2%)
   * - workload power
     - 184.1 mW
     - 184.0 mW, 163.0 mW of it in the SRAMs by their stated figures
   * - wire
     - 512,128 um
     - 513,229 um, 497,249 vias

The hold ECO's router kept 749 spacing markers beside clock nets of the tree's non-default rule
(*Top, fourth routing*); sign-off's routing rules, which hold such nets to the LEF's spacing,
found none, and its DRC deck passed.

The release sign-off of the top
-------------------------------

``signoff run signoff/rwb_top.toml -j 8 --release --out ...`` at ``8b73dd9``, after the record
above was committed, on the same database (about 30 minutes)::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS rwb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its 20 recorded figures equalled those in ``runs/signoff.csv``. The slice's release run is in
*Sign-off of the third routed top* (``c422b28``, 29 checks, SIGNOFF PASS) and its database has
not changed since.
