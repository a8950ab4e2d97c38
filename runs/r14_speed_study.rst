R14: timing study of a 1.2 GHz speed grade
==========================================

The next speed grade runs the core clock at 833 ps (1.2 GHz) at SS, 0.63 V and 100 C, pin-compatible with
release 1.3 in the same outline. We timed release 1.3's RTL at that period through the whole layout flow, to see
which paths set the limit and what the grade would need. Nothing of the release changes: the study derives its
own constraints, and each run has a build folder of its own. The figures below are the flow's own, at SS with
5% OCV on the flow's wire estimates, and on its extraction after the ECO stage. No sign-off run was made at
833 ps.

Constraints
-----------

``scripts/scale_sdc.py`` derives ``build/study/func_833.sdc`` from the functional constraints. The port budgets
there are absolute delays against the mean clock arrival, so they stay as they are. Only the core period and
the bounds that the constraints define as one core period move:

.. list-table::
   :header-rows: 1

   * - Constraint
     - Release (ps)
     - Study (ps)
     - Reason
   * - ``clk`` period
     - 1,000
     - 833
     - the speed grade
   * - crossing bounds, both directions
     - 1,000
     - 833
     - one core period lets the held data settle before the synchronized request
   * - ``rst_n`` bound
     - 1,000
     - 833
     - one period of its synchronizer's clock, ``clk``
   * - ``ring_clk`` period, ``ring_rst_n`` bound, ring ports
     - 4,000, 4,000, 2,000
     - unchanged
     - the ring stays at 250 MHz
   * - raw input and ``raw_ready``, RGB ports
     - 450, 400
     - unchanged
     - absolute budgets of the abutting blocks
   * - scan ports on ``clk``
     - 500
     - unchanged
     - kept absolute, since shift runs at 100 MHz and the shift constraints are unchanged
   * - scan enable in the layout run
     - 2,000 input, 10,000 bound
     - unchanged
     - shift-mode requirement
   * - uncertainty, derates
     - 30 and 8 on ``clk``, 5% (10% on SRAMs)
     - unchanged
     -

The script stops on a source in which it does not find exactly these lines, and on any other 1,000 ps that it
has not decided. It was seen to fail on a copy whose ``rst_n`` bound had lost its ``-ignore_clock_latency``.
Synthesis reads the same file, since its script takes the Makefile's ``SDC``. In run A it gave 45,638 cells
against 44,218 for R13's 1,000 ps, the same 11,836 registers, and estimated the 833 ps clock as met with nothing
to spare. Run B's synthesis gave the same netlist, byte for byte.

Runs
----

* Run A keeps the flow's settings: LVT and SLVT libraries, synthesis in LVT, LVT buffers in the tree, and
  SLVT only where repair swaps a cell.
* Run B lets repair swap to SLVT wherever it gains. Nothing in ``flow/config.mk`` or the hooks bars SLVT from
  repair. What holds it back is the router's own price on estimated power, which makes a swap to SLVT lose to
  sizing or buffering wherever either also closes the path. Run B sets that price to zero in a floorplan hook
  before the first repair (``tools/slvt_free.tcl``), and the setting stays in the database through every stage,
  as each class report's log shows.

Both runs went through synthesis, floorplan, placement with its repair, the clock tree with the repair that
``flow/cts.tcl`` runs after it, global route with its repair, detailed route, finish and the ECO stage, on
8 threads. The tree stage took 30 s in A and 34 s in B. ``make speed-study`` (``study.mk``) builds both runs
and writes ``build/study-a/study`` and ``build/study-b/study``. Run A was first built by hand with the make
command that the target issues, and the target then found it up to date but for the GDS merge. Run B was
built by the target. A second run of the target in empty folders gave the same layouts (section Reproduction).

The class reports (``scripts/speed_classes.tcl``) time one path to every endpoint at SS on each stage's
database, and each stage counts the cells whose master changed since the stage before. For R13 the same
reports come from ``make study-classes`` on a copy of R13's build folder, whose final DEF and GDS carry R13's
digests.

Results by stage
----------------

