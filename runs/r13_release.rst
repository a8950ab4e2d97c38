R13: all-layer spin for power, release 1.3
==========================================

Release 1.3 folds release 1.2's ``OUTPUT_RANGE_ERROR`` into the RTL, model and tests, which are now the locked
bench of 1.2, and recovers standard-cell energy in a new all-layer layout that keeps 1.2's interface (block
specification, sections Power and Change record; design review, cases P1 to P5).

R13 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 5d05d2c with an empty build folder and an
empty home folder: 58 minutes on 8 threads, on a machine shared with other runs. It rebuilt release 1.2 at
cc7f831 in a worktree (``make start-1.2``), which gave 1.2's digests, built the layout from synthesis to GDS and
ran every sign-off check:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
       std_cell_energy_nj pass 1050.8 (at most 1093.9)
       bench_cycles pass 76328 (at most 76328)
   PASS  exceptions   3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS ldc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project script then passed on the final layout and its hand-off views (README, section Status), and so did
the comparison of the timing views with flat timing. ``record`` is not applicable in a run that writes the record;
``runs/signoff.csv`` now holds R13's figures for ``ldc``. Then ``signoff run signoff/ldc.toml --release`` ran
in a folder of its own on the same layout and gave ``SIGNOFF PASS ldc: 30 passed``, with ``record`` 19 of 19 and
nothing left unrun; its ``report.json`` has ``release`` true.

Frozen interface
----------------

``[frozen]`` in ``signoff/ldc.toml`` keeps the ports, pin shapes, pin order and outline against
``build/release-1.2/build/flow-1.2/ldc_final.def``, which ``make start-1.2`` built with 1.2's own
``make release-1.2`` in a worktree of cc7f831. The run's inputs list that file with the digest of
``runs/r12_digests.txt`` (``34487d8a...``), and the check found 0 changes in each of the four. Everything inside
the block changed: 2,306 cells added, 2,165 removed and 47,610 moved against 1.2, figures only.

Power
-----

The baseline is R12's own power check (``runs/r12_power.rst``, written by ``make power-report``); the streaming
interval comes from ``make stream-power`` in R13's clone after the run, and for 1.2 from the same generated
configuration on R12's layout. The interval is 16,696.5 to 75,902.5 ns of the workload in both, found by the probe
in RTL simulation: 59,206 cycles, as the bench's own note gives.

.. list-table::
   :header-rows: 1

   * - Figure (mW unless named)
     - 1.2 (R12)
     - 1.3 (R13)
   * - standard-cell energy of the workload (nJ)
     - 1,215.5
     - 1,050.8 (-13.5%)
   * - workload cycles
     - 76,328
     - 76,328
   * - power, SRAMs (estimate), standard cells
     - 58.05, 42.12, 15.92
     - 56.00, 42.23, 13.77
   * - standard-cell power, streaming interval
     - 18.24
     - 16.71 (-8.4%)
   * - clock network, sequential, combinational
     - 3.73, 8.59, 3.60
     - 3.21, 6.97, 3.59
   * - internal, switching, leakage (SRAMs included)
     - 32.43, 5.64, 0.98
     - 30.67, 5.34, 0.98
   * - flops behind a gate, clocked every cycle
     - 7,499, 4,335
     - 10,081, 1,755
   * - clock gates, hold cells, spares (class power)
     - 0.070, 0.143, 0.143
     - 0.095, 0.159, 0.036
   * - SLVT cells, their power
     - 1,198, 0.206
     - 1,423, 0.280

The flops gave 1.51 mW of the 2.16 mW and the clock network 0.52 mW. By unit the input fell from 0.98 to
0.45 mW, the ring and configuration transfer from 0.51 to 0.25 mW, the patch file from 2.91 to 2.69 mW and the
demosaic from 3.16 to 2.90 mW; the sharpening unit, left as it was, stayed at 1.53 mW.

RTL changes
-----------

Each change was checked on its own commit before any layout: the bench with its twelve runs, coverage and mutants
(``signoff run signoff/ldc.toml --only lock,design,bench,coverage,mutants``) and the four-state reset check of the
RTL (``make -f scripts/signoff.mk four-state-rtl``). The patch file and demosaic changes were checked on the fold-in
commit as their base, and the resamplers' on the tree with every change. The runs of the first two commits were
made in worktrees, where the lock check has no locked copy beside it and reads not applicable; the others passed
it.

