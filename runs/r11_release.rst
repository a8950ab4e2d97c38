R11: the core inside the die, spare cells, release 1.1
======================================================

Release 1.0 had its core equal to its die. The edge rows' cells, their rails and the strap vias reached up to
0.023 um beyond the north and south edges and ran exactly to the west and east edges, and the abstract's
obstructions followed them out. The core now stands one row inside the die at the north and south edges and two
sites inside at the west and east edges (block specification, section Core inset), and the block carries 113
groups of spare cells for metal-only fixes (section Spare cells). The RTL, the outline and the ports did not change.

R11 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 2783de0 with an empty build folder: 46
minutes on 8 threads from synthesis to the hand-off views, sign-off, the project scripts and the view comparison.

.. code-block:: text

   SIGNOFF PASS ldc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SCAN SHIFT PASS: 16 chains of 518 to 755 flops, 3462 bits checked in 955 shift cycles; ldc.v, 2 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; rtl, 0 s
   RESET X PASS: control outputs known in 400 core and 100 ring cycles after the release; ldc.v, 1 s
   SLVT SHARE PASS: 1198 of 50856 standard cells are SLVT (2.36%), limit 28%; 7 macros, 4878 taps and 79241 fill ...
   M7 RESERVATION PASS: no shape on or within spacing of 1127 reserved tracks, 18968 M7 shapes in ... and 1127 in ...
   PIN ORDER PASS: 281 pins on the sides of the pin order, in order on N, S, E and W; ldc_final.def, 41 s
   SCAN ENABLE PASS: worst setup slack +6403.2 ps at u_ring_node.ring_out_data[21]$_DFFE_PP_/SE, 11941 of 11941
     enable pins timed (11834 scan flops, 107 clock gates; 113 spare flops left out)
   HANDOFF SDC PASS: 4 files (ldc_func_ss.sdc, ldc_func_ff.sdc, ldc_shift_ss.sdc, ldc_shift_ff.sdc) read against
     the hand-off netlist, 8 clocks, 1116 port delays, 26 exceptions
   EDGE PASS: every shape of the GDS (42 layers) and of the abstract (12 layers) lies inside the outline
   SPARE CELLS PASS: 113 groups, 1017 spares of 8 types (2.00% of 50856 placed cells), farthest cell 30.48 um from
     its nearest OAI21x1_ASAP7_75t_L spare (hold3524), limit 35 um

Before R11 the same commit's layout was built twice more: once from the working tree and once in a second fresh
clone (``make digests``). All three gave the same DEF and GDS, byte for byte. Every self-test of the project
scripts (``make -f scripts/signoff.mk selftests``) failed its broken copy on that layout, twelve of twelve, among
them the two new ones below; the scan enable self-test was run again after the report learnt to leave the spare
flops out, and failed its copy again (-1496.8 ps).

Edge
----

``make signoff-scripts`` now reports, for every layer of the GDS and of the abstract LEF, the least distance from
the outline, and fails where a shape lies beyond it. On the release 1.0 layout (rebuilt from commit bf8abe3) it
failed, with the overhang that the issue of release 1.0 describes:

.. code-block:: text

   gds      10 / 0 GCut drawing                  -0.022    S   0.000 -0.022 216.270 144.202
   gds      19 / 0 M1 drawing                    -0.009    S   0.000 -0.009 216.270 144.189
   gds      30 / 0 M3 drawing                    -0.017    S   0.036 -0.017 216.234 144.197
   gds      50 / 0 M5 drawing                    -0.023    S   0.048 -0.023 216.216 144.203
   lef      M1                                   -0.023    S   0.000 -0.023 216.270 144.203
   EDGE FAIL: 24 layers reach beyond the outline, up to 0.023 um: gds 10 / 0 GCut drawing 0.022 um beyond the S
     edge; gds 16 / 0 LIG drawing 0.008 um beyond the N edge; ...

On R11 every layer lies inside; the closest shapes that are not pins (``inside_um``, least distance in um):

.. code-block:: text

   gds      1 / 0 well drawing                    0.108    W   0.108 0.405 216.162 143.775
   gds      19 / 0 M1 drawing                     0.108    W   0.108 0.261 216.162 143.919
   gds      20 / 0 M2 drawing                     0.031    W   0.031 0.261 216.239 143.919
   gds      30 / 0 M3 drawing                     0.036    W   0.036 0.043 216.234 144.125
   gds      70 / 0 M7 drawing                     0.053    S   1.792 0.053 215.904 144.107
   gds      80 / 0 M8 drawing                     1.000    N   1.200 1.180 215.211 143.180

