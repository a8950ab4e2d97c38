R8: one make signoff from a clean checkout
==========================================

R8 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit f0254d0, with an empty build folder. One
pass rebuilt synthesis, the layout flow, the ECO stage, the GDS and the hand-off views, ran the whole sign-off in
both modes (``func`` and ``shift``) and then the project's own scripts. It took 36 minutes on 8 threads and
renewed ``runs/signoff.csv``. The layout is the same as that of R7, stage for stage, so the flow repeats exactly
at a fixed thread count.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 345 s
   PASS  crossings    8 of 8 items passed, 386 s
   PASS  coverage     3 of 3 items passed, 926 s
   PASS  bench        16 of 16 items passed, 1019 s
   PASS  clocks       16 of 16 items passed, 1234 s
   PASS  gatesim      24 of 24 items passed, 1506 s
   PASS  ir           2 of 2 items passed, 1591 s
   PASS  drc          3 of 3 items passed, 1698 s
   SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains of 518 to 755 flops, 3462 bits checked in 955 shift cycles; ldc.v, 2 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl, 0 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v, 1 s
   SLVT SHARE PASS: 641 of 54995 cells are SLVT (1.17%), limit 28%; 7 macros counted, 4886 taps and 82664 fill
   and decap cells left out; build/flow/ldc_final.def, 1 s
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks, 19487 M7 shapes in
   build/flow/ldc_final.def and 1127 in build/flow/handoff/ldc.lef, 11 s
   PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W; ldc_final.def, 38 s

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
     - R8
   * - setup slack, func SS / TT / FF (ps)
     - +79.1 / +298.6 / +333.1
     - +51.2 / +271.8 / +318.8
   * - hold slack, func SS / TT / FF (ps)
     - +23.4 / +13.7 / +8.4
     - +25.3 / +15.3 / +8.5
   * - setup and hold slack, shift SS (ps)
     - +813.0, +23.4
     - +807.6, +25.3
   * - clock latency, skew, port skew, worst clock slew (ps)
     - 245, 24, 10, 23.7
     - 229, 29, 10, 24.2
   * - placed cells, utilization
     - 55,001, 53.4%
     - 54,988, 53.2%
   * - SLVT share
     - 2.62%
     - 1.17%
   * - power (mW), of it the SRAMs (estimate)
     - 58.4, 42.4
     - 57.8, 42.1
   * - static IR drop, worst rail (estimate)
     - 1.57% (11.0 mV)
     - 1.55% (10.8 mV)
   * - sustained pixels a cycle, RTL and final netlist
     - 1.973, 1.973 (stripes side by side)
     - 1.937, 1.937 (overlapping stripes with output ranges)
   * - coverage, lines and branches
     - passes 90%
     - 100%, 99.1%
   * - mutants caught, all and control logic
     - 26 of 30, 17 of 20
     - 26 of 30, 19 of 20 (one more proved equivalent)

The worst setup path runs in the sharpening unit, from the gain register into the product. The DRC check ran the
deck on 66 of the die's 330 windows, as the sign-off command does by default, and no run here covered the others.
Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.
