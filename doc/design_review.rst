Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and had only the requirements and
the plan. They worked concrete cases through it and reported the faults they could show. Every finding was fixed
in the plan before the specification was written, and no requirement was eased. The table keeps the result and
the test or run that covers each finding. Bench runs are the ``+test=`` runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A row window of lead 14 and lag 14 rows: output row 16 needs rows 1 to 32, which are 17 block rows, and
       block row 16 would overwrite block row 0 before row 17 is done. Input and output wait for each other.
     - serious
     - The window is specified in block rows with a margin for the row in flight (block specification, Row
       window): ``Hb(y) <= Lb(y-1) + 15`` and the input overwrites only below ``Lb(y-1)``.
     - bench ``window``; the pipeline Murphi model
   * - R2
     - ``rgb_ready`` seen only through a flop: when it falls under a valid beat, the beat is dropped or sent twice.
     - serious
     - ``rgb_ready`` drives the output register's hold mux and the FIFO pop directly.
     - bench ``backpressure`` (scoreboard for loss and duplication, hold check, and a stall of every stripe's
       last beat, with nothing queued behind it, which a copy whose ``rgb_valid`` follows the FIFO alone fails)
   * - R3
     - A full mesh is 663 ring words; staging it during a stripe needs 21,216 flops, and the ring cannot push back.
     - serious
     - Mesh writes only while idle and held; one staged word; a commit while closed is refused with status 2 and a
       sticky bit.
     - bench ``meshwrite``, with a commit right behind the previous one at two words that the stripe uses
   * - R4
     - A ring reset in mid-stripe, or ``raw_sos`` between two shadow writes, gives the next stripe defaults or a mix.
     - serious
     - An arm bit written last, cleared by the copy and by a ring reset; an unarmed start keeps the active set and
       flags it; handshake data is never cleared while the core samples it.
     - bench ``configs`` (unarmed and half-written starts), ``ring_reset``
   * - R5
     - With input writes first, a write burst alternates banks every cycle and stalls every new block column
       (about 1.80 to 1.85 pixels a cycle).
     - serious
     - The input writes from a four-beat buffer into banks that the lookup does not fill, and claims a bank only
       when the buffer is full.
     - cycle model figure; bench ``workload`` figure against the 1.8 limit
   * - R6
     - Width 256, R displaced by +1.5 px at pair (254, 255): the source needs column 256, which wraps to block
       column 0.
     - serious
     - Clamps per colour lattice to the first and last same-colour column and row of the stripe.
     - bench ``widths`` (all four edges, widths 16 and 256); model self-test
   * - R7
     - A 4000 x 3000 frame with 2% barrel distortion needs +30 to -30 rows; a fixed window of about +-13 rows
       clamps 1285 of 3000 rows of an edge stripe.
     - serious
     - The window follows per-row bounds from the mesh's vertical interpolation.
     - bench ``tallmesh``
   * - R8
     - M7 power straps on the tracks that the top owns; keeping them off leaves M6 and M8 unconnected.
     - serious
     - 0.032 um M7 straps with single cuts on the block's own tracks (k mod 3 = 1 or 2).
     - M7 reservation script on the routed database; sign-off ``ir``
   * - R9
     - Choosing the entry count by size alone can land on 8 entries, where a cycle model gave 1.78 pixels a cycle.
     - serious
     - The entry count is the planned 12, set by function. The cycle model gives the same figure at 8 to 16
       entries, and the RTL the same cycles at 8, 12 and 16 on the workload and over the frame's bands.
     - cycle model table; bench ``workload``; ``make stripe-rate`` at 8, 12 and 16 entries (run R18)
   * - L1
     - An entry replaced while a pair looked up earlier still has to read it.
     - minor
     - None needed: a fill chosen at t lands at the end of t+2, and every earlier pair reads by then.
     - RTL assertions in the patch file; the pipeline Murphi model; bench ``conflicts``, whose ``lookup`` and
       ``victim_in_flight`` cases take entries again while their earlier fill is in flight (cover count, and the
       run fails at zero; count and spacing in the block specification, section Verification)
   * - L2
     - A phase of 31.5/32 or more rounds to 32 and must carry into the integer position.
     - minor
     - The lattice position is rounded as one number before it is split (block specification, Source position).
     - model self-test; every bench run
   * - L3
     - Tags modulo 64 alias the next stripe's rows.
     - minor
     - Every entry is invalidated at stripe end, and entries that leave the window at each row start.
     - bench ``conflicts``, whose ``lookup`` case ends with eight short stripes that share tags with the
       stripe before, and ``widths``; both fail on a copy without the invalidation at stripe end (bench
       probes), while ``configs`` passes on it
   * - L4
     - The last rows and the demosaic's two-row delay need an end condition.
     - minor
     - Two padding rows; the next stripe's first beat waits for the last pair to pass the sample read.
     - bench ``workload``, ``configs``
   * - L5
     - About 1,600 hold buffers at the SRAM inputs were missing from the cell estimate.
     - minor
     - Counted in the estimate; channels sized for them.
     - placement and routing runs (runs/)
   * - L6
     - The lookup's own stall is inside the one-cycle loop.
     - minor
     - The front stages see the stall registered through a two-entry skid buffer.
     - placed timing (runs/)
   * - L7
     - At R0 the read pins are on the lower half of the pin edge, far from the patch file.
     - minor
     - Banks at R180 and MX.
     - floorplan check script