.. list-table::
   :header-rows: 1

   * - Change (commit)
     - Bench
     - Coverage, lines and branches
     - Mutants, all and control
     - Reset check
   * - fold-in alone (c90595c), the baseline
     - pass
     - 100%, 99.1%
     - 26 of 30, 19 of 20
     - not run
   * - input (fde43b3)
     - pass
     - 100%, 99.1%
     - 26 of 30, 19 of 20
     - pass
   * - configuration transfer (d1f436c)
     - pass
     - 100%, 99.1%
     - 26 of 30, 19 of 20
     - pass
   * - mesh interpolation (c49a917)
     - pass
     - 100%, 99.1%
     - 26 of 30, 19 of 20
     - pass
   * - patch file (4227e91)
     - pass
     - 100%, 99.1%
     - 26 of 30, 19 of 20
     - pass
   * - demosaic (d292691)
     - pass
     - 100%, 99.1%
     - 26 of 30, 19 of 20
     - pass
   * - resamplers (5d9a4e2), with all of the above
     - pass
     - 100%, 99.1%
     - 26 of 30, 19 of 20
     - pass
   * - sharpening stages (not taken)
     - pass
     - 100%, 99.1%
     - 25 of 30, 19 of 20
     - pass

The survivors are the five of release 1.2 in every taken change: ``u_mesh.write_taken`` stuck at 0, bit 1 of the
resampler's vertical step product, the row store's read enable held at 1, the lookup's ``at_or_after`` term
inverted and, in control logic, the core reset of the mesh fetch flag (block specification, section
Verification). No mutant that holds a new gate's enable open was left a survivor. The sharpening change moved the
draw onto an inverted bit 0 of ``u_sharpen.p1_product_low[90]``, which the locked vectors cannot show because every
blue gain in them is even; the same mutation on 1.2's RTL passes all twelve runs. It is left out (block
specification, section Power).

Timing and layout
-----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2 (R12)
     - 1.3 (R13)
   * - setup slack, func SS / TT / FF (ps)
     - +43.1 / +228.1 / +290.8
     - +72.6 / +259.5 / +314.6
   * - hold slack, func SS / TT / FF (ps)
     - +29.6 / +16.5 / +9.6
     - +28.4 / +15.8 / +8.7
   * - setup slack, shift SS (ps)
     - +813.2
     - +820.5
   * - clock latency, skew, port skew, worst clock slew (ps)
     - 249, 24, 12.9, 23.4
     - 259, 32, 17.8, 23.9
   * - timing exceptions, excepted endpoints, timed endpoints
     - 15, 932, 49,094
     - 15, 932, 49,146
   * - placed cells, of them spares and ties, hold cells
     - 50,856, 1,017 and 113, 2,544
     - 50,997, 999 and 111, 2,954
   * - cell area (um2), utilization
     - 8,676.8, 52.9%
     - 8,674.9, 52.8%
   * - wire length (um)
     - 367,303
     - 368,383
   * - static IR drop, worst rail (estimate)
     - 1.56% (10.9 mV)
     - 1.55% (10.8 mV)
   * - DRC in 66 of 330 windows
     - no marker beyond the stock classes
     - no marker beyond the stock classes (45,173 stock markers)

The worst setup path at SS runs from ``u_sharpen.gain[8]`` to ``u_sharpen.p1_product_high[71]``; the worst hold
at FF is a scan link in the output FIFO. The exception count and the excepted endpoints are 1.2's: no path is
newly excepted, and the 24 new gates' enables all come from the core domain. The new gated branches added leaf
buffers to the tree (893 clock cells against 815), the skew that sign-off reports rose from 24 to 32 ps, and hold
repair placed 410 more cells. Setup gained 29.5 ps,
and the repair chose 225 more SLVT cells, 2.79% of the cells against the 28% limit.

The ``rtl`` check rests 443 of 36,606 compare points on random runs, in the demosaic's chroma estimate, as it
rested 448 in R12; ``equiv`` proves every point.

Spares
------

The spare plan is 1.1's, run on the new placement: 111 groups (1.96% of the placed cells), 999 spares and 111 tie
cells, none used, each type within 30.59 um of every cell. The spare flops hang on ``ring_clk`` and draw 0.036 mW
(R12: 0.143 mW on ``clk``); the ring tree reaches 630 registers, and its insertion rose by about 40 ps at SS.

Growth of release 1.1, traced
-----------------------------

Release 1.1 placed 667 more SLVT cells and 200 more hold cells than 1.0 on the same netlist and constraints
(``runs/r11_release.rst``). Counted in each stage's database of the 1.0 and 1.1 builds:

.. list-table::
   :header-rows: 1

   * - Stage
     - 1.0 SLVT
     - 1.0 hold cells
     - 1.1 SLVT
     - 1.1 hold cells
   * - global placement, resizing, detailed placement
     - 2,238 to 2,260
     - 0
     - 1,255 to 1,260
     - 0
   * - clock tree and its repair
     - 529
     - 1,442
     - 579
     - 1,195
   * - global route and its repair, detailed route, finish
     - 531
     - 2,320
     - 1,198
     - 2,502
   * - ECO stage (final)
     - 531
     - 2,344
     - 1,198
     - 2,544