Setup is at SS, hold at FF. "Near" counts the endpoints under 5% of the period (41.7 ps at 833 ps, 50 ps at
1,000 ps).

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Setup WNS (ps)
     - TNS (ps)
     - Failing, near
     - Hold WNS at FF (ps)
     - SLVT cells
     - Hold cells
   * - R13, after the tree (1,000 ps)
     - +56.3
     - 0
     - 0, 0
     - +10.0
     - 782 (1.57%)
     - 1,702
   * - R13, ECO stage
     - +67.4
     - 0
     - 0, 0
     - +10.1
     - 1,423 (2.79%)
     - 2,954
   * - A, placement
     - -42.4
     - -42.4
     - 1, 7
     - -12.2 (before hold repair)
     - 3,001 (6.13%)
     - 0
   * - A, after the tree
     - +17.3
     - 0
     - 0, 70
     - +9.9
     - 3,075 (5.99%)
     - 1,848
   * - A, global route
     - +17.5
     - 0
     - 0, 217
     - +11.2
     - 1,418 (2.70%)
     - 2,848
   * - A, ECO stage
     - +23.1
     - 0
     - 0, 101
     - +9.8
     - 1,417 (2.70%)
     - 2,856
   * - B, placement
     - -38.4
     - -40.7
     - 2, 8
     - -11.4 (before hold repair)
     - 4,424 (9.05%)
     - 0
   * - B, after the tree
     - +27.8
     - 0
     - 0, 13
     - +10.0
     - 6,116 (11.93%)
     - 1,672
   * - B, global route
     - +34.2
     - 0
     - 0, 3
     - +10.5
     - 6,567 (12.55%)
     - 2,758
   * - B, ECO stage
     - +53.2
     - 0
     - 0, 0
     - +10.0
     - 6,567 (12.54%)
     - 2,759

The only endpoints that fail anywhere are scan outputs at placement, on ideal clocks (A: ``scan_out[1]`` from
``u_input.write_data[0]`` at -42.4 ps). They keep the 500 ps budget, which leaves 303 ps of the 833 ps period
after uncertainty. The tree's repair closed them, and they end at +45.9 ps in A and +67.1 ps in B. Hold at FF
ends at about the flow's 10 ps margin in every run. The shares of SLVT are far inside the 28% limit.

The router's own figures at the end of the flow, at each run's own clock: design area 16,400 um2 (R13),
16,562 (A) and 16,573 (B) after detailed routing, all at 53% utilization; global route wire length 480,838,
488,103 and 508,368 um. The flow's vectorless power report gives 57.1, 61.9 and 75.3 mW of standard-cell
power, with combinational leakage of 0.35, 0.37 and 0.60 mW. These power figures are no workload's and
were not checked by sign-off.

Results by path class
---------------------

Classes are taken in this order, the first that fits: a crossing bound (launch and capture on different
clocks), a port path (functional or scan), an SRAM read (launched by a macro) or write (captured at a macro),
a clock-gate enable, and then by the endpoint's unit. The lookup loop is every path into the patch file
from the lookup's own registers or the skid buffer ahead of it (``head``, ``back``, the credits). No class
has a failing endpoint after the tree in either run, so TNS is 0 throughout. Worst slack (ps) and near
endpoints at SS:

