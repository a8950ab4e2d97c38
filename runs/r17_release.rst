R17: release 2.0, the compact derivative, and release 1.4 signed off from one tree
==================================================================================

Release 2.0 lays the RTL of release 1.4 out again in a 192.78 x 128.52 um die (24,776.1 um2, 79.5% of 1.4's) with
1.4's ports on the same edges and layers in the same order, at the block's 1.0 GHz targets and with the standard-cell
energy of the workload at most release 1.3's 1,050.8 nJ. Release 1.4 stays built and signed off from the same tree.
The design of the derivative, its floorplan trials and its derivations are in the block specification, section
Compact derivative.

R17 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 7a97684 (at ``/work/r17``, whose
``build`` is a link to an empty folder) with an empty home folder, on a machine shared with DRC draws. It rebuilt
release 1.3 at 5d05d2c for 1.4's frozen check (``make start-1.3``, which gave ``r13_digests.txt``), built release
1.4's layout and the derivative's from synthesis to GDS on 8 threads each, and ran the three sign-off configurations
side by side, each on 2 threads:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PASS ldc_1200: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS ldc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  lock         3 of 3 items passed
   PASS  frozen       2 of 2 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        10 of 10 items passed
   SIGNOFF PASS ldc_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The derivative's goals: ``hold_slack_ns`` 0.008882 (at least 0.006), ``std_cell_energy_nj`` 1,047.4 (at most
1,050.8), ``bench_cycles`` 76,328 (at least and at most 76,328), ``die_area_um2`` 24,776 (at most 24,945, and
between 24,775 and 24,777), ``period_ns`` 1, ``bench_sustained_pixels_per_cycle`` 1.937 (at least 1.8). Its
mutants: 26 of 30 caught, 19 of 20 control. The new goal ``hold_slack_ns`` reads 0.006531 on 1.4's layout at both
grades. The three sign-off runs took about 123, 123 and 112 minutes on 2 jobs each, beside the DRC draws and a CI run.

``--record`` wrote the rows of all three configurations to ``runs/signoff.csv``; ``ldc_compact`` had none before.
The project's scripts then ran on both layouts and their hand-off views, and so did the comparison of the timing
views with flat timing:

Release 1.4's layout:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains of 519 to 755 flops, 3460 bits checked in 955 shift cycles; ldc.v
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v
   SLVT SHARE PASS: 1664 of 51200 standard cells are SLVT (3.25%), limit 28%
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks
   PIN ORDER PASS: 281 pins on the sides and layers of the pin order, in order on N, S, E and W; ldc_final.def
   SCAN ENABLE PASS: worst setup slack +6586.4 ps at u_patch_file.u_head_gate.u_icg/SE, 11967 of 11967 enable pins timed
   HANDOFF SDC PASS: 8 files read against the hand-off netlist, 16 clocks, 2232 port delays, 52 exceptions
   HANDOFF GRADE PASS: ldc_1200_func_ss.sdc at 833 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   HANDOFF GRADE PASS: ldc_1200_func_ff.sdc at 833 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
   SPARE CELLS PASS: 109 groups, 981 spares of 8 types (1.92% of 51200 placed cells), 0 used, farthest cell 30.48 um
   FLOORPLAN CHECK PASSED

The derivative's layout:

.. code-block:: text

   SCAN SHIFT PASS: 16 chains of 519 to 755 flops, 3460 bits checked in 955 shift cycles; ldc.v
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v
   SLVT SHARE PASS: 899 of 49871 standard cells are SLVT (1.80%), limit 28%
   M7 RESERVATION PASS: no shape on or within spacing of 1004 reserved tracks
   PIN ORDER PASS: 281 pins on the sides and layers of the pin order, in order on N, S, E and W; ldc_final.def
   SCAN ENABLE PASS: worst setup slack +6380.3 ps at u_config_sync.held_shadow[37]$_DFFE_PP_/SE, 11967 of 11967 enable pins timed
   HANDOFF SDC PASS: 4 files read against the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions
   HANDOFF GRADE PASS: ldc_1000_func_ss.sdc at 1000 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   HANDOFF GRADE PASS: ldc_1000_func_ff.sdc at 1000 ps, 2 clocks, 4 bounds and 558 port delays equal to sign-off's
   EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
   SPARE CELLS PASS: 120 groups, 1080 spares of 8 types (2.17% of 49871 placed cells), 0 used, farthest cell 17.12 um
   FLOORPLAN CHECK PASSED

