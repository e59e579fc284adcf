==========================
BIST on the final netlists
==========================

``make gate-bist`` ran the memory BIST of all 19 macros on the routed netlists:
the top of *Top, first routing* (``build/backend/rwb_top/final.v``) with four
copies of the slice of *Slice, ECO attempts and second routing*
(``build/backend/rwb_slice/final.v``), RTL of commit ``d304759``. That is
about 136,000 instances, with our own models of the three SRAM macros
(``tb/models``) and the kit's cells as Yosys writes them from the SS Liberty.
The simulator is Icarus, so every register and memory word starts unknown, and
there are no delays.

The testbench (``tests/gate/gate_bist_tb.sv``) drives only the engine's pins.
``clk`` runs at 1 GHz, ``apb_pclk`` at 100 MHz and ``tap_tck`` at 25 MHz, and
the three resets are released apart. Through the TAP it reads IDCODE after
Test-Logic-Reset, loads TEST_CTRL with ``bist_mode``, writes 1 to BIST_CTRL,
polls BIST_STATUS one bit at a time until done is 1, and then reads all 21 bits.
The cycle count runs from the first TAP access (the TEST_CTRL instruction) to
the end of that last read, as the specification counts it. The second run
seeds a stuck bit (bit 0 of word 5 reads 1) in bank 2 of slice 1 (macro 6) and
in the odd staging SRAM (macro 17), one macro in each netlist.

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

The specification allows under 40,000 core cycles, so the run has a margin of
about seven. Both runs see done on the eleventh poll. A poll is six TCK cycles
(240 core cycles), so the figure moves in those steps and equals the RTL
bench's 5,480. The run lines from the logs in ``build/gate/bist``::

    clean:  FIGURE bist_core_cycles 5480
    clean:  BIST_STATUS 000000000000000000001 after 11 polls
    seeded: BIST_STATUS 010000000000100000011 after 11 polls
    seeded: MACRO 6 fail bit 1
    seeded: MACRO 17 fail bit 1
    PASS gate-bist: 19 macros pass in 5480 core cycles (limit under 40000),
      stuck bits in macros 6 17 reported as 6 17, 275 s, logs in build/gate/bist

The two runs go side by side and took 275 s, after 25 s of compilation
(7.4 us of simulated time each). The check was also seen to fail: with the
stuck bits seeded and no fail bits expected (``GATE_BIST_ARGS=--expect``), the
seeded run reports ``fail bits 0100000000001000000, expected 0`` and the target
exits 2.

Other gate-level checks on the same netlists
============================================

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
     - seen to fail on (stitched top)
   * - ``gate-reset``
     - PASS, 9 of 9 control outputs known, in reset low from the first
       nanosecond
     - 1.5 min
     - ``--no-reset=apb_presetn``: ``apb_pready`` 1 and ``irq`` unknown in
       reset, then ``pix_ready`` unknown
   * - ``gate-scan-shift``
     - PASS, 20 of 20 chains (2,593 flops at the top, 1,204 in a slice)
     - 7 min
     - ``--skip 5``: chain 5 one flop shorter than the list, 760 of 1,490
       bits wrong
   * - ``gate-capture``
     - FAIL, see below
     - 16 min
     - ``--functional`` on a slice: 512 bank read registers capture X

``make gate-all`` ran the four in 29 minutes at three threads. The reset
check samples the outputs every nanosecond. While its own reset is
asserted, each output that *Onida-RWB interface* lists for that reset must be
0, and ``axi_wlast`` (not listed) became known five core cycles after the
assertion. From the second edge of its own clock after release every output
must be known, and all were, for the 1 us that followed.

``gate-capture`` fails on the final netlists, as it did on the stitched and the
repaired top before them. After one of the two complementary loads, 132 core
flops capture an unknown::

    unknown after the complement load: u_ctrl.u_start.width_stage[2]$_DFFE_PP_
    ...
    FAIL gate-capture rwb_top: 132 of 29631 scan flops captured X in two
      complementary loads

They are the staging set of the START crossing (``width_stage``,
``height_stage``, ``rotation_stage``, ``delta_en_stage``, ``out_base_stage``,
``out_pitch_stage``, ``hdr_base_stage`` and ``hdr_pitch_stage``). The set loads
from the APB configuration registers whenever ``arrived_q`` is 1, and
``arrived_q`` is a scan flop, so a scan load can set it for the capture. The APB
side is not scanned and is never reset in the test, so the staging set then
captures unknowns. The registered ``arrived_q`` came in with commit
``d304759``. Before it the load followed ``arrived``, which test mode holds
low, and the capture check of *Scan chains, first run* passed. The fix belongs
in the RTL (for example, no staging load in test mode). It has not been made,
so the miss stands.

The reset run also showed ``apb_prdata`` at 0x5257_0100 (the ID register)
while ``apb_presetn`` is asserted, because the read data is decoded from
``apb_paddr`` alone. *Onida-RWB interface* says it is 0 in reset. The reset
check leaves data outputs out, so it passes, and either the RTL or that
sentence has to change.

Not checked here: timing, which the simulations leave to sign-off since they
have no delays, and ``tap_tdo``, whose value carries no meaning while
``tap_tdo_en`` is low. The scan shift runs in Verilator with two states, and
sees only 100 bits through each of the top's chains.