.. list-table::
   :header-rows: 1

   * - Class
     - R13, ECO
     - A, tree
     - A, ECO
     - B, tree
     - B, ECO
   * - lookup loop
     - +86.5
     - +28.5 (18)
     - +23.1 (60)
     - +27.8
     - +59.4
   * - clock-gate enable (tag gates)
     - +77.9
     - +19.0 (10)
     - +34.1 (4)
     - +32.0
     - +53.2
   * - resampler products
     - +70.6
     - +17.3 (21)
     - +24.9 (17)
     - +53.2
     - +68.9
   * - mesh interpolation and stepping
     - +79.3
     - +30.1 (4)
     - +28.3 (4)
     - +53.0
     - +65.3
   * - sharpening multiplier
     - +67.4
     - +24.2 (8)
     - +35.6 (8)
     - +69.3
     - +82.7
   * - sharpening, later stages
     - +78.0
     - +26.7 (4)
     - +33.1 (2)
     - +45.7
     - +58.9
   * - demosaic and other units
     - +71.3
     - +33.6 (4)
     - +36.9 (6)
     - +38.9
     - +63.4
   * - patch-file sample read
     - +133.9
     - +86.4
     - +86.2
     - +73.1
     - +94.9
   * - port paths, functional
     - +196.2
     - +52.2
     - +74.7
     - +60.1
     - +89.7
   * - port paths, scan
     - +136.0
     - +20.0 (1)
     - +45.9
     - +30.6 (1)
     - +67.1
   * - SRAM write (estimate)
     - +299.2
     - +124.0
     - +120.3
     - +186.9
     - +190.7
   * - SRAM read (estimate)
     - +506.9
     - +250.6
     - +331.7
     - +254.9
     - +346.8
   * - crossing bounds
     - +809.9
     - +582.4
     - +600.8
     - +606.1
     - +618.8

Near endpoints are given in brackets for A; B has 13 after the tree and none at the ECO stage. The SRAM
classes rest on the kit's typical-only macro views and are estimates.

By unit of the endpoint, worst slack (ps) at SS. No unit has a failing endpoint in A or B after the tree:

.. list-table::
   :header-rows: 1

   * - Unit
     - R13, ECO
     - A, tree
     - A, ECO
     - B, ECO
   * - ``u_patch_file``
     - +77.9
     - +19.0
     - +23.1
     - +53.2
   * - ``u_resampler0``, ``u_resampler1``
     - +80.6, +70.6
     - +17.3, +18.4
     - +28.4, +24.9
     - +87.5, +68.9
   * - ``u_sharpen``
     - +67.4
     - +24.2
     - +33.1
     - +58.9
   * - ``u_mesh``
     - +79.3
     - +30.1
     - +28.3
     - +65.3
   * - ``u_demosaic``
     - +71.3
     - +33.6
     - +36.9
     - +63.4
   * - ``u_input``
     - +80.6
     - +40.0
     - +39.5
     - +81.2
   * - ``u_output``
     - +145.2
     - +52.2
     - +74.7
     - +82.8
   * - ``u_line_buffer`` (SRAM inputs)
     - +299.2
     - +124.0
     - +120.3
     - +190.7
   * - ``u_config_sync``
     - +269.9
     - +102.2
     - +72.1
     - +79.4
   * - ring node, reset synchronizers, top-level flops
     - +781.1 or more
     - +579.3 or more
     - +596.5 or more
     - +564.8 or more
   * - output ports
     - +136.0
     - +20.0
     - +59.2
     - +67.1

The worst path of each class in A at the ECO stage, with its logic depth (cells after the launching register
or port), the cell delay (launch arc included) and the wire delay, from ``build/study-a/study/paths_6_final.rpt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Start, end
     - Slack (ps)
     - Depth
     - Cell, wire (ps)
   * - lookup loop
     - ``u_patch_file.head[149]``, ``u_lookup.g_tag[11].block[5]``
     - +23.1
     - 19
     - 633.5, 15.2
   * - resampler products
     - ``u_resampler1.top[5]``, ``u_resampler1.sample[11]``
     - +24.9
     - 21
     - 644.4, 3.0
   * - mesh interpolation
     - ``u_mesh.u_interp.issued_b[1]``, ``u_interp.product_low[27]``
     - +28.3
     - 20
     - 625.6, 3.2
   * - clock-gate enable
     - ``u_patch_file.head[224]``, ``u_lookup.g_tag[4]`` gate
     - +34.1
     - 17
     - 557.5, 7.6
   * - sharpening multiplier
     - ``u_sharpen.gain[30]``, ``u_sharpen.p1_product_high[107]``
     - +35.6
     - 14
     - 619.3, 3.4
   * - demosaic chroma
     - ``u_demosaic.u_chroma.a_center[0]``, ``b_estimate_h[14]``
     - +36.9
     - 15
     - 657.9, 2.0
   * - scan port
     - ``scan_in[4]``, ``u_patch_file.u_store.g_entry[8].data[17]``
     - +45.9
     - 1
     - 137.4, 18.1
   * - functional port
     - ``rgb_ready``, ``u_output.rgb_data[43]``
     - +74.7
     - 8
     - 240.6, 13.6
   * - patch-file sample read
     - ``u_patch_file.read_carry[8]``, ``u_patch_file.sample[51]``
     - +86.2
     - 10
     - 575.9, 31.3
   * - SRAM write
     - ``u_input.write_data[65]``, bank 2
     - +120.3
     - 7
     - 536.3, 27.1
   * - SRAM read
     - bank 1, ``u_store.g_entry[11].data[95]``
     - +331.7
     - 2
     - 77.1, 62.6
   * - crossing bound
     - ``u_config_sync.held_shadow[99]``, ``u_config_sync.cfg[99]``
     - +600.8
     - 2
     - 110.6, 1.6

