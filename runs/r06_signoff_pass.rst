R6: whole sign-off passes
=========================

R6 is ``make signoff SIGNOFF_ARGS=--record`` on commit f9ea424. The layout is that of R5, rebuilt from the ECO
stage on so that the final database and DEF are written before the extraction. The bench now judges and counts
nothing before the power-up reset has acted, and starts every variable defined, which cleared the gate-level
failures of R4 and R5 (their cause was the bench's case tables starting random, not the layout). The run took 32
minutes; its figures equal those of R5 in ``runs/signoff.csv``.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1580 s
   PASS  slack        36 of 36 items passed, 406 s
   PASS  clocks       16 of 16 items passed, 1673 s
   PASS  ir           2 of 2 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1772 s
   PASS  mutants      2 of 2 items passed, 1904 s
   SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains of 484 to 746 flops, 3484 bits checked in 946 shift cycles; ldc.v, 2 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v, 1 s
   SLVT SHARE PASS: 1443 of 55008 cells are SLVT (2.62%), limit 28%
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
   PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W; ldc_final.def, 56 s

.. list-table::
   :header-rows: 1

   * - Figure
     - R6
   * - setup slack, func SS / TT / FF (ps)
     - +79.1 / +298.6 / +333.1
   * - hold slack, func SS / TT / FF (ps)
     - +23.4 / +13.7 / +8.4
   * - setup and hold slack, shift SS (ps)
     - +813.0, +23.4
   * - clock latency, skew, port skew, worst clock slew (ps)
     - 245, 24, 10, 23.7
   * - placed cells, utilization
     - 55,001, 53.4%
   * - power (mW), of it the SRAMs (estimate)
     - 58.4, 42.4
   * - static IR drop, worst rail (estimate)
     - 1.57% (11.0 mV)
   * - sustained pixels a cycle, RTL and final netlist
     - 1.973, 1.973

Not checked: the DRC deck ran on 66 of the die's 330 windows, its default. The tree was brought up to date by make
stage by stage rather than built from a clean checkout in one pass.