Second review
-------------

A second reading of the plan and the requirements gave six cases, found by reading alone. Each now has a directed
test, an assertion or a model check. Cases S3 and S4 were run on the RTL before their fix and failed there. The
table keeps the cases that held for the plan, with what the specification already did about them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An edge stripe with +30 px of horizontal displacement: about 30 columns at its right edge take clamped
       sources and repeat one sample, and overlapping the stripes does not help, because the block emits every
       column it takes in.
     - serious
     - An output range per stripe (``OUTPUT`` register). The pipe walks the range with one pair of margin on
       each side and emits only the range, so stripes overlap by the displacement and the margin.
     - bench ``workload`` (overlapping stripes, figure against 1.8), ``configs`` and ``widths`` (inner ranges,
       ranges at the stripe edge, limited illegal values); model self-test
   * - S2
     - A bottom displacement beyond -32 rows: the last output row's window holds back the stripe's last block
       rows, and the input waits for ever.
     - serious
     - Already in the specification: once the padding reaches the lookup, the input writes its remaining block
       rows without the limit (section Row window).
     - bench ``tallmesh`` (bottom stripe to -39 rows, five block rows held back until the padding)
   * - S3
     - Shadow registers written after ``ARM``: a stripe start between two of the writes takes half of the new
       set. The part about a ring reset did not hold, since the held set lives in the ring domain and a ring
       reset blocks decisions.
     - serious
     - A shadow write while ``ARM`` is set is refused with status 2 and sets ``SHADOW_WRITE_ERROR``.
     - bench ``configs`` (writes while armed), ``ring_reset``
   * - S4
     - A mesh commit taken while the core starts a stripe. As written (``HOLD`` clear) it did not hold: such a
       commit is refused. A fast clear and set of ``HOLD`` did open mesh writes on the core's old answer while
       the core took a first beat in the gap.
     - serious
     - ``HOLD`` crosses as a four-phase request and answer (section Clocks, resets and test).
     - bench ``meshwrite`` (``HOLD`` cleared and set again with a first beat offered, then a commit)
   * - S5
     - Padding rows that fetch the mirrored source rows after the input has overwritten them.
     - serious
     - Already in the specification: the demosaic mirrors the padding rows from its row store and padding pairs
       fetch nothing.
     - bench ``tallmesh`` (bottom stripe to -39 rows)
   * - S6
     - The start rule on a fractional ``s_max`` while the phase rounds up: a fill of a block row that is not yet
       written, kept in the patch file as stale data.
     - minor
     - Already in the specification: the bound uses the displacement rounded up to whole rows, which the
       rounded position never passes, and every fill is clamped to ``Hb(y)``.
     - assertion ``fill_row_written`` in the patch file; bound check in the reference model