The hand-off grade check passed on all eight of 1.4's files and on the derivative's four (the lines not shown are
like the ones above). The comparison of the timing views with flat timing agreed within 0.5 ps on every arc of both
layouts but the input setup arcs of ``ring_in_data[0]`` (the view 5.5 ps above flat at SS and 2.8 to 2.9 ps at FF on
both layouts) and, on 1.4's, of ``rgb_ready`` (6.1 ps at SS, 3.7 ps at FF). R17 took 175 minutes from the clone to the last script.

Release runs
------------

The ``--release`` runs of the three configurations started in the same clone once R17's sign-off runs had written
their rows to ``runs/signoff.csv``, each in a folder of its own (``build/signoff/release/NAME``): ``ldc_compact`` on
6 jobs, ``ldc_1200`` and ``ldc`` on 3 jobs each, beside R17's project scripts.

.. code-block:: text

   PASS  record       20 of 20 items passed
   SIGNOFF PASS ldc_1200: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed
   SIGNOFF PASS ldc: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  record       19 of 19 items passed
   SIGNOFF PASS ldc_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each reports release true and nothing unrun. The two on 1.4's layout took about 79 minutes on 3 jobs each, the
derivative's about 37 minutes on 6 jobs.

Reproducibility
---------------

R17's build of release 1.4 gave ``r16_digests.txt``: the default flow still builds 1.4's layout byte for byte with
the derivative's changes to the shared scripts (the macro plans, the pin spans, the hold trim's SRAM rule and the
ECO hold round). The derivative's final DEF and GDS are in ``r17_digests.txt``. A second build from an empty build
folder in the working tree, on the same flow inputs (commit 5a39e1e; the later commits change only the pin order
check, a make variable of the scripts and documents), gave the same two digests.

Timing of the derivative
------------------------

