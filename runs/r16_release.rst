R16: release 1.4, the 1.2 GHz grade on one layout signed off at two clocks
==========================================================================

Release 1.4 closes the core clock at 833 ps (1.2 GHz) at SS, 0.63 V and 100 C with the RTL and bench of
release 1.3.1, in the outline and with the ports, pin shapes and pin order of release 1.3. The same layout is signed
off at the base grade of 1000 ps. The timing study R14 had found that 1.3's RTL meets 833 ps in the flow, so no
RTL changed, and the work is in the constraints, the sign-off configurations and the flow's repair.

R16 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 867dcb4 with an empty build folder and
an empty home folder, on a machine shared with other runs. It rebuilt release 1.3 at 5d05d2c for the frozen check
(``make start-1.3``, which gave ``r13_digests.txt``), built the layout from synthesis to GDS on 8 threads and ran
both sign-off configurations side by side, each on 7 threads:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS ldc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  frozen       4 of 4 items passed
   PASS  goals        7 of 7 items passed
   SIGNOFF PASS ldc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``--record`` wrote the rows of both configurations to ``runs/signoff.csv``; the rows of ``ldc`` were R13's.
Every project script then passed on the final layout and its hand-off views, and so did the comparison of the
timing views with flat timing:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains of 519 to 755 flops, 3460 bits checked in 955 shift cycles; ldc.v
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v
   SLVT SHARE PASS: 1664 of 51200 standard cells are SLVT (3.25%), limit 28%
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
   PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W
   SCAN ENABLE PASS: worst setup slack +6586.4 ps at u_patch_file.u_head_gate.u_icg/SE, 11967 of 11967 enable pins timed
   HANDOFF SDC PASS: 8 files read against the hand-off netlist, 16 clocks, 2232 port delays, 52 exceptions
   HANDOFF GRADE PASS: ldc_1200_func_ss.sdc at 833 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   HANDOFF GRADE PASS: ldc_1000_func_ss.sdc at 1000 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
   SPARE CELLS PASS: 109 groups, 981 spares of 8 types (1.92% of 51200 placed cells), 0 used, farthest cell 30.48 um
   FLOORPLAN CHECK PASSED

The hand-off grade check passed on all eight files (six more lines like the two above). Its self-test writes a
1.2 GHz file with the period left at 1000 ps, and the check fails it on the period, the three one-period bounds and
their difference from sign-off's constraints (``make -f scripts/signoff.mk handoff-grade-selftest`` on the same
layout, with R16's sign-off folders).

The final DEF and GDS are in ``r16_digests.txt``. A second clean clone of the same commit, built with
``make digests`` in its own folder, gave the same two digests.

Constraints and configurations
------------------------------

The functional constraints take the core period in ps from ``LDC_CLK_PERIOD`` and stop without it. The core
clock, both crossing bounds and the ``rst_n`` bound take it; the port budgets are absolute (block specification,
section Speed grades). ``signoff/ldc_1200.toml`` includes the locked limits of the grade and names the period as
833, ``signoff/ldc.toml`` includes the base limits and names 1000, and both include ``signoff/ldc_layout.toml``
with the files, the frozen interface, the goals, macros, crossings and scan. Each pins its period with a goal on
``period_ns``. The 1.2 GHz configuration runs the workload at 0.833 ns (``+period_ns=0.833``): sign-off's power
check found the workload's clock at the SDC's period, and the workload took 66,438.5 ns against 76,328.5 ns at
1.0 GHz.

Layout
------

The flow is 1.3's with three changes, all at 833 ps:

* Repair margins (block specification, section Speed grades): hold to 8 ps in every stage, no setup margin.
* The SLVT rule at the ECO stage: near endpoints (under 41.7 ps) of the lookup loop, the tags' gate enables, the
  resamplers and the mesh interpolation get their worst path's LVT logic swapped to SLVT, with no wire moved. It
  swapped 257 cells in two rounds (36 endpoints, then 1).
* The hold trim at the ECO stage, which removes after the ECO's own hold repair each hold cell whose removal
  leaves 10 ps of hold through it and 12 ps at its driver's other loads.

