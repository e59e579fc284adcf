Sign-off from a clean checkout, release 1.3
===========================================

``make signoff`` in a fresh clone of the repository at commit ``601d2d1``, with an empty build
folder, rebuilt both levels from the RTL to GDS on the flow of *Area and power recovery, second
pass*, ran ``signoff run`` on each and then the project's own checks
(``scripts/run_signoff.sh``), with the default of 8 threads: the flow's stages keep their own
pinned counts (placement and the slice's back end 8, the top's back end 12), the slice's sign-off
ran at ``-j 3`` beside the top's layout and the top's at ``-j 10`` beside the own checks. ``make
handoff`` and ``signoff run --release`` of each level followed in the same clone.

The run
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - Time
     - Result
   * - ``layout_slice``: ``make -j2 backend-slice place-top`` (synthesis of both levels, the
       slice to GDS and its views, the top's placement beside it)
     - 02:28
     - 44 min (slice tree routed ahead 483 s, detailed route 1,277 s, ECO 494 s)
     - PASS
   * - ``layout_top``: ``make backend-top``
     - 03:12
     - 1 h 50 min (tree 226 s, trunk 419 s, repair 147 s, global route 189 s, detailed route
       3,710 s with 0 markers, hold ECO 1,860 s)
     - PASS; ECO: ``route violations: none``, 179 of 42,420 untouched nets rewritten by its
       router (the tree's rule's nets, same shapes: *Router markers beside the tree's rule: the
       cause*)
   * - ``signoff run signoff/rwb_slice.toml``, beside ``layout_top``
     - 03:12
     - 20 min
     - SIGNOFF PASS, 29 checks; ``record`` 19 of 19 figures equal to ``runs/signoff.csv``
   * - ``signoff run signoff/rwb_top.toml``
     - 05:02
     - 29 min (DRC last, 1,698 s)
     - SIGNOFF PASS, 30 checks; ``levels`` read the slice's run above; ``record`` 20 of 20
   * - ``make flat-timing``, ``make clock-targets``
     - 05:02
     - 9 min
     - PASS
   * - ``make gate-reset``, ``gate-bist``, ``gate-scan-shift``, ``gate-capture``,
       ``gate-atspeed``
     - 05:11
     - 23 min
     - PASS, each
   * - ``make check-targets``
     - 05:34
     - under 1 min
     - PASS

It ended with ``signed off: both levels and every own check`` after 3 h 6 min.

Then, in the same clone:

* ``make handoff``, 05:36, 9 min: PASS for both levels, 13 files a level, the scan definitions
  as committed (``doc/scan/``) and as traced in each ``final.odb``. Of the hand-off files, all
  equal the working build's byte for byte except each level's GDS (equal by ``LayoutDiff``) and
  SPEF (its ``*DATE`` line), the two input keys that hash them, and the manifest, which also
  names the commit.
* ``signoff run signoff/rwb_slice.toml --release -j 3``, beside the top's layout: SIGNOFF PASS,
  29 checks, ``record`` 19 of 19.
* ``signoff run signoff/rwb_top.toml --release -j 10``, beside ``make handoff``: SIGNOFF PASS,
  30 checks, ``record`` 20 of 20.

Same databases as the working build
-----------------------------------

Every stage key of both levels, from synthesis to the final stage, equalled the working build's
(the build of *Area and power recovery, second pass*), so each stage saw the same inputs. The
outputs agree with it:

* The synthesized netlists and placed databases of both levels, every back-end stage's database
  of both (``4_1_scan`` to ``5_4_fill`` and ``final.odb``), ``final.def`` and ``final.v`` of
  both, the slice's tree and the top's trunk nets and the slice's views (LEF, Liberty at SS, TT
  and FF) are the same byte for byte: 84 files compared.
* Each ``final.gds`` equals the working build's by KLayout's ``LayoutDiff``; the files differ in
  their date stamps only.
* Each SPEF (the tree's, the trunk's, the ECO's and ``final.spef``) differs in its ``*DATE`` line
  only. The keys of the flat-timing sessions, which hash the two ``final.spef`` files, differ in
  those two hashes only.

The figures of *Area and power recovery, second pass* are therefore also those of this commit.

Figures
-------

::

    SIGNOFF PASS rwb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures (slice): synth_cells=20605 cell_area_um2=3438.9 wire_length_um=2.3156e+05
      power_mw=34.605 setup_slack_ns=0.15091 hold_slack_ns=0.004322 timed_endpoints=51021
    SIGNOFF PASS rwb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    figures (top): synth_cells=34599 cell_area_um2=7100.6 wire_length_um=5.0285e+05
      power_mw=174.75 setup_slack_ns=0.017515 hold_slack_ns=0.002508 timed_endpoints=1.1328e+05
    PASS setup func SS: wns 14.4 ps ... worst at u_axi.fifo_count_q[0]$_SDFF_PN0_/D
    PASS hold func FF: wns 4.0 ps ... worst at u_packer.u_address.save_carry_q[29]$_DFF_P_/SI
    (16 of 16 flat sessions pass: four modes, setup and hold, SS and FF)
    PASS insertion func SS: 544.2 ps at u_slice2/u_crossbar.out_data[415]$_DFF_P_/CLK (limit 595)
    PASS skew engine func SS: 61.2 ps (limit 100); FF 51.2 ps; TT 51.8 ps; each slice 52.3 ps at SS
    PASS clock slew top func TT: 45.4 ps at g_slice[2].u_stage.wr_data[14]$_DFF_P_/CLK (limit 60)
    PASS vt rwb_slice: SLVT 2544 of 22227 placed cells, 11.4% (at most 25%)
    PASS vt rwb_top: SLVT 5010 of 41048 placed cells, 12.2% (at most 25%)
    PASS engine cells: 129956 placed cells (top 41048 + 4 x slice 22227), +5956 or +4.8%
      against about 124000 (within 20%)
    PASS ir sum: (1.749 + 0.285)% x 1.25 = 2.543% (at most 3%)
    PASS gate-bist: 19 macros pass in 5480 core cycles (limit under 40000),
      stuck bits in macros 6 17 reported as 6 17
    PASS gate-reset: 9 of 9 control outputs known at the end, 0 errors
    PASS gate-scan-shift rwb_top: 20 of 20 chains, 29631 scan flops as in doc/scan/rwb_top.scandef
    PASS gate-capture rwb_top: 0 of 29631 scan flops captured X in two complementary loads
    PASS gate-atspeed rwb_top: ... 0 SE values off the schedule, 0 captured and 0 of 29631
      unloaded bits off the reference
    signed off: both levels and every own check