Wire delay is small on every logic path. The cells carry their wires' load in their own delay, and the paths
are long chains of small cells. Synthesis at 833 ps built them shorter than for R13: the sharpening
multiplier's worst path has 14 cells and 619 ps of cell delay in A, against 21 cells and 796 ps in R13.

Some lines of the lookup loop's worst path in A (``paths_6_final.rpt``). The OR2 drives the request's hit,
the AND4 selects the first request of a bank, and the eight cells after it select the new tag:

.. code-block:: text

                31.5    1.1  320.9 ^ u_patch_file.head[149]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     2    3.4   48.9   81.7  402.5 v u_patch_file.head[149]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    11    9.8   25.2   30.6  689.2 ^ _050009_/Y (OR2x6_ASAP7_75t_SL)
    12    7.7   39.9   38.6  746.4 v _051619_/Y (AND4x2_ASAP7_75t_L)
     1    1.7   25.2   42.2 1050.9 v _080362_/Y (AO221x1_ASAP7_75t_L)
                25.3    0.3 1051.2 v u_patch_file.u_lookup.g_tag[11].block[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                28.6    2.4 1113.0 ^ u_patch_file.u_lookup.g_tag[11].block[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                              23.1   slack (MET)

SLVT share, hold and the repairs
--------------------------------

Repair chose 1,417 SLVT cells (2.70%) in A and 6,567 (12.54%) in B, at the ECO stage. A held 5.99% after the
tree, and global route's repair swapped 1,715 of those cells back to LVT while it resized cells on paths that
met. R13 went the other way at 1,000 ps, from 782 to 1,423.

Hold at FF after the tree is +9.9 ps in A and +10.0 ps in B, against +10.0 ps in R13, all at the flow's margin.
The tree's hold repair placed 1,848 cells in A and 1,672 in B (R13: 1,702), and global route's hold repair
1,000 and 1,086 more (R13: 1,237). That gives 2,856 and 2,759 hold cells at the ECO stage against R13's 2,954.
We did not trace why the faster runs need slightly fewer.

The repairs' own counts, from the logs (``build/study-*/study/repair_*.txt``):

.. code-block:: text

   A, tree:          [INFO RSZ-0094] Found 9 endpoints with setup violations.
                     [INFO RSZ-0051] Resized 4958 instances: 1213 up, 0 up match, 1097 down, 2648 VT
                     [INFO RSZ-0032] Inserted 1848 hold buffers.
   A, global route:  [INFO RSZ-0051] Resized 2181 instances: 987 up, 0 up match, 73 down, 1121 VT
                     [INFO RSZ-0032] Inserted 1000 hold buffers.
   B, tree:          [INFO RSZ-0094] Found 10 endpoints with setup violations.
                     [INFO RSZ-0051] Resized 11126 instances: 1101 up, 0 up match, 940 down, 9085 VT
   B, global route:  [INFO RSZ-0051] Resized 1738 instances: 1159 up, 0 up match, 3 down, 576 VT

Counted against the stage before, by master (cells whose master differs at the end of the stage):

.. list-table::
   :header-rows: 1

   * - Run, stage
     - Resized
     - On paths that met at the stage before
     - Of them with 5% of the period to spare
     - To SLVT, back to LVT
   * - R13, tree
     - 1,639
     - 1,639
     - 1,639
     - 220, 516
   * - R13, global route
     - 1,106
     - 1,106
     - 1,106
     - 680, 39
   * - A, tree
     - 1,781
     - 1,780
     - 1,769
     - 538, 495
   * - A, global route
     - 2,063
     - 2,063
     - 1,748
     - 65, 1,715
   * - B, tree
     - 4,014
     - 4,012
     - 3,992
     - 2,525, 849
   * - B, global route
     - 1,753
     - 1,753
     - 1,624
     - 548, 97

So the repair at global route resizes cells on paths that met at 833 ps just as at 1,000 ps: 2,063 in A against
R13's 1,106 (the 1,099 of R13's log, counted here by master), most of them with 5% of the period to spare at
the stage before. In A most of them went back from SLVT to LVT, where in R13 they went to SLVT. Whether about
half of the hold cells are surplus here too, as was estimated on release 1.1's layout (R13 run record, section
Growth of release 1.1, traced), was not measured at 833 ps.