Both grew in the repair at global route. With no setup miss to repair, the router's sizing pass there resized 819
cells in 1.1 (``Resized 819 instances: 5 up, 0 up match, 298 down, 516 VT``, and ``RSZ-9969 ... most of these are
on paths that met``) and none in 1.0; 542 of its 671 swaps to SLVT end in the patch file's lookup. Hold repair at
the same stage started from 332 endpoints at -13.3 ps in 1.1 against 85 at -4.1 ps in 1.0 and added 429 more cells,
while the clock tree's stage added 247 fewer, since 1.1's SRAM clock buffers stand closer to the SRAM pins.

Neither growth was needed. Estimated on the 1.1 final layout with its wires unchanged (no new placement, routing or
extraction): swapping SLVT cells back to LVT one at a time, most slack first, while setup at SS stays at least
+10 ps took 994 of the 1,198 back (setup +17.2 ps on sign-off's parasitics); the 204 that must stay are nearly all
in the lookup loop (1.0 needs 68). Removing hold cells one at a time while hold at FF stays at least 10 ps, the
flow's margin, removed 1,094 of 2,544; on that basis both releases need about 1,450, so the 200 extra were surplus.
The power at stake is small: the SLVT cells drew 0.21 mW and the hold cells 0.14 mW in 1.1, and the removable part
of both about 0.06 mW. In R13 the same pass at global route resized 1,099 cells, 524 of them to another threshold,
and 1.3 ends with 1,423 SLVT and 2,954 hold cells. We left the router's repair settings as they are, since the lever
ranks last by energy.

Digests
-------

``make digests`` on R13's build gives, in ``runs/r13_digests.txt`` (written by that target):

.. code-block:: text

   8854227b30953c5ae664d764be31391ac067410551727f50223d3b410b86831c  ldc_final.def
   44d41df00c938ccfaf9c3352602bc0627fddadaf4160aafde8a42a5999538e00  ldc_final.gds

A second fresh clone of 5d05d2c built with ``make digests`` alone (5 minutes) gave the same two digests.

DRC draws
---------

The DRC check runs the kit's deck on 66 of the die's 330 windows, drawn afresh by each seed. Besides R13's own draw
and the release run's (the same 66 windows), eight seeded draws ran on R13's layout, each with
``signoff run signoff/ldc.toml --only drc --seed N`` in a folder of its own, seeds 11 to 18. All passed with no
marker beyond the stock classes. Counted from the window clips that the runs leave (each clip's V1 extent, on a grid
of 22 x 15 windows):

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Covered so far
   * - R13 (and the release run)
     - 66
     - 66
   * - seeds 11, 12, 13, 14
     - 65, 66, 66, 65
     - 106, 129, 149, 160
   * - seeds 15, 16, 17, 18
     - 66, 66, 66, 65
     - 168, 173, 177, 183

The ten draws cover 183 of the 330 windows. Of the 147 never seen, 80 lie mostly over the SRAMs, which the deck
takes as black boxes with their LEF pins, so only the wires above them would be checked there; the other 67 lie
over standard-cell rows, most of them along the south edge (rows 0 and 1 of the grid) and in the north-east corner
above the output unit. The router's own check found 0 violations on the whole layout.

Not checked or left open
------------------------

* Glitch power is not counted, since the activity comes from a run without cell delays; the SRAM power is an
  estimate, and left out of the bar.
* The sharpening unit's stage gates (about 0.27 mW) are left out because of the locked bench's blind spot above.
* The hold and SLVT growth of 1.3 (410 cells, 225 cells) is explained by the tree's new gated branches and the
  repair at global route only in outline; no path was traced.
* 147 of the 330 DRC windows, 67 of them over standard cells, were not seen by any of the ten draws.
* No top-level run has placed anything against the block's edges.

Correction
----------

The account above of the sharpening mutant is wrong. ``u_sharpen.p1_product_low[90]`` is bit 0 of the unsigned
18-bit blue low product of pixel 1, and the next stage forms ``((high << 6) + low + 128) >> 8`` in 30 bits. The
other two addends have bits 5:0 at zero, so bits 5:0 of ``low`` reach the sum with no carry into bit 6 and the
shift drops them. The mutant changes no output under any input and any gain, odd or even, so it is equivalent and
not a blind spot of the vectors. Sign-off's analysis left it undecided, which is why it counted as a survivor, and
no test can catch it. We checked the argument against ``rtl/ldc_sharpen.sv`` and by sweeping every 12-bit sample
against every 12-bit gain with each of bits 0 to 7 of ``low`` inverted: bits 0 to 5 changed no result, and bits 6
and 7 changed 2,097,152 and 10,485,760 of the 16,777,216 pairs.

The stage gates stay out of release 1.3.1, which keeps the RTL and layout of 1.3. Their return is weighed at the
next all-layer spin against the mutant bars (block specification, section Mutant survivors).
