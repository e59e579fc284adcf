=====================================
Top placement: reset and pixel ready
=====================================

The first placement of ``rwb_top`` with the placed slice as a hard macro
(commit ``a1b88b5``, ``make place-top``, 8 threads) missed the period by
497 ps in func and 279 ps in capture, at SS with ideal clocks.

.. code-block:: text

   u_axi.ev_axi_error$_SDFF_PN0_/D   931.37 1485.85 -554.48 (VIOLATED)
   u_axi.fifo_read_q[1]$_SDFFE_PN0P_/D 941.23 1392.55 -451.32 (VIOLATED)
   u_packer.beat_valid$_SDFFE_PN0P_/D  941.41 1326.11 -384.71 (VIOLATED)

We read the worst paths and found three causes, none of them a placement
setting:

- 2,018 of the 2,019 failing endpoints in func start at the AXI port's reset
  synchroniser. Its output is used as the synchronous reset of flops across
  the spine, through about 20 stages and 500 um of wire. Synthesis also
  merged the port synchronisers into the core's, so one flop drove both ends
  of the die.
- ``pix_ready`` depended on ``pix_sof`` within the cycle. With 400 ps
  outside at each end only 170 ps were left for the logic and wire.
- The second scan enable retiming flop drove all 10,419 SE pins of the top,
  so capture missed by up to 261 ps on SE pins.

The fixes are in the RTL: a registered reset copy per unit, a registered
``pix_ready`` with the held start-of-frame word kept in the input register
slice, and one copy of the second scan enable flop per unit. The results of
the next run are recorded in *Top placement after the RTL fixes*.

.. list-table::
   :header-rows: 1

   * - run
     - placed_cells
     - utilization
     - func WNS / TNS (ps)
     - capture WNS / TNS (ps)
   * - first placement, older RTL
     - n/a
     - n/a
     - -238
     - -1,904
   * - with the SE tree of the slice run
     - 36,587
     - 70.0%
     - -497 / -190,517
     - -279 / -77,068

The top has 36,587 placed cells against the customer's estimate of 16,000.
The packer's four 8-deep coded-stream FIFOs alone are 4,416 flops, and the AXI
W FIFO another 1,024. The synthesized netlist (34,532 cells) is within the
size check's ceiling of 48,000.
