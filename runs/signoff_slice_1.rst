Sign-off of the second routed slice
===================================

``signoff run signoff/rwb_slice.toml --record`` on the slice of *Slice, ECO attempts and
second routing*, with the bench and SRAM models of commit ``22bb0f9``, 3 cores, 53 minutes.

::

    SIGNOFF OPEN rwb_slice (not signed off): 24 passed; open: ir, clocks, electrical;
    not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - timing (slack, corners, parasitics, exceptions, constrained, sdc)
     - pass in func, bist, shift and capture at SS, TT and FF: setup +141.0 ps at SS,
       hold +4.6 ps at FF (bist) and +22.9 ps at SS, 51,021 endpoints
   * - bench, coverage, mutants, gatesim
     - pass: 15 items, lines 99.3% and branches 99.2%, 96.7% and 95.0% of mutants,
       24 of 24 gate-level runs (synthesized and routed netlists, three random starts
       and all ones)
   * - equiv, rtl, structure, crossings, design, size
     - pass
   * - placement, grid, routing, lvs, drc, macros
     - pass: 0 router markers, 0 DRC violations beyond the kit's stock markers
   * - power
     - 34.94 mW in the workload run (27.33 mW of it in the four banks)
   * - ir
     - open: 0.607% on VDD and 0.583% on VSS against the 0.4% share
   * - clocks
     - open: 4 of 4,823 clock pins at 88.5 ps of slew at TT against 60 ps
   * - electrical
     - open: 28 pins over the slew limit at SS, worst 0.414 ns against 0.32 ns

Before the bench change of ``22bb0f9`` the same slice failed gatesim in all 24 runs: the
top's RTL around the slice netlist fired an assertion at time 0 from a random start, before
any reset, and bist_fault did not find its stuck bank in the flattened netlist, whose
instance names carry an extra ``u_``. With the assertions off until every reset has been
asserted and the models' path comparison ignoring ``u_`` prefixes, all 24 pass.

Not checked here: flat timing with the top, and the BIST through the TAP on the final
netlists, which are the project's own runs.