Fixes by class
--------------

Every class meets in both runs, so these are the levers for margin. The expected gains are read off the
paths above and off run B, and none was tried.

* Lookup loop (A +23.1 ps, 60 near endpoints). The path runs from the pair in the skid buffer through the
  tag compare, the request's hit and the bank's first request, into eight AND-OR levels that select the new
  tag (fill block by bank, by victim number, by entry), about 300 ps of the 730 ps data path. Vt: run B's
  SLVT gave +36 ps here. RTL: the tags could be written one cycle later from the fill request registers, which
  already hold each bank's block at t+1, with the pair at t+1 comparing against the four pending fills as
  well and ignoring the old tags of their victims. That takes the select out of the loop (about 250 ps) for one OR level on the hit (about 25 ps). It
  costs no cycle of miss latency and no throughput, since fills still issue at t and land at the end of t+2,
  but it changes the loop that the Murphi model and the design review cover, so both need a new round. Clock
  tree: the launching ``head`` flops sit behind their own gate and leaf buffer and are clocked 40 ps after the
  capturing tag flops. A tree that balances those branches would return part of that, but only on skid to tag
  paths, since tag to tag paths gain nothing from skew.
* Clock-gate enables (A +34.1 ps). These are the same loop's victim choice (the prefix count of the
  candidates) into each tag's gate. The gate is checked at its own clock pin, one buffer above its flops and
  about 50 ps earlier, with 50 ps of setup against the flop's 17 ps. A hold mux in place of the gate would
  move the check about 80 ps later, but would add a mux level to the lookup loop's worst path, which has less
  slack. Vt is the lever: B gave +19 ps.
* Resampler products (A +24.9 ps, 17 near). Each stage of a resampler forms a difference, its product with
  the 5-bit phase and the sum with the rounding constant in one cycle (``(bottom - top) * phase_y``
  ``+ 32 * top + 512`` in the vertical stage, 21 cells on its worst path). RTL: registering the difference
  with ``top`` and the phase (about 40 flops a resampler) takes the subtractor's carry, 6 cells and about
  150 ps, out of the stage. That adds one cycle behind the patch file, which the miss latency does not count.
  The pipeline never stalls, so the rate stays, but the output FIFO's credits must cover one more pair in
  flight, and the workload's cycle count must be checked against the release's bound. Vt: B gave +44 ps.
* Mesh interpolation (A +28.3 ps). An operand select (4 cells, 166 ps) stands ahead of the product. It can
  move into the stage before, because the vertical interpolation runs once per row and mesh column, ahead of
  the steppers and their FIFO. That gains up to about 150 ps for a cycle of row set-up, which the FIFO
  should hide. B gave +37 ps.
* Sharpening multiplier (A +35.6 ps). Three cells of partial-product selection (158 ps) follow the gain
  register, yet the gain changes only at stripe start. Recoding the gain once, as it is loaded, and holding
  its radix-4 digits in registers (about 8 more flops a channel) takes them off the per-cycle path, up to
  about 150 ps on paths from the gain, with no cycle and no exception. The later stages (+33.1 ps) end in a
  carry chain, for which Vt is the lever (B +26 ps).
