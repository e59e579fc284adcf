Sign-off of the first routed top
================================

``signoff run signoff/rwb_top.toml --record`` on the top of *Top, first routing*, with the
slice of *Sign-off of the second routed slice* as its hardened block, 8 cores. The run was
started at commit ``e020379`` and was still going when this pass ended, so it has no verdict.
These are the checks that had finished, from its console:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, placement, grid, design, parasitics, corners, lvs
     - pass
   * - bench, coverage, power
     - pass: 17 bench items, coverage and the workload's power on the final netlist
   * - structure
     - fail: 25 constant AXI outputs (ID, size, burst, cache, prot, the upper length
       bits and the two low address bits) and the unread ``axi_bid`` not listed
   * - crossings
     - fail: 1,088 crossings with no ``[[crossing]]`` entry in func (1,351 in capture)
   * - electrical
     - fail: 32 pins over the slew limit at SS (worst 0.379 ns against 0.32 ns), and 76
       ports that meet logic with no buffer between
   * - slack
     - fail: hold in all four modes at FF (-38.5 ps, 129 endpoints, 0.70 ns in all) and at
       TT (-6.6 ps, one endpoint), on paths from the top into the slices' pins; setup and
       the SS corner pass

::

    FAIL  slack        88 of 96 items passed, 810 s
            fail hold/func/FF: -0.038463 ns (at least 0), u_packer.g_fifo[2].u_fifo.credit$_SDFF_PN0_/QN to u_slice2/cs_credit; 129 of 22360 endpoints miss, by 0.703 ns in all

   * - macros
     - pass
   * - ir
     - fail: 4.22% on VDD and 4.20% on VSS against the top's 2.0% share, worst at
       ``u_slice2`` (344, 139), fed at the 198 points of the 44 bumps

With the slice's 0.607%, the sum of design review R7 is 4.83% at workload power, 6.0% at
1.25 times, against 3%. The worst drop lies over a slice, which draws its current through the
top's M7 straps (0.544 um every 10.8 um) onto its M6 pins.

Not finished when the pass ended: drc, gatesim, equiv, mutants, rtl, routing, clocks, sdc,
constrained, exceptions and levels.

Fixes to the configuration since, each checked by a run of its own:

- ``[[allow]]`` entries for the constant AXI outputs and ``axi_bid``, with the reasons from
  the interface: ``signoff run --only structure`` passes, 7 of 7.
- ``[[crossing]]`` entries: the synchronisers of the start, status and BIST handshakes and
  of BIST done, the frame, status and fail registers as qualified by them in func and bist,
  ``rst_n`` as a reset into the core chain and as a direct clear of the two port flops, and
  the forced test-mode crossings in shift and capture. A run of ``--only crossings``
  before the last of these left only shift mode open, which the last entry covers.

The hold misses need hold buffers beside the slices' pins on the routed database, and the
ports need ``buffer_ports`` at placement. Both are listed in ``signoff/pending``.
