Gate-level runs on the fourth routed top
========================================

``make gate-all GATE_THREADS=3`` on the routed netlists of the frozen RTL (commit ``7f4ed8c``):
the top of *Top, fourth routing* (``build/backend/rwb_top/final.v``, its hold ECO and GDS at
``e058bbd``) with four copies of the slice of *Slice, fourth routing*
(``build/backend/rwb_slice/final.v``, routed at ``ab046e2``), run at commit ``17a1e46``. The
testbenches, models and counting are those of *BIST on the final netlists*, which holds the
method; this record replaces *Gate-level runs on the third routed top* as the BIST simulation
record.

BIST through the TAP
--------------------

``make gate-bist`` drives the sequence of *Onida-RWB production test*, section Worked example,
memory BIST: TEST_CTRL and BIST_CTRL through the TAP at 20 MHz, ``clk`` at 1.0 GHz and
``apb_pclk`` at 100 MHz, then BIST_STATUS polled until done. The seeded run sticks one bit in
macro 6 (a slice bank) and one in macro 17 (a staging SRAM) through the SRAM models.

.. list-table::
   :header-rows: 1

   * - run
     - BIST_STATUS, bit 20 first
     - fail bits
     - core cycles
     - from BIST_CTRL to done
   * - clean
     - ``000000000000000000001``
     - none, all 19 macros pass
     - 5,480
     - 4,080
   * - seeded, macros 6 and 17
     - ``010000000000100000011``
     - 6 and 17 alone
     - 5,480
     - 4,080

The specification allows under 40,000 core cycles. From the logs in ``build/gate/bist``::

    clean:  FIGURE bist_core_cycles 5480
    clean:  BIST_STATUS 000000000000000000001 after 11 polls
    seeded: BIST_STATUS 010000000000100000011 after 11 polls
    seeded: MACRO 6 fail bit 1
    seeded: MACRO 17 fail bit 1
    PASS gate-bist: 19 macros pass in 5480 core cycles (limit under 40000),
      stuck bits in macros 6 17 reported as 6 17, 90 s, logs in build/gate/bist

Other runs on the same netlists
-------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``gate-reset``
     - PASS, 9 of 9 control outputs known at the end, 0 errors (19 s)
   * - ``gate-scan-shift``
     - PASS, 20 of 20 chains, 29,631 scan flops, each flop's state checked against its position
       in the committed scan definitions ``doc/scan/rwb_top.scandef`` and
       ``doc/scan/rwb_slice.scandef``
   * - ``gate-capture``
     - PASS, 0 of 29,631 scan flops captured an unknown in two complementary loads (441 s)
   * - ``gate-atspeed``
     - PASS, ``scan_en`` low at the port for 2 edges from 2 before launch, 0 SE values off the
       schedule, 0 captured and 0 of 29,631 unloaded bits off the reference

``PASS gate-all: 5 checks``. The at-speed run steps ``scan_en`` at the core clock with the last
shift, launch and capture pulses 1 ns apart and then unloads (design review S3, first run in
*At-speed capture on the stitched netlists*); on these routed netlists both levels leave shift on
the same edge and the launched response is unloaded intact. Each check was seen to fail on a bad
input in its first record; the shift check's new per-flop comparison failed on a definition with
two cells swapped (commit ``894d314``).