* Demosaic and other units (+36.9 ps): adder chains in the chroma estimate. Vt (B +27 ps) or sizing.
* Port paths (functional +74.7 ps, scan +45.9 ps). ``rgb_ready`` passes two hold delay cells before its
  buffer tree, because its minimum input delay is 0 against a 320 ps tree. There is room at 833 ps. The scan
  ports' 500 ps budget in the functional constraints is the only one that failed anywhere (at placement). It
  stands for shift at 100 MHz and should be decided for the grade rather than kept by default.
* SRAM read and write (+331.7, +120.3 ps, estimates), patch-file sample read (+86.2 ps) and crossing bounds
  (+600.8 ps) need nothing. The SRAM write paths carry up to five hold delay cells for the macros' 50 ps hold.

Reach
-----

To see how much room 833 ps leaves, run A was repeated at 770 ps (1.3 GHz) with
``make speed-study STUDY_PERIOD=770 STUDY_NAME=reach770 STUDY_RUNS=a``. After the tree two scan outputs failed
(-19.7 ps, TNS -30.7 ps). Global route's repair closed them, and the ECO stage ended at +11.4 ps with 222
endpoints under 5% of the period, 108 of them in the lookup loop. The worst classes there were the resampler
products (+11.4 ps), the sharpening multiplier (+15.6 ps), the scan ports (+15.8 ps) and the lookup loop
(+16.1 ps). SLVT was 3,645 cells (6.86%) and hold cells 2,708.

Conclusion
----------

Release 1.3's RTL meets 833 ps in the flow's own timing at every stage after the tree, with the flow's settings
(+23.1 ps at the ECO stage, 2.70% SLVT) and more comfortably with repair free to swap to SLVT (+53.2 ps,
12.54%). It still met at 770 ps. The 1.2 GHz grade therefore needs no RTL change and no change of outline,
pins, latency or rate to close in the flow. What it does need:

* a sign-off run at 833 ps, with its own configuration and the derived constraints, at SS, TT and FF and in
  shift mode, since none was run here; R13's sign-off read 5.2 ps better than the flow's ECO stage at SS;
* SLVT on the lookup loop, resamplers and mesh interpolation, where run B gained 36 to 44 ps, by a rule
  narrower than run B's, whose 5,150 extra SLVT cells raised the flow's standard-cell power estimate by a
  fifth;
* a decision on the scan ports' budget in the functional constraints, the only paths that failed anywhere;
* the grade's own IR check with the SRAM power scaled to 3.6 and 2.4 mW.

Of the RTL fixes, moving the tag write out of the lookup loop is the one that would matter for a faster
grade still, because that loop held the most near endpoints at both 833 and 770 ps.

Reproduction
------------

``make speed-study STUDY_NAME=repro`` at 73eaff1, in empty build folders, took 14 minutes for both runs on the
shared machine. It gave the same synthesized netlist, the same final DEF and GDS and the same class reports at
every stage as runs A and B:

.. code-block:: text

   3e78be1c29a591c4c807e18de99d6364557f77ee294b0869215786901f528678  A, ldc_final.def
   d8acafaf9d7670af1e458ee809a7fc364ee05ef22348f29e16414b067dbc8e4f  A, ldc_final.gds
   e120c3921b51e4d694bcb53f1790e9a282307f1b894dfd0721fa25a8eb64cd6d  B, ldc_final.def
   b64bab8807288a922693a0f788b33fdb6629838d94ae3298cf730fa6f9669345  B, ldc_final.gds

Not run or not checked
----------------------

* No sign-off run at 833 ps: timing at TT and FF, in shift mode and on sign-off's extraction, electrical limits,
  DRC, IR drop with the scaled SRAM power, and the port budgets resolved as sign-off resolves them.
* No bench or equivalence run, since no RTL changed. Miss latency and sustained rate are therefore release
  1.3's.
* The fixes above were argued from the worst path of each class and were not tried.
* Resized cells "on paths that met" use the stage before's slack on its own wire estimate, not the slack that
  the repair saw on its own wires before it began.
* The power figures are the flow's vectorless estimates at each run's clock.