By mode and corner (sign-off's ``slack``, R17; ps):

.. list-table::
   :header-rows: 1

   * - Mode, check
     - SS
     - TT
     - FF
   * - ``func`` setup
     - +57.3
     - +277.3
     - +326.4
   * - ``func`` hold
     - +29.8
     - +17.1
     - +8.9
   * - ``shift`` setup
     - +768.6
     - +840.4
     - +881.2
   * - ``shift`` hold
     - +29.8
     - +17.1
     - +8.9

Clock latency 252.1 ps, skew 30.2 ps, port skew 13.2 ps and the worst clock slew 24.1 ps (1.4 at 1.0 GHz in R17: 292.4, 19.6,
11.2 and 27.6 ps). 15 timing exceptions on 932 endpoints, as in 1.4, of 49,146 timed endpoints.

Worst setup path at SS in each path class of the timing study (``make signoff-classes``), the derivative beside 1.4
at 1.0 GHz, both from R17:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.4 at 1000 ps (ps)
     - 2.0 (ps)
     - 2.0, worst path
   * - clock crossing bound
     - +778.2
     - +768.6
     - ``u_config_sync.held_shadow[35]$_DFFE_PP_/QN`` to ``u_config_sync.cfg[35]$_DFFE_PP_/D``
   * - port path, functional
     - +266.7
     - +156.6
     - ``rgb_ready`` to ``u_output.read_pointer[3]$_DFFE_PP_/D``
   * - port path, scan
     - +222.8
     - +192.0
     - ``scan_in[3]`` to ``u_patch_file.u_store.g_entry[11].data[88]$_DFF_P_/SI``
   * - SRAM read
     - +495.1
     - +526.5
     - ``u_line_buffer.u_bank3.u_macro/rd_out[86]`` to ``u_patch_file.u_store.g_entry[1].data[86]$_DFF_P_/D``
   * - SRAM write
     - +360.2
     - +331.3
     - ``u_patch_file.fill_enable[3]$_DFF_P_/QN`` to ``u_line_buffer.u_bank3.u_macro/addr_in[0]``
   * - clock-gate enable
     - +219.3
     - +90.7
     - ``u_patch_file.head[216]$_DFF_P_/QN`` to ``u_patch_file.u_lookup.g_tag[15].u_clock_gate.u_icg/ENA``
   * - lookup loop
     - +219.5
     - +92.0
     - ``u_patch_file.head[216]$_DFF_P_/QN`` to ``u_patch_file.u_lookup.g_tag[10].block[4]$_DFF_P_/D``
   * - patch-file sample read
     - +257.4
     - +123.1
     - ``u_patch_file.read_carry[8]$_DFF_P_/QN`` to ``u_patch_file.sample[13]$_DFF_P_/D``
   * - patch file, other
     - +386.8
     - +355.9
     - ``u_patch_file.request_bank_slot[4]$_DFF_P_/QN`` to ``u_patch_file.bank_port_index[1]$_DFF_P_/D``
   * - sharpening multiplier
     - +208.1
     - +72.9
     - ``u_sharpen.gain[8]$_DFF_P_/QN`` to ``u_sharpen.p1_product_high[17]$_DFF_P_/D``
   * - sharpening, other
     - +201.4
     - +73.3
     - ``u_sharpen.weight_gain[1]$_DFF_P_/QN`` to ``u_sharpen.p2_part_low[1][22]$_DFF_P_/D``
   * - resampler products
     - +221.0
     - +65.2
     - ``u_resampler1.phase_y_held[1]$_DFF_P_/QN`` to ``u_resampler1.sample[11]$_DFF_P_/D``
   * - mesh interpolation and stepping
     - +216.9
     - +77.8
     - ``u_mesh.mesh_cell[0]$_DFF_P_/QN`` to ``u_mesh.u_interp.product_base[31]$_DFF_P_/D``
   * - other
     - +205.5
     - +57.3
     - ``u_demosaic.u_chroma.a_center[2]$_DFF_P_/QN`` to ``u_demosaic.u_chroma.b_gradient_h[13]$_DFF_P_/D``

No class fails and none is near (within 50 ps) on 1.4 at 1000 ps. On the derivative, built at 1000 ps from the
1000 ps netlist, the arithmetic classes come within 57 to 78 ps: the worst path is in the demosaic's chroma estimate
("other"), then the resamplers' products and the sharpening multipliers. The lookup loop, which 1.4 needed SLVT for
at 833 ps, is at +92.0 ps.

The flow's last figures on its own extraction (worst of both corners: setup +52.6 ps, hold +9.0 ps) lie within
5 ps of sign-off's.

Power and area
--------------

.. list-table::
   :header-rows: 1

   * - Figure (mW unless named)
     - 1.3 at 1.0 GHz (R13)
     - 1.4 at 1.0 GHz (R16, R17)
     - 2.0 at 1.0 GHz (R17)
   * - die, core (um2)
     - 31,181.8, 31,034.0
     - 31,181.8, 31,034.0
     - 24,776.1, 24,644.3
   * - routed utilization (cells, taps and macros over the core)
     - 52.8%
     - 53.1%
     - 66.2%
   * - placed cells, cell area (um2)
     - 50,997, 8,674.9
     - 51,200, 8,755.7
     - 49,871, 8,604.8
   * - wire length (um)
     - 368,383
     - 375,805
     - 350,575
   * - standard-cell energy of the workload (nJ)
     - 1,050.8
     - 1,073.9
     - 1,047.4
   * - standard-cell power
     - 13.77
     - 14.07
     - 13.72
   * - clock network (buffers and gates)
     - 3.21
     - 3.39
     - 3.21
   * - sequential (flops), combinational
     - 6.97, 3.59
     - 6.97, 3.71
     - 7.00, 3.52
   * - SLVT cells, their leakage
     - 1,423, 0.013
     - 1,664, 0.016
     - 899, 0.008
   * - hold cells, their power
     - 2,954, 0.159
     - 1,746, 0.139
     - 1,824, 0.141
   * - SRAMs (estimate), total
     - 42.23, 56.00
     - 42.19, 56.26
     - 42.15, 55.87
   * - static IR drop, worst rail (estimate)
     - 1.55%
     - 1.55% (10.9 mV)
     - 1.58% (11.1 mV)

The class figures of 2.0 come from ``make power-report LAYOUT=compact`` on sign-off's power output for the same
layout (a ``--only timing,power`` run of ``signoff/ldc_compact.toml`` on the working tree's build, whose digests are
R17's; its figures equal R17's to the last digit). The derivative's energy is 0.3% under R13's and 2.5% under 1.4's
at 1.0 GHz. Its wire is 6.7% shorter than 1.4's, and its clock network draws what 1.3's did.

DRC draws
---------

Sign-off's DRC check runs the kit's deck on 52 of the derivative's 260 windows a run (a fifth), and R17's run of
``signoff/ldc_compact.toml`` passed it on its own draw (52 windows, 38,269 markers in 12 rules that stock blocks break too). Ten seeded draws ran on the same layout (``signoff
run signoff/ldc_compact.toml --only drc --seed N``, seeds 27 to 36, each in its own folder on one thread, from the
working tree's build, whose digests are ``r17_digests.txt``), beside R17. Every draw passed:

.. code-block:: text

   PASS  drc          3 of 3 items passed
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
           note: 37612 markers lie in 12 rules that stock blocks break too, and are not judged

for seed 27, and the same for each seed, with 35,511 to 37,612 markers in 12 or 13 of those rules a draw; each took
76 to 94 minutes. Counted with ``make drc-windows LAYOUT=compact`` on the grid of 20 x 13 windows:

.. list-table::
   :header-rows: 1

   * - Draws
     - Seen together
   * - sign-off's own draw (R17)
     - 52
   * - seeds 27, 28, 29, 30
     - 84, 105, 127, 142
   * - seeds 31, 32, 33
     - 152, 158, 162
   * - seeds 34, 35, 36
     - 168, 170, 174

The eleven draws have seen 174 of the 260 windows, each draw 52 distinct windows. Of the 86 never seen, 58 lie
mostly over the SRAMs, which the deck reads as black boxes with their LEF pins, and 28 over standard-cell rows: 10 in
the channels of the bank pairs (columns 2 and 6 of the grid), 8 at the channels of the mesh SRAM and the row stores
(columns 14 to 16), 5 along the north edge, 4 along the south edge and one inside. The last seeds added two to six
windows each.

DRC windows of release 1.4, counted again
-----------------------------------------

``scripts/drc_windows.py`` now derives its grid from the DEF's die and places each window clip on the window that
holds its vias (design review, K2). Sign-off's DRC check cuts the die into as many equal columns and rows as whole
10 um windows need: 22 x 15 = 330 on 1.4's die, 20 x 13 = 260 on the derivative's. The clips of R16's fourteen draws
on 1.4's layout were drawn again on the same layout (its digests unchanged): each draw was started with its seed
and stopped once it had written its 66 clips, since the clips alone count. The old script counts these clips as
R16 did, 209 of 330, which shows that they are R16's draws. The new one counts 66 windows in every draw, as the
check draws them, and 220 together:

.. list-table::
   :header-rows: 1

   * - Draws
     - Seen together
   * - sign-off's own draw
     - 66
   * - seeds 27, 28, 29, 30
     - 109, 133, 154, 170
   * - seeds 31, 32, 33, 34
     - 181, 187, 194, 205
   * - seeds 35, 36, 37, 38, 39
     - 207, 212, 216, 218, 220

Of the 110 windows never seen, 67 lie mostly over the SRAMs and 43 over standard-cell rows: 23 in rows 10 to 14 of
the grid (the northern corners and the east edge), 18 in rows 0 to 2 along the south edge east of the large SRAMs,
and 2 in the channel between banks 2 and 3. The old
count put a clip on the window that held the centre of its V1 extent, or of its whole extent where it held no V1; a
clip with V1 only near one edge, or none, landed on a neighbour, so that 11 windows were never counted and some draws
showed 64 or 65. The new count fails when a clip's vias do not fit its window with the clip's margin of 0.6 um;
``make drc-windows-selftest`` shows it failing on a grid of 12 um windows.

CI
--

``.ci/run`` on a clean clone of 50e922a (``/work/ci``, so that the ``lock`` check compares the locked files) with an
empty home folder passed in 764 s, beside R17's three sign-off runs: the bench group 443 s, release 1.4's flow
752 s and the derivative's 712 s side by side, then the vectors 6 s. Each flow is synthesis (128 and 70 s),
placement (163 and 149 s), the constraint and floorplan checks with the three equivalence jobs (about 225 and
250 s) and the early sign-off run (241 and 249 s). An earlier clone of 0d4dcd2, whose ``lock`` found no locked
files beside it and so did not apply, took 604 s beside R17's builds and the DRC draws. A clean clone of 1441b81 passed in
590 s beside two release runs (bench 341 s, the flows 579 and 550 s, vectors 5 s). The aim of about 20 minutes holds
with both layouts (design review, K5).
