R4 and R5: whole sign-off runs
==============================

R4 is the first whole ``make signoff`` (``signoff run signoff/ldc.toml -j 8 --record``) on the layout
of R4 in ``r03_signoff_slack.rst``. It took 34 minutes. Verdict:

.. code-block:: text

   SIGNOFF FAIL ldc (not signed off): 26 passed; failed: gatesim, clocks; not applicable: frozen,
   antenna, rebuilt, levels, faults, record

Every layout, timing, deck and logic check passed except ``clocks``. The figures of R4:

.. list-table::
   :header-rows: 1

   * - Figure
     - R4
     - R5
   * - setup slack, func SS (ps)
     - +58.3
     - +79.1
   * - hold slack, worst (func FF) (ps)
     - +7.9
     - +8.4
   * - setup slack, shift SS (ps)
     - +812.6
     - +813.0
   * - clock latency, skew, port skew (ps)
     - 236, 44, 27
     - 245, 24, 10
   * - worst clock slew at a register, typical (ps)
     - 118.6
     - 23.7
   * - placed cells, cell area (um2), utilization
     - 55,885, 9,028, 53.7%
     - 55,001, 8,936, 53.4%
   * - SLVT share (project script)
     - 2.86%
     - 2.62%
   * - wire length (um), vias, router violations
     - 353,818, 590,153, 0
     - 355,032, 592,520, 0
   * - DRC markers beyond a stock block's
     - 0 (44,307 in the 12 rules that stock blocks break)
     - 0 (45,134)
   * - power (mW), of it the SRAMs (estimate)
     - 58.3, 42.3
     - 58.4, 42.4
   * - static IR drop (fed over the 60 M9 pin shapes of each net)
     - 1.57% (11.0 mV)
     - 1.57% (11.0 mV)
   * - sustained pixels a cycle (bench)
     - 1.973
     - 1.973

The ``clocks`` check failed on clock slew at the typical corner:

.. code-block:: text

   fail slew/func/TT: 118.64 ps (at most 60), u_config_sync.mesh_write_data[89]$_DFFE_PP_/CLK;
        21 of 11668 pins over

Leaf ``clknet_leaf_141_clk`` drove 21 flops of ``mesh_write_data`` and, from the tree hook, the clock pins
of bank 2, bank 3 and the mesh SRAM, 47 to 77 um away. Those wires loaded the leaf buffer. The hook now
gives each SRAM clock pin its own buffer, of the leaf buffer's size, placed beside the nearest leaf
buffer and driven from that buffer's input, so the SRAM keeps the leaf's latency and the flops keep
their short leaf net.

``gatesim`` failed on all 24 runs, from an all-ones start on the synthesized netlist and from a random
or all-ones start on the final one:

.. code-block:: text

   fail synth/test=workload: fails from ones: BENCH FAIL: 10 errors in workload, after: ERROR at 1.350 ns
        (core cycle 1): rgb beat 0 (stripe 1, row 0, columns 0 and 1): seen sos 1 eol 1 R fff G fff B fff

A beat with wrong data is seen in the first core cycle. We first took this for the reset synchronizer
powering up released, but the cause lies in the testbench: gate-level simulation starts every variable
at random, the bench's own case tables among them. The bench's working copy, which initializes them,
passes all 24 runs on the R5 layout (``--only gatesim``, separate folder):

.. code-block:: text

   FAIL  gatesim      24 of 25 items passed, 303 s
         fail pending/*: nothing fails under the pending row ldc:gatesim:*: remove the row

The one failure there is the pending row that we had written for it, which was then removed. Until that
bench change is committed, a whole run from a clean checkout still fails ``gatesim``.

The project's own scripts ran after it (``make signoff-scripts``). By then a flow run with the clock fix
had finished, and the hand-off step rebuilt the ECO from it, so the scripts judged the layout of R5
rather than that of R4. Scan shift, the four-state reset run and the SLVT share passed. The M7 reservation failed on the abstract, whose 96 nm strips the script judges
with the wide-metal spacing of 72 nm; the strips now carry the minimum design rule width, and the script
passes. The pin-order script stopped on the floorplan check, which could not read routed wires; that is
mended too.

R5 is the whole run after these fixes. Its layout was also synthesized afresh, since the RTL now resets
the output flags. It took 31 minutes and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 1396 s
   FAIL  gatesim      0 of 24 items passed, 1531 s
   SIGNOFF FAIL ldc (not signed off): 27 passed; failed: gatesim; not applicable: frozen, antenna,
   rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains of 484 to 746 flops, 3484 bits checked in 946 shift cycles; ldc.v, 2 s
   SLVT SHARE PASS: 1443 of 55008 cells are SLVT (2.62%), limit 28%
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
   PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W

Every check but ``gatesim`` passes, and so do the project's own scripts. The gate-level runs failed as
in R4, now from a random start on the synthesized netlist too; the bench change above mends them. The drc
check ran the deck on 66 of the die's 330 windows, as it does by default, and no run here covered the
others. The SRAM figures (power, IR drop and every path through a macro) rest on the kit's typical-only
views and are estimates.

After R5 the ECO script writes its database and DEF before the last extraction, which would drop the
router's patches, and the layout was rebuilt from the ECO on. On that layout we reran placement, grid,
lvs, electrical, slack, routing and drc (``--only``, separate folder). All 7 pass, with the same slacks
(setup +79.1 ps, hold +8.4 ps), no router marker and no DRC marker beyond the stock rules. The other
checks were not rerun on it.