Change review
-------------

The request for ``OUTPUT_RANGE_ERROR`` on the spares of release 1.1 was read before work began, against the
interface specification, the ring node's RTL and this specification's sections on scan and spare cells, by a
reader with no part in it. It held five faults, each fixed in the request before the change was made. The
``range_error`` cases run at the start of the bench run ``test=widths,range_error``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A ``CONTROL`` write header goes out with status 1 and is followed by another header, so the write never
       executes. A bit set from the status would report a write that did not happen.
     - serious
     - The bit is set in the cycle in which the write executes, when its data word arrives.
     - bench ``range_error`` case: a ``CONTROL`` header followed by a header sets nothing
   * - C2
     - ``WIDTH`` 64, ``OUT_START`` 49, ``OUT_WIDTH`` 16 sum to 65 pixels, yet the output is columns 48 to 63 and
       nothing is cut.
     - serious
     - The test is ``(OUT_START >> 1) + (OUT_WIDTH >> 1) > (WIDTH >> 1)``, in column pairs; outside the legal
       ranges the bit follows that sum alone.
     - bench ``range_error`` cases: one pair over sets, exactly ``WIDTH`` does not; model self-test
   * - C3
     - An event against a clear of bit 5 in one cycle. Both are frame executions and a frame takes two words, so
       they never meet.
     - serious
     - Interface specification, section Where requests meet, says so. A mutant that reverses bit 5's priority
       cannot be told apart and is listed as such if it is drawn.
     - bench ``range_error`` case: a clear, then an event in the next frame
   * - C4
     - The new flop on the nearest ``ring_clk`` leaf but between two chain-0 flops of another leaf: a scan link
       across leaves needed a hold cell on earlier layouts, and the spares hold none. The new sink also moves its
       leaf's arrival.
     - serious
     - Leaf and chain place chosen together: the flop takes the leaf of two consecutive chain-0 flops and goes
       between them. Every path on that leaf is timed in both modes at SS and FF.
     - sign-off timing of release 1.2 (run R12) on leaf ``clknet_leaf_13_ring_clk``; scan shift simulation
   * - C5
     - A used spare keeps its ``spare_g*`` name, so a top that removes spares by that pattern removes the new bit
       and breaks ``scan_out[0]``. SDFH inverts, so chain 0's inversion parity changes too.
     - serious
     - The integration notes list the used and the unused spares by name, withdraw the rule on removing spares by
       name, and give chain 0's length and inversion count.
     - scan shift simulation of chain 0 (run R12); integration notes, section Spare cells

Change review of release 1.3
----------------------------