M4 and M5 reach the outline only with the signal pins and the wires that land on them, and M9 with the supply
pins. The self-test copy with one M3 wire 0.05 um past the south edge fails
(``EDGE FAIL: 1 layer reaches beyond the outline, up to 0.050 um``).

The SRAM band stands 0.312 um above the south edge, and the ``raw_`` pins on the west edge, which the pin
placement keeps above the band, moved up by 0.048 to 0.288 um in the same order. Every other pin, the M7 blockage
and the abstract's 1,127 M7 strips are unchanged.

Spare cells
-----------

.. code-block:: text

   master               spares  um     farthest cell  at um
   AOI21x1_ASAP7_75t_L  113     30.38  hold3537       (89.56, 43.34)
   BUFx4_ASAP7_75t_L    113     30.11  load_slew2838  (88.72, 0.68)
   INVx2_ASAP7_75t_L    226     29.32  load_slew2838  (88.72, 0.68)
   NAND2x2_ASAP7_75t_L  113     29.92  load_slew2838  (88.72, 0.68)
   NOR2x2_ASAP7_75t_L   113     29.97  load_slew2838  (88.72, 0.68)
   OAI21x1_ASAP7_75t_L  113     30.48  hold3524       (89.88, 43.34)
   SDFHx1_ASAP7_75t_L   113     30.13  hold3537       (89.56, 43.34)
   XOR2x2_ASAP7_75t_L   113     29.62  load_slew2838  (88.72, 0.68)

96 groups stand on the grid and 17 over the control logic; 24 grid points fell within half a pitch of a group
already placed and were dropped. The farthest cells are in the channel between bank 3 and the mesh SRAM. With
the spares in place, no check of the sign-off command needed an entry: structure, equivalence, the RTL proof,
crossings, clocks and the gate-level runs passed. Two project checks did need one, each naming only the spare
flops: the floorplan check of CI counts them apart from the chains, and the scan enable report leaves out their
tied SE pins. The equivalence proof of the placed netlist in CI passed with the spares in it. On a copy of the
placed layout with ``spare_g050_flop`` spliced into chain 12, the floorplan check failed as it must:

.. code-block:: text

   FAIL scan chain 12: 755 flops on clk, 755 inversions, {spare spare_g050_flop is in a chain} {spare_g050_flop
     has SE off scan_en}

Release 1.0 against 1.1
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (R10)
     - 1.1 (R11)
   * - setup slack, func SS / TT / FF (ps)
     - +38.1 / +261.8 / +316.2
     - +43.1 / +231.0 / +292.4
   * - hold slack, func SS / TT / FF (ps)
     - +27.5 / +16.4 / +9.5
     - +29.6 / +16.7 / +9.6
   * - setup slack, shift SS (ps)
     - +805.0
     - +814.3
   * - clock latency, skew, port skew, worst clock slew (ps)
     - 241, 32, 11, 23.2
     - 248, 24, 13, 23.4
   * - placed cells, of them spares and ties, hold cells
     - 49,532, none, 2,344
     - 50,856, 1,017 and 113, 2,544
   * - cell area (um2), core area (um2), utilization
     - 8,520.0, 31,181.8, 52.1%
     - 8,676.8, 31,034.0, 52.9%
   * - SLVT cells
     - 531 (1.07%)
     - 1,198 (2.36%)
   * - wire length (um)
     - 363,048
     - 363,740
   * - power (mW), of it the clock tree and the SRAMs (estimate)
     - 57.7, 3.55, 42.1
     - 58.0, 3.73, 42.1
   * - static IR drop, worst rail (estimate)
     - 1.55% (10.8 mV)
     - 1.56% (10.9 mV)
   * - scan enable, worst setup slack at SS (ps)
     - +6205.3
     - +6403.2
   * - edge report
     - fails, 24 layers up to 0.023 um beyond
     - passes, closest non-pin shape 0.031 um inside
   * - DRC in 66 of 330 windows
     - no marker beyond the stock classes
     - no marker beyond the stock classes (45,370 stock markers)

