=======================================
BIST on the final netlists, frozen RTL
=======================================

``make gate-all`` on the routed netlists of the frozen RTL (commit ``7f4ed8c``): the top of
*Top, second routing* (``build/backend/rwb_top/final.v``) with four copies of the slice of
*Slice, ECO attempts and second routing* (``build/backend/rwb_slice/final.v``). The
testbenches, models and counting are those of *BIST on the final netlists*, which holds the
method. This record replaces it as the BIST simulation record.

.. list-table::
   :header-rows: 1

   * - run
     - BIST_STATUS, bit 20 first
     - fail bits
     - core cycles
     - from BIST_CTRL to done
   * - clean
     - ``000000000000000000001``
     - none
     - 5,480
     - 4,080
   * - seeded, macros 6 and 17
     - ``010000000000100000011``
     - 6 and 17 alone
     - 5,480
     - 4,080

The specification allows under 40,000 core cycles. The run lines from the logs in
``build/gate/bist``::

    clean:  FIGURE bist_core_cycles 5480
    clean:  BIST_STATUS 000000000000000000001 after 11 polls
    seeded: BIST_STATUS 010000000000100000011 after 11 polls
    seeded: MACRO 6 fail bit 1
    seeded: MACRO 17 fail bit 1
    PASS gate-bist: 19 macros pass in 5480 core cycles (limit under 40000),
      stuck bits in macros 6 17 reported as 6 17, 305 s, logs in build/gate/bist

Other gate-level checks on the same netlists
============================================

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``gate-reset``
     - PASS, 9 of 9 control outputs known at the end, 0 errors (68 s)
   * - ``gate-scan-shift``
     - PASS, 20 of 20 chains, 29,631 scan flops
   * - ``gate-capture``
     - PASS, 0 of 29,631 scan flops captured an unknown in two complementary loads (803 s)

The four ran one after another at three threads, beside the top's sign-off run. Each was seen
to fail on a bad input in *BIST on the final netlists*. The capture check, which failed there on
the start crossing's 132 staging registers, passes now that the staging set holds its scanned
value in test mode. The reset check leaves data outputs out, so it does not show
``apb_prdata`` in reset; the RTL now gives 0 there, as *Onida-RWB interface* says, and the bench
passes with it.