The request for the all-layer spin of release 1.3, which folds ``OUTPUT_RANGE_ERROR`` into the RTL and recovers
standard-cell energy, was read before work began against the requirements, this specification, the README, the
run record of release 1.2, the sign-off configurations and the locked testbench, by a reader with no part in it.
It held five faults, each fixed in the request before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A bound on average power is met by a slower or idler pipe: a wake-up bubble per row stretches the
       76,328-cycle workload, and the same energy then reads lower as power.
     - serious
     - The bound is on the standard-cell energy of the workload, ``workload_energy_nj`` less the SRAMs'
       ``macro_power_mw`` over ``workload_ns``, and a second goal holds ``bench_cycles`` at or below 1.2's 76,328.
       The power of the streaming interval alone is reported beside it.
     - sign-off goals ``std_cell_energy_nj`` and ``bench_cycles`` in run R13; ``make stream-power``
   * - P2
     - A goal missed after three attempts stays pending, the run ends open, and the only road to a pass is to move
       the bound.
     - serious
     - The bound never moves. A miss stays in ``signoff/pending`` beside the best figure, the run is not
       released and the README says what is not signed off.
     - run R13 and the README's release table
   * - P3
     - After the fold-in, ``make release-1.2`` at the head rebuilds "1.1" from the new RTL, and a start made by this
       tree's own floorplan would compare 1.3's pins with themselves.
     - serious
     - The start of ``[frozen]`` is the final DEF of 1.2, built by 1.2's own ``make release-1.2`` in a worktree of
       cc7f831 and checked against its digests (``make start-1.2``). The 1.2 legs of CI and sign-off are retired.
     - sign-off ``frozen`` in run R13, with that start
   * - P4
     - A mutant that only holds a new gate's enable open changes no output and can survive, the locked bench
       cannot gain a test, and a flop whose new gate is shut during its synchronous reset shows only after layout.
     - serious
     - Each RTL change ran coverage, mutants and the four-state reset check before any layout; every new gate is
       open while the core reset is asserted; a change whose draw left a new survivor was weighed and left out.
     - per-change runs in the run record of R13 (section RTL changes); gate-level runs and reset check in R13
   * - P5
     - A new multicycle or false path both forbidden and allowed would change the hand-off SDCs and the recorded
       exception counts.
     - serious
     - No new timing exception in 1.3.
     - sign-off ``exceptions`` in run R13: 15 exceptions, as in 1.2, and the excepted endpoints compared with 1.2's
       932

Bench review of release 1.3
---------------------------

The bench of release 1.3, the decoded vectors of its twelve cases (armed stripes and mesh words) and the RTL were
read for values, geometry and interleavings that no run exercises, by a reader with no part in the bench. Nothing
was simulated in that review. We checked each finding against the decoded 1.3 vectors, and each held. Release
1.3.1 closes them with the RTL and layout of 1.3. Every fix planted the bug that the finding names in a copy of
the RTL (``tb/probes.tsv``, ``make bench-probes``), and the run named below failed on it while the 1.3 vectors
passed (run R15).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Every X0 is a multiple of 4, so no walk starts on an odd column and no ``CELL`` 3 walk starts on a mesh
       column. ``site_last_pixel`` stuck at 0, or a start weight of 256 read as 0, passes every run, while the
       first stripe of a real frame (X0 = 0, reset ``CELL``) takes that weight.
     - serious
     - ``narrow`` gains four stripes with odd walk starts, one per ``CELL``, and a ``CELL`` 3 stripe at X0 = 0;
       ``window`` gains three stripes at odd X0 and Y0 on cells of 32, 64 and 128 pixels. The branch coverage of
       the stepper's odd-site path and the start pass's weight-256 arm, missed in 1.3, is now reached.
     - bench ``widths`` and ``window``; probes ``last_pixel_stuck_0``, ``weight_256_as_0``
   * - B2
     - The tallest stripe has 256 rows, so ``HEIGHT`` bits 9 to 11 are never set and the row and beat counters
       never use their high bits. Bit 8 of the input's row counter stuck at 0, or a row compare narrowed to
       8 bits, passes.
     - serious
     - ``tallmesh`` gains a 172 x 3072 stripe at ``CELL`` 3 (the largest height that ``Y0 + HEIGHT <= 3072``
       allows, 66,048 beats) and a 16 x 646 stripe, so every ``HEIGHT`` bit is set; ``window`` gains a 16-pixel
       stripe of 2,200 rows. The bench's raw beat store grows to 131,072 beats.
     - bench ``tallmesh`` and ``window``; probes ``input_row_bit8_stuck_0``, ``row_gate_compare_8_bits``
   * - B3
     - Red gains stay at or below 0x1C0 and blue at or below 0x200, so red bits 1, 3 and 9 to 11 and blue bits 0, 2,
       10 and 11 are never 1, and only one green stripe scales a value above 8,191. A red gain bit 9 stuck at 0, or
       an upper gain digit cut to three bits, passes, on the multiplier of R13's worst setup path.
     - serious
     - The three armed stripes of ``configs`` take odd gains that set every bit of each channel, up to 0xC05
       (red), 0xA01 (green) and 0x885 (blue), with values above 8,191 in every channel.
     - bench ``configs`` and ``reset_handover``; probes ``gain_red_bit9_stuck``, ``gain_red_digit_3bit``,
       ``gain_blue_bit0_stuck``
   * - B4
     - Large displacements stand only at ``CELL`` 0, so at ``CELL`` 2 and 3 the mesh unit's interpolated value,
       column difference, start products and stepping accumulator stay 3 to 6 bits short of what legal fields
       need. A retiming that cuts any of them by a bit passes.
     - serious
     - ``widths`` gains 256-wide stripes at ``CELL`` 2 and 3 that start on a mesh column whose x fields are
       +127.996 px beside a column of -128 px. Each width is reached, except the high product's top bit, which no
       legal mesh needs.
     - bench ``widths``; probes ``accumulator_32_bits``, ``interpolated_23_bits``, ``difference_24_bits``,
       ``high_product_28_bits``
   * - B5
     - Only the back-pressure and core reset runs lower ``rgb_ready``, both on the small case with the full output
       range, so no margin pair ever meets zero credits. A credit hold that lets the first pair after a margin
       pair pass at zero credits overwrites an output FIFO entry unseen.
     - serious
     - The small case's stripes cut their output ranges on both ends and on one end, and its red and blue
       sources stand apart from green so fills stall densely. The core reset run's ``rgb_ready`` falls from 80%
       to 50%, so that its reset still lands with the output FIFO holding beats.
     - bench ``backpressure`` and ``core_reset``; probes ``credit_after_margin``, ``credit_after_margin_reset``
   * - B6
     - The run record of 1.3 says that inverting bit 0 of the blue low product in the sharpening unit's first stage
       cannot be seen because every blue gain is even. In ``((high << 6) + low + 128) >> 8`` the other addends have
       bits 5:0 at zero, so bits 5:0 of ``low`` never carry into the kept bits: the mutant is equivalent under any
       gain, and the stage gates were dropped for it.
     - serious
     - The block specification (sections Power and Mutant survivors) and the run record of R13 (section Correction)
       give the argument. A sweep of every 12-bit sample against every 12-bit gain changed no result with any of
       bits 0 to 5 of ``low`` inverted. The stage gates return at the next all-layer spin, not in 1.3.1, which
       keeps 1.3's RTL.
     - the specification's argument and the sweep; no run can catch an equivalent mutant