The flow's own figures by stage (``make study-classes``, setup at SS and hold at FF on each stage's wires) beside
run A of the study, which had the flow's stock settings at 833 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, R16 (A) (ps)
     - Hold WNS at FF, R16 (A) (ps)
     - SLVT cells, R16 (A)
     - Hold cells, R16 (A)
   * - after the tree
     - +17.3 (+17.3)
     - +8.0 (+9.9)
     - 3,075 (3,075)
     - 1,726 (1,848)
   * - global route
     - +24.7 (+17.5)
     - +11.3 (+11.2)
     - 1,408 (1,418)
     - 2,836 (2,848)
   * - ECO stage, on extraction
     - +31.1 (+23.1)
     - +8.4 (+9.8)
     - 1,664, 3.25% (1,417, 2.70%)
     - 1,746 (2,856)

Synthesis and placement are those of run A (45,631 cells after synthesis by sign-off's count; the placement's worst slack was the
same -42.4 ps on ideal clocks, at ``scan_out[1]``). At global route the repair resized 2,197 cells, all on paths
that met after the tree, 1,744 of them back from SLVT to LVT (A: 2,063 and 1,715; R13: 1,099). At the ECO stage
260 cells changed master, 257 of them by the SLVT rule. The hold margin of 8 ps in place of 10 saved 122 hold cells
at the tree and 12 at global route. The ECO's hold repair then placed 546 cells against its extraction, and the
trim took 1,636 of the 3,382 out, which left 1,746, against 2,856 in A and 2,954 in R13.

The trim was first made at the repair's 8 ps (commit c0b5298): it removed 1,747 cells, the flow read +7.4 ps of FF
hold and sign-off +5.7 ps (``--only parasitics,slack,power`` on that layout), under the block's 6 ps. At 9 ps
(commit 867dcb4) the flow read +8.4 ps and sign-off +6.5 ps.

On R16's final layout and sign-off's FF extraction, ``make hold-surplus`` found 260 more hold cells (257 of them
HB1) that its rule would remove, and the worst hold after them read 5.96 ps, 0.04 ps short of its 6 ps, so the
count is an upper bound. On release 1.3's layout the same measure had found 1,688 of 2,954. The rest stay.

Clock tree. The study's 40 ps between the ``head`` flops' launch and the tags' capture is on-chip variation on the
parts of the two clock paths that differ, not skew: the late arrivals are 328.3 ps at the ``head`` flops and
329.1 ps at the tag flops after the tree. A trial moved the ``head`` branch one level up with a larger gate, on the
database before the tree's repair, and ran the same repair with and without it (placement wires, SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree as built
     - ``head`` branch moved up
   * - late arrival at the ``head`` flops (ps)
     - 328.3
     - 310.6
   * - lookup loop, worst (``head`` to a tag gate's enable) (ps)
     - +19.0
     - +35.5
   * - ``head`` to the tag flops (ps)
     - +28.5
     - +41.3
   * - block's worst slack (ps)
     - +17.3
     - +21.8, a resampler path that the trial did not touch
   * - spread of the registers' late arrivals (ps)
     - 13.1
     - 26.4, past the tree's 25
   * - hold cells placed by the repair
     - 1,726
     - 1,758

The loop gained 16.5 ps, but the block's worst path is elsewhere, the registers' spread passed the tree's limit and
the gate had to be a size that the flow bars, so the trial was not taken into the flow and its script is not kept.
The trial ran from the flow's tree stage with a copy of ``flow/cts.tcl`` that saved the database before the repair;
hold at FF after it was not judged beyond the repair's own +8.0 ps.

Timing at sign-off
------------------

.. list-table:: Worst slack by mode and corner (ps)
   :header-rows: 1

   * - Mode, check
     - 1.2 GHz SS
     - 1.2 GHz TT
     - 1.2 GHz FF
     - 1.0 GHz SS
   * - functional, setup
     - +34.4
     - +135.9
     - +175.9
     - +201.4
   * - functional, hold
     - +30.1
     - +15.3
     - +6.5
     - +30.1
   * - shift, setup
     - +778.2
     - +847.9
     - +886.2
     - +778.2
   * - shift, hold
     - +30.1
     - +15.3
     - +6.5
     - +30.1

Hold and the shift mode do not depend on the core period, so both configurations read the same there. The worst
path of each of the study's classes at SS (``make signoff-classes``, on sign-off's own timing of every endpoint),
beside the study's run A at its ECO stage and the 1.4 flow at its ECO stage:

