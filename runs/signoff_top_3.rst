Sign-off of the third routed top
================================

``signoff run signoff/rwb_top.toml -j 6 --record`` at commit ``c422b28`` on the top of *Top,
third routing* (GDS at ``0ddd595``) with the slice of *Slice, fourth routing*. It took 45 minutes,
most of it in DRC. A first start at ``0ddd595`` was stopped after ten minutes, since its pending
list still carried the top's levels and clock slew rows, which no longer failed.

::

    PASS  clocks       44 of 44 items passed
            slew/func/TT  36.613 ps (at most 60), g_slice[2].u_stage.out_slice[1]$_DFF_P_/CLK; 0 of 10804 pins over
            port_skew/func/SS/clk  0.039432 ns (at most 0.05)
    OPEN  slack        92 of 96 items passed
            fail hold/func/FF: -0.003496 ns (at least 0), u_distributor.g_skid[1].value_q[57]$_DFF_P_/QN
              to g_slice[0].u_stage.wr_data[57]$_DFF_P_/D; 40 of 22360 endpoints miss, by 0.06374 ns in all
    FAIL  routing      5 of 7 items passed
            fail rules/Metal_Spacing/M6: 99 ... _01004_ and slice_trunk_east_1_net at 410.056 72.560 um ...
            fail rules/Metal_Spacing/M7: 2 ... pix_data[14] and slice_trunk_root_net at 5.296 57.968 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    PASS  ir           2 of 2 items passed
            drop/VDD  1.813 % (at most 2), 12.7 mV at u_slice2 (344.151, 139.389)
            drop/VSS  1.8254 % (at most 2), 12.8 mV at u_slice2 (344.151, 139.005)
    PASS  levels       rwb_slice: build/signoff/rwb_slice/report.json says PASS
    PASS  drc          3 of 3 items passed (231 of the die's 1155 windows)
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL rwb_top (not signed off): 27 passed; failed: routing; open: slack

Setup is +7.7 ps (func at SS) and hold -3.5 ps at FF in all four modes; TT and SS hold pass
(+14.0 and +27.6 ps). The workload draws 184.1 mW, 163.0 mW of it in the SRAMs by their stated
figures. The engine's mean register arrival, from which the port budgets count, is 468.3 ps at
SS.

Hold
----

The 40 endpoints are the top's own. The worst capturing flop hangs on the gated tree of
``g_slice[0].u_stage``, clocked 86 ps after the launching flop in ``u_distributor``; see *Top,
third routing*. The pending row ``rwb_top:slack`` carries it.

Routing
-------

The 101 spacing misses all lie between a signal wire and a trunk wire on M6 or M7. The trunk's
rule (``clock_trunk``) draws 0.16 um wires with 0.064 um of spacing, but the LEF asks 0.072 um
beside any wire wider than 0.033 um. The router took the rule's spacing and reported no marker;
sign-off holds rule nets to the LEF. The ECO stage now raises any such rule to the LEF's spacing
for its width and lets the router repair the level (``eco.tcl``); that run on this top had not
finished when this record was written. The item is listed as ``rwb_top:routing``, so that the next
run reads OPEN if it stays. The trunk stage itself still draws the trunk at 0.064 um, so that a
rebuild gives this database; drawing it at 0.072 um from the start is the next step.

The release sign-off of the slice
---------------------------------

``signoff run signoff/rwb_slice.toml --release -j 2`` at ``c422b28`` on the same slice (30
minutes): ``SIGNOFF PASS rwb_slice: 29 passed``, its 19 recorded figures compared with
``runs/signoff.csv``. The top's release run was not made, since its run above already fails.