Change review of the 1.2 GHz grade
----------------------------------

The request for release 1.4, the 1.2 GHz grade on a layout pin-compatible with 1.3, was read before work began
against the requirements, this specification, both limits files, the timing study R14, the constraints, the
sign-off configuration, the hand-off SDC scripts and the integration notes, by a reader with no part in it. Nothing
was run in that review. It held five faults, each fixed in the request before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With the sharpening stage gates in, sign-off's own mutant draw lands on bit 0 of the blue low product,
       which is equivalent (B6), so the draw falls to 25 of 30 against a bar of 26 and no test can help.
     - serious
     - The stage gates stay out of 1.4 and stay listed with this reason. Release 1.4 changes no RTL.
     - sign-off ``mutants`` in both R16 runs
   * - G2
     - The 1.0 GHz grade on the new layout fails its record check against R13's rows, a run whose constraints
       stayed at 833 ps passes the 1.0 GHz limits, and the energy bound of 1.3 was replaced without a word.
     - serious
     - One layout serves both grades and ``make signoff`` signs off both. The first run records both
       configurations, each configuration pins its period with a goal on ``period_ns``, and the energy bound of
       1,155.9 nJ (1.10 times R13) is stated as release 1.4's in both configurations.
     - both verdicts, ``record`` and the goals ``period_ns`` and ``std_cell_energy_nj`` in run R16
   * - G3
     - The block draws about a fifth more at 1.2 GHz, so its own static drop rises, and a top grid sized for the
       1.0 GHz share would take the sum past 3%.
     - moderate
     - The integration notes give each grade's block drop and the share of the 3% that it leaves to the top.
     - sign-off ``ir`` in both R16 runs; the grade table of the integration notes
   * - G4
     - The hand-off SDC check counted clocks and port delays only, so a 1.2 GHz file left at 1000 ps, with 1000 ps
       crossing and ``rst_n`` bounds, passed and the top would time 1.4 at 1.0 GHz.
     - serious
     - The check compares each file's ``clk`` period and one-period bounds with its grade's period, and its port
       budgets with the constraints that sign-off read for its grade, mode and corner.
     - ``make signoff-scripts`` (hand-off grade check) in run R16; its self-test fails on a 1.2 GHz file
       written with the period left at 1000 ps
   * - G5
     - The scan ports' 500 ps functional budget was the only one that failed anywhere in the study (at placement,
       on ideal clocks) and was locked without a stated decision.
     - moderate
     - The budget stays, so that the top's constraints are the same at both grades, and it is met by ending each
       chain near its port, not by an exception (block specification, section Speed grades).
     - the scan port class among R16's worst paths by class

