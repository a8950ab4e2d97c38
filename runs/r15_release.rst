R15: release 1.3.1, a stronger bench on the layout of 1.3
=========================================================

Release 1.3.1 keeps the RTL, constraints and flow of release 1.3 and replaces its bench with the one that the
bench review of release 1.3 and eight seeded mutant draws asked for (design review, cases B1 to B6; the bench's
own record is ``r15_bench.rst``). The layout must come out as 1.3's, byte for byte.

R15 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 3c073b8 with an empty build folder and an
empty home folder, on 8 threads, on a machine shared with other runs. It rebuilt release 1.2 at cc7f831 for the
frozen check (``make start-1.2``, which gave 1.2's digests), built the layout from synthesis to GDS and ran every
sign-off check:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ldc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every project script then passed on the final layout and its hand-off views (README, section Status), and so did
the comparison of the timing views with flat timing.
The final DEF and GDS have the digests of ``r13_digests.txt``:

.. code-block:: text

   8854227b30953c5ae664d764be31391ac067410551727f50223d3b410b86831c  ldc_final.def
   44d41df00c938ccfaf9c3352602bc0627fddadaf4160aafde8a42a5999538e00  ldc_final.gds

So every layout figure is R13's, and sign-off's figures came out the same to the last digit (setup +72.6 ps,
hold +8.7 ps at FF, 15 exceptions on 932 endpoints, 1,050.8 nJ of standard-cell energy in 76,328 cycles, 56.0 mW).
``runs/signoff.csv`` was written again by ``--record`` and did not change.

A first attempt of the same run stopped when the machine's disk filled during the coverage build
(``No space left on device``); nothing of it is used here. The disk was cleared of old build folders, and the run
was started again from an empty clone.

The bench on the netlists
-------------------------

Sign-off's ``gatesim`` ran every one of the twelve runs, with the new vectors, on the synthesized and the final
netlist from three random starts and from all ones, and all 24 items passed. The new vectors make the runs
longer: the ``tallmesh`` run takes 144,980 cycles with its 3,072-row stripe and the ``window`` run 95,792 cycles,
against 76,328 for the workload, which stays as it was. The twelve runs took 22.7 s in Verilator on the loaded
machine (``make bench`` at 3c073b8), under the 40 s that the bench allows. ``bench`` passed all twelve runs, and
``coverage`` reached every line and every branch (1,455 lines and 454 branches), against 450 branches in 1.3.

Sign-off's own mutant draw caught 26 of 30 over all modules and 19 of 20 in control logic, as in 1.3. Its five
survivors are those of 1.3 and none of them can be caught by a check that follows the specifications: one is
equivalent, three change no port in any cycle, and one changes only the victim order and with it the cycle timing
(block specification, section Mutant survivors). The eight seeded draws caught 222 of 240 and 153 of 160 on the new
bench, against 219 and 150 on the old (``r15_bench.rst``).

Release run
-----------

Then ``signoff run signoff/ldc.toml --release`` ran in a folder of its own on the same layout:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS ldc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``report.json`` has ``release`` true and nothing left unrun.

DRC windows
-----------

The DRC check runs the kit's deck on 66 of the die's 330 windows. Eight more seeded draws, seeds 19 to 26
(``signoff run signoff/ldc.toml --only drc --seed N``, each in its own folder), ran on R13's final GDS, whose
digest R15's equals, and all passed with no marker beyond the 12 rule classes that stock blocks break. Counted from
the window clips that each draw writes (the V1 extent of each clip on a 22 x 15 grid), the 18 draws of R13 and
R15 have seen 206 of the 330 windows, against 183 after R13's ten:

.. list-table::
   :header-rows: 1

   * - Draws
     - Windows seen, cumulative
   * - R13's own draw and its release run
     - 66
   * - seeds 11 to 18 (R13)
     - 183
   * - seeds 19 to 22
     - 195
   * - seeds 23 to 26
     - 206

The seeds now add only a few windows each. Of the 124 never seen, 76 lie mostly over the SRAMs, whose layout is a
black box of LEF pins in this kit, and 48 over standard-cell rows, most along the north-east corner and the south
edge east of the SRAMs.

Not checked or left open
------------------------

* The survivors of the seeded draws that can change a port are misses: seven change only the cycle timing (the
  victim order and four others), two need a ring reset between a mesh commit and the core's take of the word,
  which no run tries, and one was not classified (``r15_bench.rst``).
* 124 of the 330 DRC windows were not seen by any draw.
* The ``rtl`` check rests 443 of 36,606 compare points on random runs, as in R13.