.. list-table:: Worst setup slack at SS by class (ps)
   :header-rows: 1

   * - Class
     - Study A, flow
     - 1.4, flow
     - 1.4 at 1.2 GHz, sign-off
     - 1.4 at 1.0 GHz, sign-off
   * - lookup loop
     - +23.1
     - +42.5
     - +52.5
     - +219.5
   * - clock-gate enable (tag gates)
     - +34.1
     - +42.1
     - +52.3
     - +219.3
   * - resampler products
     - +24.9
     - +48.5
     - +54.0
     - +221.0
   * - mesh interpolation and stepping
     - +28.3
     - +43.2
     - +49.9
     - +216.9
   * - sharpening multiplier
     - +35.6
     - +36.7
     - +41.1
     - +208.1
   * - sharpening, later stages
     - +33.1
     - +32.7
     - +34.4
     - +201.4
   * - demosaic and other units
     - +36.9
     - +31.1
     - +38.5
     - +205.5
   * - patch-file sample read
     - +86.2
     - +80.4
     - +90.4
     - +257.4
   * - port paths, functional
     - +74.7
     - +85.9
     - +99.7
     - +266.7
   * - port paths, scan
     - +45.9
     - +50.1
     - +55.8
     - +222.8
   * - SRAM write (estimate)
     - +120.3
     - +194.7
     - +193.2
     - +360.2
   * - SRAM read (estimate)
     - +331.7
     - +329.6
     - +328.1
     - +495.1
   * - crossing bounds
     - +600.8
     - +595.6
     - +611.2
     - +778.2

Sign-off read the worst setup 3.3 ps better than the flow's extraction (+34.4 against +31.1) and FF hold 1.9 ps
worse (+6.5 against +8.4); in R13 the gaps were +5.2 and -1.4 ps. The SLVT rule's four classes gained 8 to 24 ps
over run A, and the worst path is now in the sharpening unit's later stages. The scan ports keep their 500 ps
functional budget with +55.8 ps (design review, case G5): each chain ends near its port, and no exception covers
them. Exceptions are 15, on 932 endpoints, as in 1.3.

Power
-----

Sign-off's power on the workload, at TT from the final netlist's activity (``make power-report`` on each run's
folder):

.. list-table::
   :header-rows: 1

   * - Figure (mW unless named)
     - 1.3 at 1.0 GHz (R13)
     - 1.4 at 1.0 GHz
     - 1.4 at 1.2 GHz
   * - standard-cell energy of the workload (nJ)
     - 1,050.8
     - 1,073.9
     - 1,080.4
   * - workload (ns)
     - 76,328.5
     - 76,328.5
     - 66,438.5
   * - standard-cell power
     - 13.77
     - 14.07
     - 16.26
   * - clock network (buffers and gates)
     - 3.21
     - 3.39
     - 3.95
   * - SLVT cells, of it leakage
     - 1,423 cells, 0.013
     - 1,664 cells, 0.016
     - 1,664 cells, 0.016
   * - hold cells
     - 2,954 cells, 0.159
     - 1,746 cells, 0.139
     - 1,746 cells, 0.159
   * - SRAMs (estimate)
     - 42.23
     - 42.19
     - 49.98
   * - total
     - 56.00
     - 56.26
     - 66.24

Both energies lie under the bound of 1,155.9 nJ, 2.2% and 2.8% above R13. The SLVT rule's 257 cells draw
0.074 mW at 1.2 GHz, of it 0.0025 mW of leakage at TT, which bounds the rule's cost from above. The hold trim saved
about 0.06 mW (the workload's energy read 4,404.9 nJ before the trim and 4,401.0 nJ after it, at 1.2 GHz, in
trial runs of ``--only power``).

