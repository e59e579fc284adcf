Sign-off of the fourth routed slice
===================================

``signoff run signoff/rwb_slice.toml -j 3 --record`` at commit ``0e527cd`` on the slice of
*Slice, fourth routing* (built at ``ab046e2``; the commits between change the top's flow, the
records and the pending list only). It took 35 minutes on a machine shared with the top's
detailed routing.

::

    PASS  slack        72 of 72 items passed
    PASS  electrical   25 of 25 items passed
    PASS  clocks       20 of 20 items passed
            slew/func/TT  22.659 ps (at most 60), u_bank3.rdata[7]$_DFFE_PP_/CLK; 0 of 4823 pins over
            port_skew/func/SS/clk  0.020123 ns (at most 0.05)
    PASS  ir           2 of 2 items passed
            drop/VDD  0.35314 % (at most 0.4), 2.47 mV at clkbuf_leaf_55_clk_regs (24.84, 13.23)
            drop/VSS  0.306 % (at most 0.4), 2.14 mV at clkbuf_leaf_61_clk_regs (9.504, 3.24)
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            all      100 % (at least 85), 30 of 30 caught
            control  95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS rwb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup is +155.5 ps and hold +9.6 ps over all modes and corners (``setup_slack_ns`` and
``hold_slack_ns`` in ``runs/signoff.csv``). The clock-pin slew at TT, 60.212 ps on the third
slice, is now 22.7 ps, and its pending row is gone. As on every slice run, DRC ran on 40 of the
die's 196 windows (sign-off's draw), and the SRAMs are black boxes taken as their LEF pins.

This is the slice that the rebuilt top is routed with. Its verdict holds for the release as long
as the slice's database does not change.
