Sign-off from a clean checkout
==============================

``make signoff`` in a fresh clone of the repository, with an empty build folder, rebuilds both
levels from the RTL to GDS, runs ``signoff run`` on each and then the project's own checks
(``scripts/run_signoff.sh``). It was run at commit ``1783816`` with the default of 8 threads:
the flow's stages keep their own pinned counts (placement and the slice's back end 8, the top's
back end 12), the slice's sign-off ran at ``-j 3`` beside the top's layout and the top's at
``-j 10`` beside the own checks. ``make handoff`` followed in the same clone.

The first try, at ``b4e3ce4``
-----------------------------

It stopped four minutes in. The top's floorplan started before the placed slice's abstract
existed::

    sha256sum: build/flow/rwb_slice/views/rwb_slice.lef: No such file or directory
    [ERROR ORD-0001] build/flow/rwb_slice/views/rwb_slice.lef does not exist.
    make[1]: *** [flow/flow.mk:198: build/flow/rwb_top/2_1_floorplan.odb] Error 1

Cause: a stage's key hashed the files listed as its further inputs (here the slice's abstract
and, for global placement, its SS view), but make did not know them as prerequisites, and a
missing one left a warning in the key and no error. The script's old order (``make
backend-slice``, then ``make backend-top``) had the same gap, since nothing there builds the
placed slice's views; on the working build they had always been made by hand first. At
``1783816`` every file of a key is its stage's prerequisite, and a missing one fails the key
(``FAIL key build/checks_own/flat/func_SS.key: an input named above is missing``, seen on an
empty build). On the working build, ``make backend-slice backend-top place-slice place-top``
then found nothing to do.

The run at ``1783816``
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - ``layout_slice``: ``make -j2 backend-slice place-top`` (synthesis of both levels, the
       slice to GDS and its views, the top's placement beside it)
     - 03:41
     - 30 min (slice detailed route 956 s, ECO 556 s)
     - PASS
   * - ``layout_top``: ``make backend-top``
     - 04:11
     - 2 h 25 min (tree 122 s, trunk 367 s, detailed route 3,588 s with 0 markers, hold ECO
       4,211 s)
     - PASS; ECO: 16 buffers, one DRT-1231 restart, ``route violations: 749 left, each a spacing
       to a net with a non-default rule``
   * - ``signoff run signoff/rwb_slice.toml``, beside ``layout_top``
     - 04:11
     - 18 min
     - SIGNOFF PASS, 29 checks; ``record`` 19 of 19 figures equal to ``runs/signoff.csv``
   * - ``signoff run signoff/rwb_top.toml``
     - 06:36
     - 25 min (DRC last, 1,470 s)
     - SIGNOFF PASS, 30 checks; ``levels`` read the slice's run above; ``record`` 20 of 20
   * - ``make flat-timing``, ``make clock-targets``
     - 06:36
     - 7 min
     - PASS
   * - ``make gate-reset``, ``gate-bist``, ``gate-scan-shift``, ``gate-capture``,
       ``gate-atspeed``
     - 06:43
     - 19 min
     - PASS, each
   * - ``make check-targets``
     - 07:02
     - 1 min
     - PASS
   * - ``make handoff``
     - 07:05
     - 8 min
     - PASS, 13 files a level

It ended with ``signed off: both levels and every own check`` after 3 h 22 min.

Same databases as the working build
-----------------------------------

Every stage key of both levels, from synthesis to the final stage, equalled the working build's,
so each stage saw the same inputs. The outputs agree with the databases that the earlier
records describe (*Slice, fourth routing*; *Top, fourth routing*):

* The synthesized netlists and placed databases of both levels, ``final.odb``, ``final.def``
  and ``final.v`` of both, the slice's views and the top's ``5_3_eco.odb`` are the same byte for
  byte.
* Each ``final.gds`` equals the working build's by KLayout's ``LayoutDiff``; the files differ in
  their date stamps only.
* Each ``final.spef`` differs in its ``*DATE`` line only.
* Of the 26 hand-off files (13 a level), 22 are the same byte for byte; each level's GDS and
  SPEF differ as above, and the manifest in its commit line and those four hashes.

The figures of *Sign-off of the fourth routed slice* and *Sign-off of the fourth routed top* are
therefore also those of this commit.

Figures
-------

::

    SIGNOFF PASS rwb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rwb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures (top): setup_slack_ns=0.0209 hold_slack_ns=0.004853 power_mw=184
      wire_length_um=5.1323e+05 timed_endpoints=1.1328e+05
    PASS setup func SS: wns 16.9 ps ... worst at u_axi.in_flight_q[1]$_SDFF_PN0_/D
    PASS hold func FF: wns 4.6 ps ... worst at g_slice[1].u_stage.wr_col[1]$_DFF_P_/D
    (16 of 16 flat sessions pass: four modes, setup and hold, SS and FF)
    PASS insertion func SS: 569.4 ps at u_slice2/u_bank3.rdata[7]$_DFFE_PP_/CLK (limit 595)
    PASS skew engine func SS: 80.7 ps (limit 100); FF 76.3 ps; TT 77.1 ps
    PASS clock slew top func TT: 27.6 ps (limit 60)
    PASS engine cells: 140755 placed cells (top 44075 + 4 x slice 24170)
    PASS ir sum: (1.826 + 0.353)% x 1.25 = 2.724% (at most 3%)
    PASS gate-bist: 19 macros pass in 5480 core cycles (limit under 40000),
      stuck bits in macros 6 17 reported as 6 17
    PASS gate-reset: 9 of 9 control outputs known at the end, 0 errors
    PASS gate-scan-shift rwb_top: 20 of 20 chains, 29631 scan flops as in doc/scan/rwb_top.scandef
    PASS gate-capture rwb_top: 0 of 29631 scan flops captured X in two complementary loads
    PASS gate-atspeed rwb_top: ... 0 SE values off the schedule, 0 captured and 0 of 29631
      unloaded bits off the reference
    PASS handoff rwb_top: 13 files; scan definition as in build/backend/rwb_top/scan_chains.txt
    signed off: both levels and every own check