Change review of the compact derivative
---------------------------------------

The request for release 2.0, the compact derivative at 1.0 GHz with 1.4's ports in 80% of its die, was read before
work began against the requirements, this specification, the locked limits, the floorplan, pin, power-grid and
spare scripts, the sign-off configurations, the CI script and the records of R16, by a reader with no part in it.
Nothing was run in that review. It held five faults, each fixed in the request before the work.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The block's own 6 ps of FF hold beyond the uncertainty was checked by nothing: sign-off's ``slack`` passes
       any hold slack of zero or more and ``record`` allows 2% of the period, so the hold trim at 8 ps, which read
       +5.7 ps at sign-off, would have passed every configuration.
     - serious
     - A goal ``hold_slack_ns`` at least 0.006 in ``signoff/ldc_block.toml``, which every configuration includes,
       with its reason.
     - ``goals`` in run R17, all three configurations
   * - K2
     - ``scripts/drc_windows.py`` fixed a grid of 22 x 15 windows, 1.4's; on the derivative's die the check's
       windows are 20 x 13, and the fixed grid leaves columns and rows unreachable and merges edge windows.
     - moderate
     - The grid follows from the DEF's die, in as many equal windows as whole 10 um windows need, and each clip is
       placed on the window that holds its vias, which must fit that window with the clip's margin or the count
       stops. On 1.4's fourteen draws the count is 220 of 330, not 209: the old count, from the centre of each
       clip's V1 extent or of its whole extent, put 11 clips on a neighbour, so that some draws showed 64 or 65
       windows where the check draws 66.
     - ``make drc-windows`` on 1.4's fourteen draws and on the derivative's draws in R17; its self-test fails on a
       12 um grid
   * - K3
     - 1.4's spare pitches give 11 x 9 grid points on the new core and about 1.6% of the cells.
     - moderate
     - The share and the reach are the rules; the pitches are derived again (13 x 10 points) and the derivation is
       in this specification (section Compact derivative, Spare cells).
     - the spare report on the derivative in R17
   * - K4
     - The local density above the SRAM band was worked from the synthesized area, not from the routed one.
     - moderate
     - The request gives the routed figure (about 3,240 um2 in the strip above the west half, 81%), and the
       floorplan was designed from it: the mesh SRAM left the band so that the patch file has the full height east
       of the banks.
     - the record of floorplan trials (section Compact derivative, Floorplan trials)
   * - K5
     - CI was already above its aim of about 20 minutes with one layout, and a second synthesis, placement, early
       run and equivalence proof cannot bring it under that.
     - moderate
     - The stages are timed and run side by side: the bench group and the two layouts' flows together, then the
       vectors. The README quotes the time by stage with its commit and lists CI open if above 20 minutes.
     - the README's CI figures: 590 s in all at 1441b81 and 764 s at 50e922a, each beside other runs, the two flows
       setting the time