The static drop is 1.80% (12.6 mV) at 1.2 GHz and 1.55% (10.9 mV) at 1.0 GHz, on the worst rail, with the SRAMs at
3.6 and 2.4 mW, and at 3.0 and 2.0 mW.

DRC draws
---------

The DRC check runs the kit's deck on 66 of the die's 330 windows. Both configurations draw the same 66 when no seed
is given (a run of ``signoff/ldc.toml --only drc`` on the rebuilt layout wrote the same 66 window clips and was
stopped then, unfinished), and R16's four runs (the two configurations, with ``--record`` and with ``--release``) passed the check
on them. On R16's layout, rebuilt from an empty build folder with the same digests (see Reproducibility below),
``signoff run signoff/ldc_1200.toml --only drc`` ran that draw again, and thirteen seeded draws ran, seeds 27 to 39
(``--seed N``, each in a folder of its own). Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3098 s
           note: the deck ran on 66 of the die's 330 windows; --seed draws others
           note: 46715 markers lie in 13 rules that stock blocks break too, and are not judged

for the own draw, and the same line for each seed, with 43,709 to 46,720 markers in 12 to 14 of those rules a draw
(seed 27: 43,709 in 13; seed 28: 46,720 in 14). The own draw took 52 minutes on 2 threads, each seed 94 to
99 minutes on one, thirteen side by side. Counted with ``scripts/drc_windows.py``, which takes the
centre of each window clip's V1 extent (of its whole extent where the clip holds no V1, over an SRAM) on the grid of
22 x 15 windows:

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py --def build/flow/ldc_final.def \
       --lef-dir /opt/orfs/flow/platforms/asap7/lef OWN SEED27 ... SEED39

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Seen so far
   * - sign-off's own draw
     - 66
     - 66
   * - seeds 27, 28, 29, 30
     - 66, 66, 65, 64
     - 108, 132, 151, 164
   * - seeds 31, 32, 33, 34
     - 65, 66, 65, 66
     - 175, 181, 187, 197
   * - seeds 35, 36
     - 66, 65
     - 199, 202
   * - seeds 37, 38, 39
     - 66, 66, 66
     - 205, 207, 209

The fourteen draws have seen 209 of the 330 windows. Of the 121 never seen, 77 lie mostly over the SRAMs, which
the deck takes as black boxes with their LEF pins, so that only the wires above them would be checked there; the
other 44 lie over standard-cell rows: 23 in the north-west and north-east corners and along the east edge (rows 10
to 14 of the grid, counted from the south), 17 along the south edge east of the large SRAMs (rows 0 to 2), and 4
in the channels between the large SRAMs. The last seeds added two or three windows each.

The same script counts 205 windows for the 18 draws of R13 and R15 on release 1.3's layout, where
``r15_release.rst`` gives 206: the count there, made before the script, put each clip without V1 at the grid's
corner window rather than at the centre of its extent. Release 1.3's unseen windows are thus 125, not 124.

Reproducibility
---------------

On a replacement machine, the layout was built again from synthesis to GDS with ``make digests
RELEASE_DIGESTS=runs/r16_digests.txt`` in an empty build folder, on the files of commit 9e43535 (whose flow inputs
are those of 867dcb4), and gave the same DEF and GDS digests. That is the third build with them.

Release runs
------------

Then ``signoff run signoff/ldc_1200.toml --release`` and ``signoff run signoff/ldc.toml --release`` ran side by
side, each in a folder of its own, in the same clone and on the same layout, with the ``runs/signoff.csv`` that
R16 had just written:

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS ldc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed
   SIGNOFF PASS ldc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each ``report.json`` has ``release`` true and nothing left unrun, and names the final DEF and GDS of
``r16_digests.txt`` and 1.3's final DEF as inputs.

What was not checked
--------------------

* Glitch power, and the SRAMs beyond their estimates.
* The clock-tree trial's hold at FF and every stage after the tree.
* The hold trim's removals beyond sign-off's own checks of the whole layout; the trim reads each removal on
  parasitics that lose the removed cell's output wire.
* 121 of the 330 DRC windows of the 1.4 layout, 44 of them over standard-cell rows, were not seen by any of the
  fourteen draws.
