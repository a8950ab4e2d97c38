R19: sign-off with the recovery test's faults
=============================================

``make signoff`` from a clean clone of commit 66d3bf8 with an empty build folder and an empty home folder, on the
machine's 15 cores, after the sign-off configurations gained the two faults of the recovery test
(``tests/faults/``). The RTL, the bench, the constraints and the flow are R18's. The run rebuilt release 1.3 at
5d05d2c for the frozen check, built both layouts from synthesis to GDS, ran the three configurations side by side,
then every project script and ``make view-compare`` on both layouts. It took 71 minutes and ended with exit 0.

Verdicts
--------

::

    SIGNOFF PASS ldc_1200: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ldc: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS ldc_compact: 31 passed; not applicable: antenna, rebuilt, levels

R18 reported ``faults`` and ``record`` as not applicable (29 passed). Here ``faults`` passes in each configuration:

::

    PASS  faults       2 of 2 items passed, 1 s
            note: the project is over 3 GB, so its copies lack 158 built files of over 1 MB; a fault's needs = [paths] adds some

Both items printed ``the command exited with 2 and printed 'RECOVERY FAIL'``: ``make recovery`` failed in the copy
with the quiet-cycle compare inverted, and in the copy with 64 quiet cycles. The recovery test reads no built
file, so the files that the copies lack do not bear on it. ``record`` passed 20 items on ``ldc_1200`` and 19 on
``ldc`` and ``ldc_compact`` against R18's rows of ``runs/signoff.csv``, which were not rewritten.

Figures
-------

Every figure equals R18's:

* 1.5 at 833 ps: setup +24.0 ps, FF hold +9.0 ps, 65.168 mW, 1,021.2 nJ.
* 1.5 at 1000 ps: setup +191.0 ps, 55.336 mW, 1,015.7 nJ.
* 2.1: setup +56.0 ps, FF hold +9.5 ps, 55.41 mW, 1,022.1 nJ.
* All three: ``bench_cycles`` 76,328 and the sustained figure 1.937.

Mutants were 26 of 30 caught over all modules and 19 of 20 in control logic, with one proved equivalent, in each
configuration.

Both layouts give R18's digests:

* ``make digests RELEASE_DIGESTS=runs/r18_digests.txt``
* ``make digests LAYOUT=compact RELEASE_DIGESTS=runs/r18_compact_digests.txt``

Each printed ``the rebuild gives the release's digests``. The project scripts printed the same pass lines as in
R18 on both layouts: scan shift, four-state reset on RTL and netlist, SLVT share, M7 reservation, pin order, scan
enable, hand-off SDCs and grades, edge, spare cells and the floorplan check.

Not run here: release runs (``--release``), seeded DRC draws and ``make stripe-rate``. Their R18 results stand for
the same layouts and RTL.
