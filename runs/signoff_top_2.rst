Sign-off of the second routed top
=================================

``signoff run -j 11 signoff/rwb_top.toml --record`` on the top of *Top, second routing* (RTL
of commit ``7f4ed8c``, flow of commit ``82839b8``), with the slice of *Sign-off of the second
routed slice* as its hardened block, beside the own checks of the same netlists.

::

    SIGNOFF FAIL rwb_top (not signed off): 24 passed; failed: crossings, ir, clocks;
    open: slack, levels; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, structure, design, grid, parasitics, corners, macros, power,
       exceptions, constrained, sdc
     - pass
   * - bench, coverage, mutants, gatesim, equiv, rtl
     - pass: 17 bench items, 24 of 24 gate-level runs, the final netlist equal to the RTL
   * - electrical
     - pass, 25 of 25: no slew or capacitance miss, and every port has a buffer (76 ports
       met logic on the first top)
   * - ir
     - the drop passes: 1.75% on VDD and 1.77% on VSS against the top's 2.0% (4.22% on the
       first top), fed at the 594 and 396 points of the 44 bumps. The item that fails is the
       pending row for ir, which the run found stale; the row is removed.
   * - lvs, routing
     - pass: the GDS's metal traced to every pin, 0 router markers
   * - crossings
     - fail, 15 of 16: the entry that listed ``u_ctrl.u_regs.*`` as a forced crossing in
       shift and capture matched nothing, since the staging set no longer loads in test
       mode. The entry is narrowed to the status and fail registers; see below.
   * - clocks
     - fail, 40 of 44: clock-pin slew at TT of 127.9 ps against 60 ps at 50 of 10,804 pins,
       in all four modes, worst at ``u_scoreboard.notice_column_q[21]``, whose leaf buffer
       drives 20 flops spread over 175 um
   * - slack
     - open, 92 of 96: setup passes in every mode and corner (worst +14.2 ps); hold at FF
       misses in all four modes, -18.8 ps at ``u_slice0/wr_data[63]``, 160 endpoints (1.22 ns
       in all), every one at a slice's pin; TT and SS pass
   * - drc
     - pass, 3 of 3, on 231 of the die's 1,155 windows as sign-off draws them; 231,582 markers
       of the 18 rules that stock blocks break too are not judged
   * - levels
     - open: the slice's report is OPEN, and its RTL file list (which holds the top's RTL) had
       changed since it was written. The slice's full run was then repeated on the frozen RTL
       (``signoff run -j 6 signoff/rwb_slice.toml --record``, 24 minutes): SIGNOFF OPEN, 24
       passed, ir, clocks and electrical open with the figures of *Sign-off of the second
       routed slice*, and ``runs/signoff.csv`` unchanged. ``--only levels`` on the top then
       finds only the slice's OPEN verdict

The run took 55 minutes, most of it in DRC. Of its three failures, two were configuration
left over from the first top and are fixed since: the narrowed ``[[crossing]]`` entry, and the
``rwb_top:ir`` row removed from ``signoff/pending``. The clock slew miss was not yet listed and
now has its row. A run of the three afterwards on the same layout::

    signoff run -j 12 signoff/rwb_top.toml --only crossings,ir,clocks
    PASS  crossings    16 of 16 items passed, 320 s
    OPEN  clocks       40 of 44 items passed, 847 s
    PASS  ir           2 of 2 items passed, 1060 s

With those, the full run's verdict would be SIGNOFF OPEN, with slack, clocks and levels open.

The drop map moved as designed: the dense M8/M9 mesh (2 um pairs every 6.25 um) cut the top's
worst drop from 4.22% to 1.75%, so the sum of design review R7 is 0.607% + 1.77% = 2.38% at
workload power and 2.97% at 1.25 times, against 3%.

Hold at FF misses into the slices' pins, as in the flow's own extraction (-18.8 ps at
``u_slice0/wr_data[63]``). Against the placement estimates, the extraction put the slice pins'
clock 53 ps later (the trunk from 252 to 305 ps at FF, about 22 to 30 ps a 60 um stage) and
the spine's registers 35 ps earlier, 88 ps in all, of which the 40 ps of extra hold
uncertainty that repair gave the slice pins covered less than half.