The clock power of release 1.0 comes from a ``--only power`` run on the 1.0 layout rebuilt here; every other 1.0
figure is R10's. Setup at SS gained 5 ps. The worst path still ends in the sharpening unit, now from
``u_demosaic.out_gradient[21]`` to ``u_sharpen.p1_weighted[1][18]``. Setup at TT and FF lost 31 and 24 ps, more
than the record's 2%: at both corners the worst path is a functional-mode path into a scan output, whose 500 ps
budget counts from the registers' mean clock arrival. In 1.0 it came from a patch-store register into
``scan_out[2]``; in 1.1 chain 1 ends at ``u_input.write_data[23]``, in the input unit at the north-west, and
reaches ``scan_out[1]`` on the south edge through seven repair buffers and inverters. The chains are stitched by
location after global placement, which the spares and the inset changed. These paths keep 231 ps at TT, and the
shift mode, in which the chains are used, is timed on its own (+814.3 ps at SS).

Utilization rose by 0.8 points: 0.25 from the core's 0.47% shrink, 0.48 from the spares' 148 um2 of cells and the
rest from hold cells. The 113 spare
flops on the core clock tree account for most of the 0.18 mW more clock power and 0.14 mW more sequential
power, against the specification's estimate of about 0.2 mW. Hold repair placed 200 more cells, and repair chose
SLVT cells 667 more times; neither was traced further, and every slack stays positive. ``runs/signoff.csv`` now
holds R11's figures.

Digests
-------

``make digests`` gives the SHA-256 of the final DEF and GDS, with the stream's time stamps cleared, in
``runs/r11_digests.txt`` (written by that target):

.. code-block:: text

   e3be0bd4dcc362503bc989d127f21d95706eb54672346a2a3b3f03f3aa39dc87  ldc_final.def
   2104ad2870bc9896ad92538d947ab67534b7f55662121b54a49b255fd495cf5c  ldc_final.gds

A second fresh clone of 2783de0, built on the same machine with the same 8 threads, gave the same digests
(``make digests RELEASE_DIGESTS=runs/r11_digests.txt``: ``the rebuild gives the release's digests``). A metal-only
change therefore starts from a database that ``make eco`` rebuilds exactly. The thread count matters, since the
flow's placer and router are repeatable only at a fixed count.

Release run
-----------

``signoff run signoff/ldc.toml --release`` on the same layout, in the same clone after R11:

.. code-block:: text

   SIGNOFF PASS ldc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 24 minutes on 8 threads, ran every check that the plain run does, and passed ``record`` (17 of 17 figures)
against the figures that R11 had just written. report.json has ``release`` true and nothing left unrun, and no
row stands in ``signoff/pending``. The release run wrote into the same folder as R11 and so replaced R11's
reports; the figures above were read from R11's report before that.

Hand-off files of R11 (``make handoff``, ``build/flow/handoff/``):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``ldc.gds``
     - 82,381,958
   * - ``ldc.lef``
     - 99,601
   * - ``ldc.v``
     - 7,063,521
   * - ``ldc.spef``
     - 64,911,960
   * - ``ldc_ss.lib``
     - 729,543
   * - ``ldc_ff.lib``
     - 721,982
   * - ``ldc_func_ss.sdc``
     - 84,598
   * - ``ldc_func_ff.sdc``
     - 84,551
   * - ``ldc_shift_ss.sdc``
     - 84,767
   * - ``ldc_shift_ff.sdc``
     - 84,707
   * - ``ldc_pin_order.txt``
     - 12,181
   * - ``ldc_m7_blockage.txt``
     - 40,624

What was not checked
--------------------

* The DRC check ran the kit's deck on 66 of the die's 330 windows, the sign-off command's default, so the new
  edge was checked by the deck only where a window fell on it. Two more draws on the R11 layout
  (``--only drc --seed 2`` and ``--seed 3``, 66 windows each) also found no marker beyond the stock classes
  (45,031 and 45,588 stock markers). The command does not say where its windows lie, so their union and their
  share of the edge were not counted. The edge report covers every shape, but against the outline alone, not
  against a neighbour.
* No top-level run has placed anything against the block, so the keep-away in the integration notes rests on the
  layout and the kit's rules.
* No spare has been used. A metal-only change with them, its routing and its timing are untried.
* Power, the IR drop and every path through an SRAM rest on the kit's typical-only macro views and are estimates.
* ``make view-compare`` put each timing view within 0.4 ps of flat timing on every delay once derated, at both
  corners. The view's setup on ``ring_in_data[0]`` is 5.5 ps pessimistic at SS and 2.7 ps at FF (R10: 5.4 and
  2.7), which was not traced further.
