==================================
Top placement after the RTL fixes
==================================

The fixes named in *Top placement: reset and pixel ready* went into the RTL
and the flow one cause at a time, each followed by ``make place-top`` at 8
threads. Figures are at SS with placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS / TNS (ps)
     - capture WNS / TNS (ps)
     - placed_cells
   * - before
     -
     - -496.7 / -190,517
     - -278.9 / -77,068
     - 36,587
   * - 1
     - a registered reset copy per unit, port reset flops kept apart,
       one second scan enable flop per unit, AW head select, START shadow
       load registered
     - -230.2 / -3,119
     - -230.2 / -3,133
     - 36,906
   * - 2
     - ``pix_ready`` gate and its two flops placed at the pins, setup
       repair at the top after global placement
     - +0.22 / 0
     - +0.22 / 0
     - 36,924
   * - ``d304759``
     - slices renamed ``u_slice0`` to ``u_slice3`` (no logic change)
     - +6.27 / 0
     - +6.27 / 0
     - 36,768

Run 1 left one path family: ``pix_sof`` to ``pix_ready``. A registered
``pix_ready`` that takes a start-of-frame word early broke the bench's
geometry run (a word of the next frame accepted before its START), because
the interface specifies that the word is refused at the port. We kept the
combinational path and gave it its own gate and two kept flops, which the
global placement script moves next to the pixel pins. That path now has
+82.6 ps.

The reset copies and the delay-line flops carry a keep attribute. Yosys
also merged an ordinary flop into a kept flop with the same input, so the
keep is needed on both.

Not checked here: bist and shift were checked by the placement gate but not
timed, hold before the tree (-28.5 ps at SS) was not judged, and the setup
repair reads the SDC without case analysis, so it also repaired paths that
no mode times.
