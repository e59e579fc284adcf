==================================
Slice placement: scan-enable tree
==================================

The first placement of ``rwb_slice`` (commit ``bc07a9b``, ``make place-slice``,
8 threads) met func at SS with ideal clocks but missed capture by 26 ps. Every
failing endpoint was an SE pin of a scan flop, fed from the slice's single scan
enable retiming flop (``scan_en_q``).

``repair_design`` had buffered that net as a chain of 17 BUFx24, so the far end
of the chain saw most of the cycle. We now give every net with 100 or more
loads a balanced buffer tree first (``rsz::fully_rebuffer`` in
``flow/scripts/global_place.tcl``) and let ``repair_design`` fix what is left.

A second miss was seen in func (-351 ps, all on SE pins): holding only the
``scan_en`` port left the retiming flop's output free, so every SE pin was
timed against a live enable. The SDC now holds the retiming flop's output in
func and bist, and leaves it free in shift, where holding it would stop the
clock at every clock gate.

.. list-table::
   :header-rows: 1

   * - run
     - func WNS / TNS (ps)
     - capture WNS / TNS (ps)
   * - first placement
     - +241 / 0
     - -26 / (SE pins only)
   * - with the SE tree
     - +241.1 / 0
     - +241.1 / 0

Figures are at SS with placement parasitics and ideal clocks, before the clock
tree, hold repair and routing. The worst path is the output ``cs_data[62]``
against the 0.6 ns outside share of its budget. The worst register-to-register
path is ``u_write_port.write_active`` to a bank's address, with +322 ps.

The placed slice has 20,753 placed cells, 54.03% utilization on a core of
128.7 by 128.8 um, and 11.3% SLVT cells. Hold at SS before the tree
(-10 ps) is not meaningful and was not judged.
