Block specification
===================

``ldc`` is one lens-correction and demosaic pipe of the camera ISP, hardened flat in ASAP7 for 1.0 GHz at
SS, 0.63 V and 100 C. Raw Bayer blocks arrive on the west edge in vertical stripes up to 256 pixels wide. They
are held in a 32-row line buffer, resampled through a displacement mesh by two bilinear resamplers, demosaiced,
scaled by channel gains and sharpened, and leave as RGB pixel pairs on the east edge. A 250 MHz register ring
on the north edge configures the block. Ports and registers are in the interface specification.

Function
--------

This section defines every output pixel. The reference model (``model/ldc_model.py``) implements it bit for
bit. All operations are on integers. ``>>`` is an arithmetic shift (rounding toward minus infinity),
``sat12(v)`` limits ``v`` to 0..4095, and ``clamp(v, a, b)`` limits ``v`` to a..b.

Stripe and image coordinates
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A stripe has width W and height H. Stripe pixel (x, y) is image pixel (X, Y) = (X0 + x, Y0 + y). The input
mosaic ``in(x, y)`` is the stripe as received. The colour of stripe pixel (x, y) follows ``BAYER`` at
(x mod 2, y mod 2). Output sites are processed in pairs (x, x+1) with x even, left to right and row by row.

The stripe emits only its output range, columns ``2*first`` to ``2*end - 1`` (interface specification, section
Output range). The corrected mosaic below is computed over the walk, columns ``a = 2*wf`` to ``b = 2*we - 1``,
where ``wf = first - 1`` when ``first > 0`` and ``wf = first`` otherwise, and ``we = end + 1`` when
``end < W/2`` and ``we = end`` otherwise. The one pair of margin on each side gives the 5x5 window of every
output pixel real neighbours, unless the walk's edge is also the stripe's. Stripes of a frame therefore overlap
by the largest horizontal displacement plus two columns on each side, and no output column depends on a
clamped source that an overlapping stripe holds.

Mesh interpolation
^^^^^^^^^^^^^^^^^^

The mesh has points (i, j), i = 0..16 and j = 0..12, at image pixel (i*S, j*S) with S = 2^k and
k = 5 + ``CELL``. ``M_f[j][i]`` is field f (one of Rx, Ry, Gx, Gy, Bx, By) of word 17*j + i. For image pixel
(X, Y), with ``mx = X >> k``, ``fx = X - mx*S``, ``my = Y >> k`` and ``fy = Y - my*S``:

* vertical interpolation: ``V_f(i) = M_f[my][i] * (S - fy) + M_f[my+1][i] * fy``
* horizontal interpolation: ``D_f = V_f(mx) * (S - fx) + V_f(mx+1) * fx``
* displacement in 1/256 pixel: ``d_f = (D_f + 2^(2k-1)) >> 2k``

Both products are exact, so stepping ``D_f`` along a row by ``V_f(mx+1) - V_f(mx)`` a pixel, and reloading
at each mesh column, gives the same value as the direct formula. The hardware steps incrementally.

Source position and phases
^^^^^^^^^^^^^^^^^^^^^^^^^^

An output site (x, y) of colour c (R, G or B; both greens use G) takes its value from the input samples of its
own colour lattice, which are at pixels (2i + ox, 2j + oy) with ox = x mod 2 and oy = y mod 2. Gr and Gb are two
separate lattices.

* source position in 1/256 pixel: ``sx = 256*x + d_cx``, ``sy = 256*y + d_cy``
* lattice position in 1/32 lattice step, rounded half up: ``u = (sx - 256*ox + 8) >> 4``,
  ``v = (sy - 256*oy + 8) >> 4``
* integer parts and phases: ``i0 = u >> 5``, ``px = u & 31``, ``j0 = v >> 5``, ``py = v & 31``

A phase that rounds up to 32 carries into the integer part by construction.

Clamps
^^^^^^

* columns: ``ia = clamp(i0, 0, W/2 - 1)``, ``ib = clamp(i0 + 1, 0, W/2 - 1)``
* rows: ``ja = clamp(j0, Lb(y), Hb(y))``, ``jb = clamp(j0 + 1, Lb(y), Hb(y))``

The row index j of a lattice is also the block row of its pixels. ``Lb`` and ``Hb`` are the row window of
output row y (section Row window), always inside 0..H/2 - 1. A neighbour beyond the first or last column or row of
its colour therefore takes the nearest one inside, and no block outside the stripe is ever fetched.
``WINDOW_CLAMP`` is set when, for some site, ``clamp(j, 0, H/2 - 1)`` differs from the window clamp of j, for
j = j0 or j0 + 1.

Bilinear resampling
^^^^^^^^^^^^^^^^^^^

With ``p00 = in(2*ia + ox, 2*ja + oy)``, ``p01 = in(2*ib + ox, 2*ja + oy)``, ``p10 = in(2*ia + ox, 2*jb + oy)``
and ``p11 = in(2*ib + ox, 2*jb + oy)``:

* ``top = p00 * (32 - px) + p01 * px``
* ``bottom = p10 * (32 - px) + p11 * px``
* ``m(x, y) = (top * (32 - py) + bottom * py + 512) >> 10``

The result ``m`` is the corrected Bayer mosaic, with the colour pattern of the input.

Demosaic
^^^^^^^^

The mosaic is extended by mirroring, two pixels on each side, about the walk's first and last column and the
stripe's first and last row: ``m(a-1, y) = m(a+1, y)``, ``m(a-2, y) = m(a+2, y)``, ``m(b+1, y) = m(b-1, y)``,
``m(b+2, y) = m(b-2, y)``, and the same for rows about 0 and H - 1. Below, ``m(a, b)`` is relative to the site and ``C = m(0, 0)``.

At a red or blue site (colour K, other chroma K'):

* ``gh = |m(-1,0) - m(1,0)| + |2C - m(-2,0) - m(2,0)|``
* ``gv = |m(0,-1) - m(0,1)| + |2C - m(0,-2) - m(0,2)|``
* ``nh = 2*(m(-1,0) + m(1,0)) + 2C - m(-2,0) - m(2,0)``
* ``nv = 2*(m(0,-1) + m(0,1)) + 2C - m(0,-2) - m(0,2)``
* ``n = 2*nh`` if ``gh < gv``, ``2*nv`` if ``gv < gh``, else ``nh + nv``
* ``G = sat12((n + 4) >> 3)``, ``K = C``
* ``K' = (m(-1,-1) + m(1,-1) + m(-1,1) + m(1,1) + 2) >> 2``

At a green site, whose horizontal neighbours have colour Kh and vertical neighbours colour Kv:

* ``Kh = sat12((2*(m(-1,0) + m(1,0)) + 2C - m(-2,0) - m(2,0) + 2) >> 2)``
* ``Kv = sat12((2*(m(0,-1) + m(0,1)) + 2C - m(0,-2) - m(0,2) + 2) >> 2)``
* ``G = C``

Gains
^^^^^

``R1 = (R * GAIN_R + 128) >> 8``, and likewise ``G1`` and ``B1``. These are not limited yet.

Sharpening
^^^^^^^^^^

A green high-pass ``hp`` and a local gradient ``grad`` are taken from the same window:

* red or blue site: ``hp = 4*G - (m(-1,0) + m(1,0) + m(0,-1) + m(0,1))``, with G from the demosaic,
  and ``grad = |m(-1,0) - m(1,0)| + |m(0,-1) - m(0,1)|``
* green site: ``hp = 4*C - (m(-1,-1) + m(1,-1) + m(-1,1) + m(1,1))``, and
  ``grad = |m(-1,-1) - m(1,1)| + |m(1,-1) - m(-1,1)|``
* weight: ``w = min(grad >> 4, 16)``
* ``delta = (hp * w * GAIN + 2048) >> 12``, with ``GAIN`` from ``SHARPEN``
* output: ``R = sat12(R1 + delta)``, ``G = sat12(G1 + delta)``, ``B = sat12(B1 + delta)``

Row window
----------

The line buffer holds 16 block rows (32 rows) of the stripe. For each output row y the mesh unit computes the
lowest and highest block row that the row may read, ``Lb(y)`` and ``Hb(y)``, before the row starts. With
``NB = H/2`` block rows in the stripe, and over the three channels c and the mesh columns of the walk,
i = ``(X0 + a) >> k`` .. ``((X0 + b) >> k) + 1``:

* ``vmin`` and ``vmax``: the least and greatest ``V_cy(i)`` at image row Y0 + y (section Mesh interpolation)
* ``lo = vmin >> (8 + k)`` and ``hi = -((-vmax) >> (8 + k))``, the displacement rounded down and up to rows
* ``s_lo = y + lo - 2`` and ``s_hi = y + hi + 2``, which cover both neighbour rows of every site
* ``b_lo = clamp(s_lo, 0, H - 1) >> 1`` and ``b_hi = clamp(s_hi, 0, H - 1) >> 1``
* ``Lb(y) = max(Lb(y-1), min(b_lo, Lb(y-1) + 15))``, with ``Lb(-1) = 0``
* ``Hb(y) = max(Lb(y), min(b_hi, Lb(y-1) + 15))``

Because ``hi`` is a whole number of rows, a source position rounded to the lattice never passes ``y + hi``, so the
lower neighbour row is at most ``y + hi`` and the upper one at most ``s_hi``, carry included. On the other side
the lowest neighbour row is at least ``y + lo - 1``, one row inside ``s_lo``. The reference model checks both
bounds on every site before the window clamp, and an assertion in the patch file checks that every fill reads a
block row that is written and not yet overwritten.

``Lb`` never decreases down the stripe, and ``Hb(y) - Lb(y-1)`` is at most 15. Output row y starts once the
input has written block row ``Hb(y)``. The input may write block row b, which overwrites block row b - 16, only
when ``b - 16 < Lb(y-1)``, where y is the row in lookup. These two rules cannot wait for each other: row y needs
block rows up to ``Lb(y-1) + 15`` at most, and the input may write exactly those. The pairs of row y - 1 that are
still in the pipeline read only block rows at or above ``Lb(y-1)``, and no earlier row is still reading, because
every row has at least eight pairs and the pipeline from lookup to sample read is four cycles long.

Once the last pair of row H - 1 has passed the lookup, the input writes its remaining block rows without the
limit. No output row reads them (every row reads at most up to ``Lb(y-1) + 15``), but the stripe must still take
all its beats. Without this rule a mesh whose ``Lb`` stays low at the stripe's bottom leaves the input waiting for
ever (seen in the cycle model on the ``tallmesh`` case, whose bottom stripe reaches -39 rows and leaves five block
rows to this rule). Because ``Lb(-1) = 0``, row 0 reads at most block row 15,
so a displacement of more than about +28 rows at a stripe's first row always clamps.

A row window written in pixel rows, with a fixed lead and lag, deadlocks at its largest setting (design review
R1) and cannot follow a barrel mesh (R7). The bound in block rows above is the one that holds.

Stripe end and padding
^^^^^^^^^^^^^^^^^^^^^^

After the stripe's last row, the mesh unit sends two rows of padding pairs through the pipeline. They need no
lookup; the demosaic replaces their samples by the mirrored rows H - 2 and H - 3 from its row store. The output of
row y is formed when row y + 2 enters the demosaic, so the padding rows carry out rows H - 2 and H - 1. The next
stripe's first beat is taken only after the last padding pair has passed the sample read, and every patch entry
is invalidated then (review L3, L4).

Pipeline
--------

The output side walks the stripe in pixel pairs. Everything after the lookup is a fixed-latency pipeline that
never stalls. Back-pressure reaches the lookup as credits from the output FIFO (32 beats), and a two-entry skid
buffer ahead of the lookup lets the front stages see the lookup's stall one cycle later, from a flop.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - site
     -
     - next pair (x, y) of the walk; two rows of padding pairs after the last row
   * - mesh
     -
     - stepping of the displacement fields, source position, phases with carry, clamps
   * - tags
     -
     - per site the 2 x 2 blocks that hold its four neighbours (2 or 4 blocks), merged over both sites (at most 8)
   * - lookup
     - t
     - compare with the tags, pick victims, claim banks, update tags; stall when a needed fill cannot issue
   * - fill request
     - t+1
     - bank address and enable at the SRAM pins
   * - bank read
     - t+2
     - 218 ps access; fill data into the entry at the end of the cycle
   * - sample read
     - t+3
     - eight 12-bit selects over the entries
   * - resample
     - t+4
     - samples registered at the resampler inputs, five cycles from lookup, hit or miss

Lookup rules
^^^^^^^^^^^^

* A block (br, bc) lives in bank ``{br[0], bc[0]}`` at address ``{br[3:1], bc[5:1]}``. Each bank does one input
  write or one fill a cycle.
* Every needed block that misses needs a fill. A fill issues only on a bank that the input has not claimed in this
  cycle, and one fill a bank, in the order of the pair's block list. Fills that can issue do so. If one cannot, the
  pair stalls and looks up again in the next cycle, when the issued blocks hit.
* Victims are entries that the pair in lookup does not hit, taken from a rotating pointer. No entry needs a pin for
  pairs further on: a fill chosen at t is written at the end of t+2, and a pair looked up before t reads by t+2.
  An assertion in the patch file checks it.
* Tags hold the block column and the block row modulo 64. Entries whose row leaves the window are invalidated at
  each row start, and every entry once the stripe's last pair passes the sample read.
* A row's first pair waits until block row ``Hb(y)`` is written. A pair that makes output waits for a credit.
* The row in lookup is the row whose pairs look up next. It advances when the previous row's last pair leaves
  the lookup, and the window's invalidation takes effect in the cycle the new row's first pair is looked up,
  before its compare.
* Fills of one pair issue in the order site 0 before site 1, and within a site upper left, upper right, lower left,
  lower right. An entry may be chosen as a victim again while its earlier fill is still on its way: fills land in
  issue order, one cycle apart, and each pair reads the fill it was given.
* The tag's row modulus must be at least 2 x 16 - 1 = 31, because ``Lb`` may climb 15 block rows in one output
  row. The modulus of 64 leaves room; the Murphi model fails at 2W - 2 and without the invalidation.

Bank sharing with the input
^^^^^^^^^^^^^^^^^^^^^^^^^^^

An input that writes first locks into step with the column fills and stalls every new block column during a
write burst (review R5). The input therefore writes from a four-beat buffer into a bank that the pair in lookup
does not fill, and claims a bank outright only when the buffer is full and its head beat may be written under the
row window. The claim comes from a flop, one cycle ahead, so the lookup sees it at the start of its cycle; a pair
whose fill needs that bank stalls. A claim for a beat that the window holds back would stall the pair that the
window waits for, for ever: the Murphi models found this case, and the claim rule above removes it.

Model checking
^^^^^^^^^^^^^^

The lookup, victim and fill protocol against the input writes and the row window was checked in two Murphi
models before the RTL (``model/murphi/``, run by ``make model``): one of the messages between the lookup, the fill
ports, the banks, the input and the row tracker, and one of the pipeline cycle by cycle with all its tables. They
check ownership, data, order and deadlock at the smallest sizes where requests collide (two or three entries, a
window of two or four block rows, one or two block columns, a two-beat buffer), and leave out the full sizes, output
credits, resets, configuration and arithmetic. They found the claim deadlock above and the bound on the tag modulus,
and confirmed that no entry needs a pin.

* Claim deadlock: on a scratch copy of the RTL whose input claims regardless of the window, the bench runs
  ``workload``, ``window`` and ``tallmesh`` each stop at the watchdog, so these runs hold the rule.
* Re-victim while a fill is in flight: a legal order, not a fault. The ``conflicts`` run reaches it in its
  ``lookup`` case and in the ``victim_in_flight`` case at its end, whose mesh stretches every channel so that most
  sites hold a stripe edge's blocks while near the centre both sites sweep about two block columns a pair
  (section Verification gives the count and how far apart the two choices fall). The patch file counts these
  fills and fails the run, which passes ``+victim_in_flight``, when the count stays zero. Assertions check that
  each bank's data lands in the victim that its own fill took two cycles earlier and that the victims of one
  cycle are distinct, so the later fill lands last.
* Tag modulus: with legal meshes ``Lb`` climbs at most about five block rows a row (a field changes by at most
  256 pixels over a 32-row cell, 8 rows a row), so no run can reach the model's 15. The invalidation at each row
  start stays as the safeguard that the model needs.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Use
   * - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - line-buffer banks: 16 block rows x 64 block columns, one 96-bit block in each 128-bit word
   * - ``fakeram_256x128``
     - 1
     - 16.72 x 84.0
     - mesh: 221 of 256 words, six 16-bit fields a word
   * - ``fakeregfile_128x64``
     - 2
     - 8.36 x 33.6
     - demosaic row store: 128 column pairs x 4 prior rows x 2 pixels x 12 bits (96 of 128 bits)

The kit gives one Liberty view for these macros, with no corner dependence, so every SRAM timing figure here is an
estimate, and sign-off times them as typical views with a 10% derate. The shipped ``fakeregfile_128x64`` model
has the wrong ports, and the ``fakeram`` model ORs a write into the old word, so the project has its own models of
both in ``sim/``. A full mesh is 663 ring words and cannot be staged, and the mesh SRAM has no room for a second
copy, so mesh writes are legal only while the pipe is idle and held (interface specification, Mesh writes).

Clocks, resets and test
-----------------------

* ``clk`` feeds the core, the macros and the clock gates. ``ring_clk`` feeds only the ring node and the ring side of
  the configuration transfer.
* Clock gates (``ldc_clock_gate``, the kit's integrated clock gate) cover each patch entry, the mesh steppers and
  idle units. Since release 1.3 they also cover every register group that loads on an enable in few cycles (the
  input's beat buffer and write registers, the core copies of the active set and the mesh word, the row registers
  of the mesh interpolation) and each stage of the pipe from the patch file's lookup to the demosaic, which loads
  only when a pair enters it (section Power). Their test enable is ``scan_en``. Every gate added in 1.3 is also
  open while the core reset is asserted, so that a synchronous reset reaches its flops; where a register must keep
  its value through a core reset (the active set, a committed mesh word), its own enable still holds it.
* Ring-to-core traffic (the shadow set at stripe start, mesh words) and core-to-ring traffic (status events, the
  core's busy and open levels) cross in ``ldc_config_sync`` only, by synchronized request and acknowledge with held
  data, each synchronized bit through a two-flop ``ldc_sync``. Nothing else crosses.
* The shadow set is captured in the ring domain at the decision that clears ``ARM``, and shadow writes are refused
  while ``ARM`` is set, so the held set never mixes two writes and never changes while the core samples it. A ring
  reset blocks decisions and leaves the held set alone.
* ``HOLD`` crosses as a four-phase request and answer: the request falls only after the core's answer and rises
  again only after that answer has fallen. A level that simply followed ``HOLD`` let a fast clear and set of
  ``HOLD`` open mesh writes on the answer to the old request, while the core took a first beat in the gap.
* Each reset is synchronized into its own domain by ``ldc_reset_sync`` and used synchronously. Scan flops in ASAP7
  have no asynchronous reset, and the two-flop synchronizer keeps the reset's release glitch-free at every register.
* Full scan: every flop becomes an ASAP7 ``SDFH`` scan flop (inverting) after the floorplan, and 16 chains are
  stitched by location after global placement. Chain 0 holds every ``ring_clk`` register and chains 1 to 15 the
  core. Once the clock tree is built, each chain visits its flops leaf by leaf of the tree, so that few scan
  links cross between leaves, where skew would cost a hold cell. Shift runs at 100 MHz on both clock ports, with
  ``scan_en`` held at 1.
* ``scan_en`` is held in both sign-off modes (0 in ``func``, 1 in ``shift``), so sign-off never times its buffer
  tree. The tester changes it one shift period ahead of the next shift edge, with 2 ns of the period outside the
  block, so the tree has 8 ns to reach every scan flop and clock gate. The layout run times it to exactly that
  (input delay 2 ns, a 10 ns bound from the port) instead of dropping its setup, and ``make signoff-scripts``
  reports the enable's worst setup slack at the slow corner on the final layout, in the shift constraints with
  ``scan_en`` free. The repair tools build the enable's fanout as a chain of buffers, about 1.7 ns long, which
  leaves more than 6 ns.

Throughput
----------

At two pixels a cycle a pair needs a new block column every other cycle along a row, and the input must deliver
one block every four cycles on average, in bursts whenever the window frees a block row. The figure is
``2 * (output beats) / (cycles from the first raw beat taken to the last RGB beat transferred + 1)`` over a
whole workload of back-to-back stripes, with the input always valid and the output always ready. The gap
between stripes counts.

.. list-table::
   :header-rows: 1

   * - Source
     - Workload
     - Pixels a cycle
   * - cycle model (``model/ldc_cycles.py``), 8 to 16 entries
     - ``workload`` case: two overlapping stripes of 256 x 256 on the lens mesh below, each with an output range
       of 224 columns, so that their outputs abut
     - 1.872 at every entry count
   * - RTL, bench run ``+test=workload``
     - the same case, image rows 1408 to 1663
     - 1.937
   * - RTL, ``make stripe-rate`` (run R18)
     - the same pair of stripes over the frame's top 256 rows (0 to 255)
     - 1.783
   * - RTL, ``make stripe-rate`` (run R18)
     - the same pair over the frame's bottom 256 rows (2816 to 3071)
     - 1.815
   * - RTL, ``make stripe-rate`` (run R18)
     - the same pair over the whole height of 3072 rows: 688,128 output beats in 721,869 cycles
     - 1.907

The workload's lens mesh is the case generator's radial barrel on ``CELL`` 3, over a 4096 x 3072 image: green is
displaced toward the centre by 51.2 px at the image corner, growing with the cube of the radius, red by 1.5 px less
and blue by 1.5 px more. The workload's stripes take image rows 1408 to 1663, so 1.937 is the figure of this centre
band. The rate falls where a pair's sites need different block rows, that is where the channels' vertical
displacements spread, toward the top and bottom of the frame. The image arrives in whole stripes, so the
whole-stripe figure, 1.907, is the one that an integrator plans with; the top band alone is under the 1.8 of the
requirements, which bind the workload. Every figure of the table is the same at 8, 12 and 16 entries
(``make stripe-rate STRIPE_ENTRIES=N``, run R18).

Each row walks 114 pairs for 112 output beats. The cycle model also assumes a gap of four cycles before every
row, which the mesh unit of the RTL does not have at this width, and that accounts for most of the difference.
In the model each pair finds nearly every block that the previous pairs used, so even 8 entries cost nothing on
this workload (58,948 fills for 58,368 pairs). Before the output range existed, the same workload without overlap
gave 1.913 in the model and 1.973 in the RTL. Narrow stripes are slower: the mesh unit spends 28 to 39 cycles on a
row of 16 to 64 pixels, since one multiplier interpolates every mesh column of the row.

Timing budget
-------------

Every path is timed at SS, 0.63 V and 100 C with 5% on-chip variation on cells and nets, early and late, and 10%
on the SRAM macros, whose single view is typical. The core clock is 1000 ps with 30 ps of setup uncertainty and
8 ps of hold uncertainty; the ring clock is 4000 ps with 100 ps of setup uncertainty.

.. list-table:: Logic left in one core cycle (ps)
   :header-rows: 1

   * - Item
     - Lookup loop
     - Fill path, bank read
   * - period
     - 1000
     - 1000
   * - setup uncertainty
     - -30
     - -30
   * - launch: flop clock to output, or SRAM access with 10% derate
     - -60
     - -240
   * - capture flop setup
     - -28
     - -28
   * - clock variation on the uncommon part of the tree (5% of about 200 ps)
     - -10
     - -10
   * - left for logic and wires, before the 5% data derate
     - 872
     - 692
   * - logic at the slow corner after the derate
     - 830
     - 659

The lookup loop (tag compare, hit, victim choice for up to four fills, stall and tag write) gets the whole
cycle, and the stall enable is inside it. The fill path needs only the bank-select mux of the entries and their
wires after the 218 ps access, about 150 ps, so it keeps some 500 ps in hand. The fill request reaches the SRAM
pins from flops through one mux, against the macro's 50 ps setup. The fixed five-cycle miss latency leaves no room
for another stage on the fill path, and the budget shows that none is needed.

.. list-table:: Port budgets (ps)
   :header-rows: 1

   * - Ports
     - Delay outside
     - Inside the block
   * - ``raw_*`` inputs
     - 450
     - pin to flop with no logic: buffering and wire, about 100, against 492 left
   * - ``raw_ready``
     - 450
     - flop to pin: clock to output and buffering, about 150, against 520
   * - ``rgb_*`` outputs
     - 400
     - flop to pin, about 150, against 570
   * - ``rgb_ready``
     - 400
     - the output register's hold mux and the FIFO pop, a buffer tree to about 85 flops, about 250, against 542
   * - ``ring_in_*``, ``ring_out_*``
     - 2000 on ``ring_clk``
     - the node's header update between the input pins and the forwarding register, well inside 1872
   * - ``scan_*`` (functional mode)
     - 500
     - pin to flop or flop to pin through the scan-enable tree

Port budgets count from the mean clock arrival at the registers, so the tree's latency does not eat them. The
ring node forwards every word exactly one ring cycle later, so its input pins pass one level of logic (the HOP
decrement and the status field) before the forwarding register; the 2.0 ns budget leaves ample time for it.

Crossings between ``clk`` and ``ring_clk`` are bounded at 1000 ps without clock latency, and have no hold check,
since the receiving side samples held data only after a two-flop synchronizer. The asynchronous port resets are
bounded at one period of their own clock. Every SRAM input has 50 ps of hold at every corner, which the layout meets
with hold buffers in the channels beside the macros.

Speed grades
------------

From release 1.4 one layout serves two grades of the core clock: 1.2 GHz (833 ps) and the base 1.0 GHz
(1000 ps), both at SS, 0.63 V and 100 C. The layout is built and repaired at 833 ps and signed off at both
periods. Release 1.3.1 stays the lower-energy implementation of the 1.0 GHz grade only.

The functional constraints take the core period in ps from ``LDC_CLK_PERIOD``. Only the figures that this
specification defines as one core period follow it. Every port budget is an absolute delay outside the block and
is the same at both grades, so the top's constraints for the block do not change with the grade.

.. list-table:: Figures of the functional constraints (ps)
   :header-rows: 1

   * - Figure
     - 1.2 GHz
     - 1.0 GHz
     - Reason
   * - ``clk`` period
     - 833
     - 1000
     - the grade
   * - crossing bounds, both ways
     - 833
     - 1000
     - one core period lets the held data settle before the synchronized request lets the other side sample it
   * - ``rst_n`` bound
     - 833
     - 1000
     - one period of its synchronizer's clock
   * - ``ring_clk`` period, ``ring_rst_n`` bound, ring port budgets
     - 4000, 4000, 2000
     - 4000, 4000, 2000
     - the ring stays at 250 MHz
   * - raw and RGB port budgets
     - 450, 400
     - 450, 400
     - the abutting blocks' own budgets
   * - scan ports in ``func``
     - 500
     - 500
     - kept, so that the top's constraints are the same at both grades; met by ending each chain near its port
   * - uncertainty, derates
     - 30 setup and 8 hold, 5% (10% on SRAMs)
     - the same
     -

At 833 ps the lookup loop keeps 705 ps for logic and wires before the data derate, and 671 ps after it, against
872 and 830 ps at 1000 ps (section Timing budget). The SRAMs draw 3.6 mW (``fakeram_256x128``) and 2.4 mW
(``fakeregfile_128x64``) each at 1.2 GHz in the drop analysis.

Repair margins
^^^^^^^^^^^^^^

* Hold. The block keeps 6 ps of hold slack at FF on sign-off's extraction beyond the 8 ps uncertainty, since a top's
  flat timing reads hold inside a block 4 to 6 ps worse than the block alone. The flow's last figure read 1.4 ps
  better than sign-off's in R13 (10.1 against 8.7 ps), so every stage, the ECO included, repairs hold to 8 ps.
* Hold trim. Repair before routing works on estimated wires and pads hold well beyond the margin: on release 1.3's
  layout 1,688 of its 2,954 hold cells could go with FF hold still at 6 ps on sign-off's extraction
  (``make hold-surplus``). After its own hold repair, the ECO stage removes each hold cell whose removal leaves at
  least 10 ps of hold through it and 12 ps at its driver's other loads, the one with most slack first. Trimmed to
  8 ps, the flow read +7.4 ps and sign-off +5.7 ps, so the trim keeps 1 ps more than the repair.
* Setup. No margin. In the timing study at 833 ps the worst slack only grew after the tree (+17.3 ps after the
  tree, +17.5 at global route, +23.1 on extraction), and sign-off read 5.2 ps better than the flow's last figure in
  R13. A margin would resize cells on paths that meet, which the study counted at 2,063 cells at global route.

SLVT
^^^^

The timing study gained most from SLVT in four classes: the lookup loop, the enables of the tags' clock gates, the
resampler products and the mesh interpolation. At the ECO stage, each endpoint of those classes whose worst setup
slack at SS on the extraction is under 5% of the core period gets every LVT logic cell of its worst path swapped for
the SLVT cell of the same function and size. Registers, clock gates, clock-tree and hold cells, port buffers and
spares keep their masters. The two cells share footprint and pins, so no wire moves. The rule repeats up to three
rounds, while a near endpoint of the classes still has an LVT cell on its worst path.

Clock tree
^^^^^^^^^^

The study read the lookup loop's launch from the ``head`` flops about 40 ps after the tags' capture. The
arrivals are in fact level (328.3 ps at the ``head`` flops, 329.1 ps at the tag flops, late, both eight levels
deep). The 40 ps is the on-chip variation on the parts of the two clock paths that differ: the ``head`` flops hang
under their own clock gate and a buffer below it, and each tag's gate stands one level higher. Moving the ``head``
branch one level up, with a larger gate, clocked them 18 ps earlier and took the loop from +19.0 to +35.5 ps after
the tree's repair, but the block's worst path (a resampler) did not move, the registers' spread rose from 13.1 to
26.4 ps, past the tree's 25 ps, and hold repair placed 32 more cells. The tree stays the builder's.

Floorplan
---------

The die is a 3:2 rectangle sized for 50% utilization of standard cells and macros over a core the size of the die.
The cell area is the synthesized area plus the growth of the scan flop swap. Figures are from the synthesis of the
frozen RTL (run R5 in ``runs/``), and ``LDC_CELL_AREA`` in ``flow/config.mk`` holds them fixed. The core then
stands a little inside the die (section Core inset), which the sizing does not count.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized standard-cell area
     - 7,043.3 um2
   * - growth from the swap of every flop for its scan twin
     - 850.6 um2
   * - macro area, 5 x 16.72 x 84.0 + 2 x 8.36 x 33.6
     - 7,584.2 um2
   * - core area at 50%
     - 30,956.2 um2
   * - height, rounded up to two rows (0.54 um)
     - 144.18 um
   * - width, 1.5 x height on the placement grid
     - 216.27 um

Data flow runs west to east. The seven macros stand in one band along the core's south edge, flush with it, which
leaves the rows above them unbroken:

* the four banks in the west half as two facing pairs, the west member at R180 and the east member mirrored
  (MX), so that each pair's pins face one shared channel and the read-data pins are at the top, toward the patch
  file (review L7);
* the mesh SRAM next, mirrored, with its pins toward the banks' channel;
* the two row-store register files as a facing pair at the start of the east third, beside the demosaic.

Each channel is sized for the hold buffers of the pins that face it: about five buffers an SRAM input, filling at
most a quarter of the channel's rows, plus the keep-outs of both macros. The input logic sits north-west behind
the ``raw_`` pins and reaches the banks through the channels; the patch file sits north of the banks, the
resamplers east of it near the die's centre, and the demosaic, sharpening and output along the east edge behind the
``rgb_`` pins. The placer puts the ring node beside the configuration transfer near the die's centre, south of
the mesh unit, rather than under the north pins, and the ring ports' budgets of 2 ns at 250 MHz cover the wires
to it with setup met in every sign-off run. Pins are placed from ``flow/pin_order.cfg``: ``raw_`` on
the west edge, ``rgb_`` on the east edge, the ring, both clocks and both resets on the north edge, and the scan
pins on the south edge east of the macros. The patch file's read crossbar is the congestion centre, with M7
thinned above it by the reservation.

Core inset
^^^^^^^^^^

Up to release 1.0 the core was the die. The edge rows' cells, their rails and the strap vias on the rails then
reached up to 0.023 um beyond the north and south edges, and the cells and rails ran exactly to the west and
east edges, so a neighbour could not abut the block without spacing or short violations that the block's own
DRC never sees. From release 1.1 the core stands inside the die on every side, by the smallest margin on the
placement grid that keeps every shape inside with room for the kit's spacing to a neighbour:

.. list-table::
   :header-rows: 1

   * - Edges
     - Need
     - Inset
   * - north and south
     - 0.023 um of overhang past the row edge plus the widest vertical spacing of the base layers, 0.108 um
       between wells (WELL.S.1): 0.131 um. Rows, the M2 tracks and the rails stand on a 0.27 um grid from the
       die's corner, so the inset is a whole row.
     - one row, 0.27 um
   * - west and east
     - no overhang, plus the widest horizontal spacing of the base layers, 0.092 um between source and drain
       regions (ACTIVE.S.2A). Sites (0.054 um) and the M1 and M3 tracks (0.036 um) coincide every 0.108 um.
     - two sites, 0.108 um

The metal layers need less: their spacing rules reach 0.040 um at most on M1 to M7. The M8 and M9 straps are
1.6 um wide, and the kit wants 1.0 um beside such a wire (M8.S.8), so the M8 offset keeps the last strap 1.0 um
inside the north edge, and the straps end more than 1 um inside the other edges. The M9 straps are the block's
supply pins and run to the north and south edges, as the signal pins touch theirs. The strap offsets are given
from the die's corner, so the M5, M6 and M9 straps keep their places of release 1.0 and the M8 straps stand
0.02 um further south. The M7 straps keep their tracks (k = 1 + 42 n and the next track), less the pair on tracks
1 and 2, which would lie outside the core.

The SRAMs stand at the core's corner. The placer snaps them so that their M4 pins are on tracks, which puts the band
0.312 um above the south edge. The row-store pair keeps its place of release 1.0 on the die, at two thirds of the
die's width.

The core shrinks from 31,181.8 to 31,034.0 um2 (0.47%), so the same cells read 0.25 points more utilization.
Measured on the layout of release 1.1, every shape of the GDS but the pins and the M9 straps stands at least
0.031 um inside the outline, and the cells, wells and rails at least 0.108 um at the sides and 0.24 um at the
north and south edges (``make signoff-scripts``, edge report).

Power and layers
----------------

Signals route on M1 to M7; M8 and M9 carry power only. On M7 the top owns every third vertical track,
k mod 3 = 0 counted from the die's left edge (x = 0.016 + 0.192 j um). The flow blocks those tracks before
routing, and the abstract LEF leaves them free of obstruction.

* M1 and M2 followpin rails.
* M5 straps at a 2.7 um pitch, half the platform's, since most of the static drop is in the rails, and M6 straps
  at 5.4 um, both over the cells and the macros, whose supply pins are M4 rails.
* M7 straps one wire wide (0.032 um, single cuts), VDD on tracks k mod 3 = 1 and VSS on k mod 3 = 2, a pair every
  14 reserved-track periods, so no strap touches a reserved track (review R8).
* An M8 and M9 mesh at a 10.8 um pitch; the M9 straps are the block's supply pins.

Every via between M6 and M8 has a single cut, so the number of M6 to M8 crossings sets the drop through the top
of the grid. The static drop limit is 3% of the supply on each rail, with 3 mW for each ``fakeram_256x128`` and
2 mW for each ``fakeregfile_128x64`` at 1 GHz. The block's share of the top's drop budget is its own drop from the
M9 pins.

Power
-----

The block's power bar is the standard-cell energy of the bench's workload run (``+test=workload``, two
overlapping stripes, 76,328 core cycles): ``workload_energy_nj`` less the SRAMs' ``macro_power_mw`` over
``workload_ns``. Release 1.3 must bring it to at most 90% of release 1.2's without adding a cycle to the run, so
that no saving comes from a slower or idler pipe. Sign-off computes the power at TT from the activity of a
gate-level run of the final netlist with its parasitics; glitches are not counted, and the SRAM figures are
estimates, so they are left out of the bar. About 22% of the run is reset, ring loading and drain, so we also
report the power of the streaming interval alone, from the first raw beat to the last RGB beat (16,696.5 to
75,902.5 ns, 59,206 cycles), with ``make stream-power``.

Baseline
^^^^^^^^

Release 1.2 as signed off (run R12). ``runs/r12_power.rst`` holds the whole breakdown, written by
``make power-report`` from R12's sign-off output.

.. list-table::
   :header-rows: 1

   * - Figure
     - Workload
     - Streaming interval
   * - power, of it SRAMs (mW)
     - 58.05, 42.12
     - 62.90, 44.66
   * - standard-cell power (mW)
     - 15.92
     - 18.24
   * - standard-cell energy (nJ)
     - 1,215.5
     - 1,080.0
   * - clock network, flops, other logic (mW)
     - 3.73, 8.59, 3.60
     - 3.97, 9.65, 4.62
   * - leakage, of it standard cells (mW)
     - 0.98, 0.08
     - 0.98, 0.08

By class, the flops draw 8.45 mW, the clock buffers 3.66 mW and the synthesized logic 2.93 mW. Leakage is
small at TT: 0.07 mW in LVT cells and 0.01 mW in the 1,198 SLVT cells. Flops are nearly all of it because
4,335 of the 11,834 flops were clocked in every cycle and drew 6.04 mW, against 2.42 mW for the 7,499 behind
the 107 clock gates. A flop clocked every cycle draws about 1.2 uW whatever its data does, and one behind a
shut gate about 0.1 uW.

.. list-table::
   :header-rows: 1

   * - Unit
     - Standard-cell power (mW)
     - Flops behind a gate
     - Flops clocked every cycle, their power (mW)
   * - input
     - 0.98
     - 0
     - 684, 0.87
   * - mesh
     - 1.09
     - 2,393
     - 269, 0.32
   * - patch file
     - 2.91
     - 2,182
     - 720, 1.13
   * - resamplers
     - 0.57
     - 0
     - 104, 0.18
   * - demosaic
     - 3.16
     - 556
     - 1,033, 1.84
   * - sharpening
     - 1.54
     - 0
     - 652, 1.06
   * - output
     - 1.06
     - 2,368
     - 88, 0.15
   * - ring and configuration
     - 0.51
     - 0
     - 767, 0.47
   * - clock tree
     - 3.66
     -
     -

The register groups clocked every cycle tell where the clock goes to waste: 202 groups, 2,099 flops, change in
fewer than one cycle of 20 and draw 2.13 mW. The largest are the input's beat buffer (384 flops, 0.46 mW, data
changing in 2% of cycles), the core copies of the active set and the mesh word (206 flops, 0.25 mW, never
changing during the run), the patch file's decoded read selects (128 flops, 0.18 mW) and the row registers of the
mesh interpolation (190 flops). The pipeline from the patch file's lookup to the sharpening unit loads every
stage in every cycle, though a pair enters a stage in only about three cycles of four.

Release 1.1 had placed 667 more SLVT cells and 200 more hold cells than 1.0 on the same netlist. Both came from the
router's repair at global route, which in 1.1 resized 819 cells on paths that already met (516 of them to another
threshold, most in the patch file's lookup) and started hold repair from 332 endpoints at -13.3 ps. Estimated on
the 1.1 layout with its wires unchanged, 994 of its 1,198 SLVT cells could return to LVT with setup at SS still
+10 ps, and 1,094 of its 2,544 hold cells could go with hold at FF still 10 ps; neither growth was needed, but the
part that could go draws only about 0.06 mW (run record of R13).

Ranking
^^^^^^^

Each lever's saving is estimated from the baseline before any change, at 1.2 uW for each flop-cycle that a gate
removes and 0.3 uW more for its share of the clock tree's leaf load.

.. list-table::
   :header-rows: 1

   * - Lever
     - Evidence (R12)
     - Estimated saving (mW)
     - Decision
   * - clock gates on register groups that seldom change
     - 2,099 flops change in fewer than 1 cycle of 20, 2.13 mW; most sit behind one enable each
     - 1.0 to 1.5
     - taken: input, configuration transfer, mesh interpolation
   * - stage gates on the pipe by its valids
     - about 2,900 flops in the patch file, resamplers, demosaic and sharpening load every cycle; a pair is in a
       stage in 75% to 77% of cycles
     - 0.6 to 0.9
     - taken but for the sharpening unit (section Changes)
   * - the spare flops' clock
     - 113 spare flops on ``clk`` draw 0.14 mW
     - 0.1
     - taken: the spares hang on ``ring_clk`` (section Spare cells)
   * - the clock tree's buffers
     - 3.66 mW, of it 1.41 mW the buffers' own; the kit's buffers cost about 0.1 fJ a transition per unit of drive
       whatever their size (BUFx4 0.39, BUFx8 0.77, BUFx12 1.15 fJ at TT), and the rest is the leaf load
     - little from sizing; the gates above remove leaf load
     - no change to the tree's settings
   * - hold cells
     - 2,544 cells draw 0.14 mW in all
     - at most 0.14
     - not pursued
   * - SLVT cells back to LVT
     - 1,198 cells draw 0.21 mW in all, of it 0.01 mW leakage
     - about 0.01
     - not pursued
   * - RVT cells on paths with slack
     - standard-cell leakage at TT is 0.07 mW; an RVT flop's clock energy is about 2.5% below the LVT one's
       (Liberty at TT), and it is slower at SS
     - under 0.2
     - not pursued; the flow's libraries and the hand-off views stay LVT and SLVT
   * - switching on wide buses
     - the synthesized logic draws 2.93 mW, 1.68 mW of it switching, spread over the datapaths
     - not estimated
     - not pursued; the stage gates hold the pipe's buses still when no pair passes

Changes of release 1.3
^^^^^^^^^^^^^^^^^^^^^^

Every lever that the ranking justified went into one layout run (R13). The RTL gains 24 clock gates, each behind
``ldc_clock_gate`` with ``scan_en`` as its test enable and each open while the core reset is asserted. A register
behind a new gate is held only in cycles in which nothing uses its value: each stage of the pipe is read only by
the next stage, which loads on the following valid, and the fill registers of the patch file are read only under
a fill enable or by a port whose block that fill fetched. The spare flops moved to ``ring_clk`` (section Spare
cells). The clock tree's settings did not change.

.. list-table::
   :header-rows: 1

   * - Change
     - Registers and enable
     - Flops
     - Estimate (mW)
   * - input
     - the four beat-buffer entries, each on its push; the line-buffer write registers on a write
     - 498
     - 0.55
   * - configuration transfer
     - the core copies of the active set and of the mesh word, on their copy and take strobes; their own enables
       still hold them through a core reset
     - 215
     - 0.25
   * - mesh interpolation
     - row registers on a stripe start or a taken record, the row window's extremes on a window result, the row
       record on the finish steps
     - 190
     - 0.20
   * - patch file
     - the request, bank, read and sample stages on the pair's valid at each stage, the fill registers on a fill
     - 594
     - 0.27
   * - demosaic
     - the site registers and the three stages of the green and chroma estimates on their stage valids, the output
       register on its valid
     - 980
     - 0.37
   * - resamplers
     - the horizontal and vertical stage registers on their valids
     - 102
     - 0.04

Each change ran the bench, coverage, mutants and the four-state reset check of the RTL before any layout, on its
own commit. Every one passed with 100% of lines and 99.1% of branches, 26 of 30 mutants caught over all modules
and 19 of 20 in control logic, the same five survivors as release 1.2 (section Verification), and the reset check.

The same stage gates on the sharpening unit (598 flops, about 0.27 mW) were written and left out. With them the
mutant draw moved onto an inverted bit 0 of the blue low product in the sharpening unit's first stage, which
sign-off's analysis left undecided, so it counted as a new survivor, 25 of 30 against the bar of 26. The mutant
is equivalent: bits 5:0 of a low product never carry into the bits that the next stage keeps (section Mutant
survivors), so no test can catch it, and none of the five survivors of the draw without the gates can be caught
by a check that follows the specifications either. The change would have left the mutants bar open for 1.7% of
the energy, and the goal was met without it. They stay out of release 1.3.1, which keeps the RTL and layout of
1.3, and of release 1.4, an all-layer spin that changes no RTL: with them the draw would still fall to 25 of 30,
and no design is shaped to move a draw (design review, case G1).

Result (run R13)
^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure (mW unless named)
     - Release 1.2 (R12)
     - Release 1.3 (R13)
   * - standard-cell energy of the workload (nJ)
     - 1,215.5
     - 1,050.8 (-13.5%, bound 1,093.9)
   * - workload cycles
     - 76,328
     - 76,328
   * - standard-cell power
     - 15.92
     - 13.77
   * - standard-cell power, streaming interval
     - 18.24
     - 16.71 (-8.4%)
   * - clock network, flops, other logic
     - 3.73, 8.59, 3.60
     - 3.21, 6.97, 3.59
   * - leakage, of it standard cells
     - 0.98, 0.08
     - 0.98, 0.08
   * - flops clocked in every cycle, their power
     - 4,335, 6.04
     - 1,755, 2.00
   * - clock gates, hold cells, spares
     - 0.07, 0.14, 0.14
     - 0.10, 0.16, 0.04

The saving is 2.16 mW, of it 1.51 mW in the flops and 0.52 mW in the clock network; the new gates draw 0.03 mW
more. The streaming interval gains less, 8.4%, since the pipe is full there and the stage gates shut mostly in the
rows' gaps and in the 22% of the run outside it. The new gated branches took 410 more hold cells (2,954) and the
SLVT cells rose from 1,198 to 1,423, which together cost 0.09 mW. The unit breakdown of R13 is written by
``make power-report`` from its sign-off output.

Cell estimate
-------------

The patch file's entry count is ``PATCH_ENTRIES`` at the top: 12, the value that the requirements plan and on which
their sustained figure rests (8 to 16 may follow trial synthesis). It is set by function, and no measured case needs
another value: the cycle model gives 1.872 pixels a cycle on the workload at every count from 8 to 16, and the RTL
takes the same cycles at 8, 12 and 16 entries on the workload and on its pair of stripes over the frame's top,
bottom and whole height (section Throughput, run R18). One entry costs about 900 cells after synthesis.

The estimate of about 50,000 placed cells, with about 1,600 hold cells, is an estimate and not a target; nothing is
sized to reach it. Against it, sign-off's count of placed cells (every standard cell of the final layout but fill,
decap and tap cells, without the macros), run R18:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (built at 833 ps)
     - Release 2.1, compact (built at 1000 ps)
   * - cells after synthesis
     - 41,447
     - 40,619
   * - placed cells
     - 47,572
     - 46,455
   * - of them spare and tie cells
     - 981 and 109
     - 1,071 and 119
   * - of them hold cells
     - 1,687
     - 1,717
   * - placed cells without spare and tie cells, against about 50,000
     - 46,482 (7.0% under)
     - 45,265 (9.5% under)

Spare cells
-----------

The block carries spare cells so that a late functional fix can be made in metal alone. They are a plan, not a
stock setting: ``flow/spares.tcl`` places them after global placement and scan stitching, before the clock tree.

.. list-table::
   :header-rows: 1

   * - Role
     - Cell
     - In each group
     - Use
   * - ``inv0``, ``inv1``
     - INVx2
     - 2
     - polarity, a missing inversion
   * - ``nand2``, ``nor2``
     - NAND2x2, NOR2x2
     - 1 each
     - a qualifying term, an enable
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - a term added to a next-state or select equation
   * - ``xor2``
     - XOR2x2
     - 1
     - a compare bit, a parity or count correction
   * - ``buf``
     - BUFx4
     - 1
     - a long wire to a neighbouring group, a fanout split
   * - ``flop``
     - SDFHx1
     - 1
     - a register of the design's own type, for a missing pipeline stage or state bit
   * - ``tie``
     - TIELOx1
     - 1
     - ties every input of the group

The drives were chosen to carry a wire to a neighbouring group, one grid pitch or about 18 um away (about 4 fF of
wire). No such connection has been timed on the layout. A group is two abutting rows of 2.54 um and 2.32 um, narrow
enough for the rows of the SRAM channels (3.7 um). Every spare is named ``spare_g<group>_<role>`` and its tie net
``spare_g<group>_lo``.

Placement
^^^^^^^^^

* The core is cut into a grid of 12 x 10 equal cells (18.0 x 14.4 um, at most ``LDC_SPARE_PITCH_X`` and
  ``LDC_SPARE_PITCH_Y``), and each cell's centre gets a group at the nearest legal spot. A centre over an SRAM
  moves to its channel or to the rows above; a spot within half a pitch of a group already placed is dropped, so
  that groups do not pile up at the SRAMs' edges.
* Groups are denser over the control logic. Late fixes are far more likely in control (the ring node and the
  configuration transfer, the patch file's tags and victim choice, the output handshake) than in the arithmetic,
  where a fix seldom fits a few gates. Every grid cell that holds at least ``LDC_SPARE_CONTROL_REGISTERS`` (60)
  control registers gets a second group at their centre. The patch store and the output entries count as data.
* The grid then reaches every standard cell: each spare type lies within 35 um (Manhattan, centre to centre) of
  every standard cell, and ``make signoff-scripts`` fails above that. The worst cells, 30.5 um from a spare on the
  layout of release 1.1, are hold buffers in the channel between bank 3 and the mesh SRAM, whose rows (1.8 um)
  cannot hold a group.

The plan gives about 2% of the placed cells: on the layout of release 1.1, 113 groups (96 on the grid and 17 over
the control logic), 1,017 spares and 113 tie cells; on the layout of release 1.3, whose placement differs, 111
groups, 999 spares (1.96%) and 111 tie cells, with every type within 30.6 um of every cell (run R13). No spare of
1.3 is used. Release 1.4 keeps the plan and its rules on its own placement: 109 groups, 981 spares (1.92% of 51,200
placed cells) and 109 tie cells, every type within 30.5 um of every cell, no spare flop in a chain and none used
(run R16). Release 1.5 has the same 109 groups and 981 spares on its own placement (2.06% of 47,572 placed cells),
every type within 30.5 um of every cell and none used (run R18).

Ties and clocks
^^^^^^^^^^^^^^^

One tie cell drives every input of its group, the flop's D, SI and SE included; every output is open. Since
release 1.3 the spare flops are sinks of the ``ring_clk`` tree. Every configuration and status register is in the
ring domain, and release 1.2's fix, a ``STATUS`` bit, had to move a spare flop's clock pin from a ``clk`` leaf to a
``ring_clk`` leaf in metal and choose its leaf and chain place together (design review, case C4). On ``ring_clk`` a
fix of that kind rewires only D and Q. A spare flop costs a clock pin of about 0.5 fF and about 1 fJ of internal
energy a cycle, so at 250 MHz the spare flops draw a quarter of what they drew on ``clk``: 0.14 mW in R12, 0.035 mW
in R13. A fix that needs a core register must now move the flop's clock pin to a ``clk`` leaf in metal, with the
skew checked by hand, as 1.2 did the other way. Release 1.4 keeps the spare flops on ``ring_clk`` for the same reasons: the
ring clock stays at 250 MHz at both grades, so they cost nothing more at 1.2 GHz, and the likeliest late fix is
still a configuration or status bit.

Protection
^^^^^^^^^^

* Spares and tie cells are placed ``LOCKED`` (``FIXED`` in the DEF), so legalization and every later detailed
  placement leave them where they are.
* Every spare but the flop, every tie cell and every tie net is dont-touch from its creation, so repair never sizes,
  buffers or removes them. The flop becomes dont-touch once the clock tree is built, since the tree builder must
  connect its clock pin.
* Scan stitching runs before the spares exist, so no chain holds an unused spare flop. A spare flop that a
  metal ECO takes joins a chain as a register of the design (release 1.2, section Change record).
* The ECO stage repairs with the same dont-touch settings.
* A used spare keeps its name, since a rename would count as a removed cell, and is functional logic from then
  on. The project's checks that name spares tell a used spare from an unused one by its connections: a spare is
  used when its output drives a net or an input leaves its group's tie net.

No check of the sign-off command needed an entry for the spares: structure, equivalence with synthesis and with
the RTL, crossings, clocks and the gate-level runs pass with them (release 1.1, ``runs/``). Two of the project's
own checks name the spare flops and nothing else: the floorplan check counts them apart from the scan chains and
fails if a chain holds one, and the scan enable report leaves out their tied SE pins. The spares are in the
placed-cell count; the block specification's estimate of about 50,000 placed cells is compared with the count
without them.

Compact derivative
------------------

The compact derivative (release 2.1, after 2.0) is the block's RTL laid out again in a smaller die for the ISP's
lower-cost part, which carries two of these pipes and runs its core at 1.0 GHz only. It keeps the slot layout's
ports, each on its edge and layer and in its order, and meets the block's 1.0 GHz targets of this specification,
with one bound of its own: the standard-cell energy of the workload at most release 1.3's 1,050.8 nJ (run R13), the
lowest that any 1.0 GHz layout had reached when the derivative was planned. The slot layout (release 1.5, after
1.4) stays the product for the 1.2 GHz grade and the 31,182 um2 slot. One tree builds both layouts: ``make`` builds
the slot layout in ``build/flow`` from ``flow/config.mk``, and ``make LAYOUT=compact`` the derivative in
``build/compact`` from ``flow/compact.mk``, which reads ``flow/config.mk`` and holds only what differs.
``signoff/ldc_compact.toml`` signs it off. The derivative was designed on release 2.0's netlist of 16 patch
entries, and the outline, trials and derivations below come from it; release 2.1 keeps the outline, plan and
settings on the 12-entry RTL (run R18).

Outline
^^^^^^^

The die is the largest 3:2 rectangle on the row and site grid within 24,945 um2 (80% of 1.4's die). It follows
from the cell and macro area at a stated starting utilization, as 1.4's did (section Floorplan):

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - synthesized standard-cell area at 1000 ps, as the floorplan reads release 2.0's netlist
     - 7,100.0 um2
   * - growth from the scan flop swap
     - 862.8 um2
   * - macro area
     - 7,584.2 um2
   * - starting utilization
     - 63%
   * - height, rounded up to two rows (0.54 um)
     - 128.52 um
   * - width, 1.5 x height on the placement grid
     - 192.78 um
   * - die, core after the inset (one row, two sites)
     - 24,776.1 um2 (79.5% of 1.4's); 192.564 x 127.98 um, 24,644.3 um2

At 62% the same rule gives 193.59 x 129.06 um (24,984.7 um2), over the bound, so 63% is the lowest whole-percent starting
utilization that fits. ``LDC_CELL_AREA`` in ``flow/compact.mk`` holds the area fixed, and a goal on
``die_area_um2`` between 24,775 and 24,777 um2 pins the outline in ``signoff/ldc_compact.toml``.

Synthesis
^^^^^^^^^

The derivative closes at 1000 ps only and is synthesized at that period. On the 12-entry RTL synthesis reports
40,626 cells and 6,412.4 um2 of standard cells at 1000 ps against 41,454 cells and 6,499.3 um2 for the slot
layout's netlist at 833 ps (run R18): 1.3% less area, with synthesis's own estimate meeting 1000 ps with nothing to
spare. The 833 ps netlist's faster cells would buy slack that the derivative does not need and cost area and energy,
so it does not serve better.

Macros and pins
^^^^^^^^^^^^^^^

A band of all seven macros along the south edge, as in 1.4, leaves 42 um of rows above the 84 um SRAMs. In the
first trial (F1 below) the patch file then spread 130 um along that strip, with the resamplers inside it and the
mesh logic pushed to the north-east, away from its SRAM. The derivative's plan (``LDC_MACRO_PLAN = north_mesh``,
``flow/macro_place.tcl``) takes the mesh SRAM out of the band:

.. list-table::
   :header-rows: 1

   * - Macro
     - Place (um), orientation
     - Why
   * - banks 0 to 3
     - south-west, x 0.108 to 86.35, two facing pairs (R180, MX), as in 1.4
     - behind the raw pins and the input logic; read data at the top of the shared channels, toward the patch file
   * - mesh SRAM
     - north edge, x 140.2 to 156.9, y 44.2 to 128.2, R0
     - just east of the north pins, beside the ring node and configuration transfer that write it; pins west and
       read data in the lower half, toward the mesh logic and the resamplers; it frees the full height east of the
       banks for the patch file and the mesh logic
   * - row stores
     - south edge at 1.4's places, x 144.18 and 162.09, facing pair (R180, MX)
     - beside the demosaic, under the mesh SRAM; the tracks and straps count from the die's corner, so their pins
       meet them as in 1.4, where they routed clean. Placed 16.8 um further east, right after the mesh SRAM, the
       low row store left 165 to 357 spacing faults at its pins in detailed routing (trials F2 and F2b)

Each channel is sized for the hold buffers of the pins that face it, as in 1.4: 7.7 um between each bank pair,
5.8 um west of the mesh SRAM from its foot to the north edge, 9.5 um between the row stores. Their density is
capped in global placement, and the mesh SRAM's channel mouth opens south.

The pins are 1.4's, each on its edge and layer (M4 west and east, M5 north and south) and in its order along the
edge, placed by the same rules on the shorter edges: ``raw_`` on the west edge above the banks (y 88.3 to 126.5 um),
``rgb_`` along the whole east edge, the ring, clocks and resets centred on the north edge 1 um apart (x 60.4 to
132.4 um), and the scan pins in the widest stretch of the south edge that no macro stands on. In 1.4 that is the
stretch east of the row stores, as before; in the derivative it is the one between bank 3 and the low row store
(x 90.4 to 140.2 um). The floorplan check holds the derivative to its own plan: outline and utilization against
``flow/compact.mk``, each macro's role, orientation and edge, the keep-outs, each pin's edge, layer and order, the
chains and the routing layers. Its self-test turns bank 1, moves ``raw_valid`` to the east edge and puts
``raw_sos`` on M5 in a copy of the placed layout; the check fails the copy on bank 1's orientation and on both pins
(``make check-floorplan-selftest LAYOUT=compact``, and the same on 1.4's layout).

Placement density
^^^^^^^^^^^^^^^^^

The placer's target density is 0.70, above the core's routed utilization (66%) as 1.4's 0.60 is above its 53.1%.
At 0.60 the cells of the smaller core spread over nearly every free row (10 um squares at over 30% cell density
covered 13,600 um2 of the final layout, against 12,000 um2 at 0.70), and the standard-cell energy of the workload
read 1,066.3 nJ (trial F2c): the clock tree took 29.9 mm and 756 leaf buffers against 1.3's 27.1 mm and
726, and its network drew 3.36 mW against 1.3's 3.21. At 0.70 the units pack closer: the tree took 28.3 mm and 699
leaves, global routing 4.7% less wire, and the clock network 3.21 mW. Holding the crossbar's rows at 0.60 under a
0.70 target (trial F3b) moved the patch file east and the congestion with it (14 tracks of overflow, 108% at
(108.3, 62.7) um), so the target applies to the whole core.

Floorplan trials
^^^^^^^^^^^^^^^^

Each trial was judged at global placement and global route (the congestion map, the overflow, the worst paths and
the placement picture), and the promising ones through routing and sign-off's timing and power checks. Each changed
what the one before showed to be the cause. All ran at 8 threads from release 2.0's netlist; ``LDC_MACRO_PLAN``,
``LDC_ROW_STORE_X``, ``PLACE_DENSITY`` and ``LDC_CROSSBAR_MAX_DENSITY`` on make's command line reproduce them.

.. list-table::
   :header-rows: 1
   :widths: 9 24 20 9 12 12 14

   * - Trial
     - Plan
     - Global route: wire, tightest spot, overflow at the end
     - Setup at global route
     - Clock tree: leaves, wire (estimate)
     - Detailed route
     - Outcome
   * - F1
     - 1.4's band: all seven macros on the south edge, the row stores at two thirds of the width; density 0.60
     - 492,975 um; 102% at (54.7, 118.6) um; 1 track
     - +39.9 ps
     - 823, 29.3 mm
     - 0 violations
     - the patch file 130 um along the 42 um strip, the mesh logic away from its SRAM; energy 1,062.5 nJ
       (power check alone): rejected
   * - F2
     - mesh SRAM at the north edge, the row stores right after it (x 160.95 um); 0.60
     - 486,512 um; 102% at (39.9, 108.3) um; 1 track
     - +50.7 ps
     - 904, 32.4 mm
     - 357 violations, all at the low row store's pins
     - rejected: pin access at the row store
   * - F2b
     - F2 with each SRAM moved under 48 nm so that an M5 track crosses its pins 32 nm in, as on the banks
     - 482,053 um; 100% at (44.5, 112.9) um; 1 track
     - +81.4 ps
     - 710, 31.4 mm
     - 175 violations, 165 after the ECO, at the same pins
     - rejected: the M5 phase is not the cause
   * - F2c
     - F2 with the row stores at 1.4's places (x 144.18 and 162.09 um)
     - 483,867 um; 103% at (42.2, 108.3) um; not recorded
     - +36.5 ps
     - 756, 29.9 mm
     - 0 violations
     - setup +47.2 ps, FF hold +9.4 ps, drop 1.63% at sign-off; energy 1,066.3 nJ, over the bound: rejected
   * - F3
     - F2c at a density of 0.70
     - 461,289 um; 107% at (51.3, 118.6) um; 3 tracks (1.4 ends with 1, 1.3 with 3)
     - +44.7 ps
     - 699, 28.3 mm
     - 0 violations
     - energy 1,047.3 nJ, but four SRAM write-data pins at -17.6 ps of FF hold after the ECO's route; the ECO hold
       round mends them (+7.4 ps) at 1,051.0 nJ
   * - F3b
     - F3 with the crossbar's rows above the banks held to 0.60
     - 483,305 um; 108% at (108.3, 62.7) um; 14 tracks
     - not taken further
     - 
     - not run
     - the patch file moved east and the congestion with it: rejected
   * - F3, kept
     - F3 with the hold trim keeping the cells that drive SRAM pins
     - as F3
     - as F3
     - as F3
     - 0 violations
     - FF hold +8.9 ps, setup +57.3 ps, energy 1,047.4 nJ (sign-off's timing and power checks): the
       derivative's layout, signed off in R17

The timing and power figures of the trials come from sign-off's ``timing`` and ``power`` checks run alone on each
trial's final layout, in build folders of their own; the floorplan figures from the flow's global-route and
clock-tree logs. The pictures at placement showed the patch file along the north strip in every trial. In F1 the mesh logic stood
in the north-east, away from its SRAM in the band; from F2 on it took the rows east of the banks under the patch
file, beside the ring and configuration logic at the mesh SRAM's channel, with the demosaic beside its row stores
and the sharpening and output units along the east edge (``runs/r17_floorplan.png``).

Power grid and drop
^^^^^^^^^^^^^^^^^^^

The grid has 1.4's structure, re-derived for the outline. The M5 (2.7 um) and M6 (5.4 um) strap pitches and the M7
pairs on the block's own tracks (k = 1 + 42 n and the next, never on a reserved track) count from the die's corner
and need no change. The M8 and M9 straps keep their 10.8 um pitch and their offsets from the die's corner: on the
shorter edges no offset fits another pair, since the first and last straps must keep 1.0 um from the edges, so the
derivative has 12 M8 pairs (the last strap 3.74 um inside the north edge, above the kit's 1.0 um) and 18 M9 pairs,
which are its supply pins, against 1.4's 13.5 and 20. The derivative draws about the same current from 79.5% of the
area, so its own static drop on the worst rail at 1.0 GHz is 1.59% (11.2 mV), against the slot layout's 1.54%
(10.8 mV), and it leaves 1.41% of the 3% to the top's grid, against 1.46% (run R18).

Clock tree and repair
^^^^^^^^^^^^^^^^^^^^^

The derivative keeps the slot layout's plan: the tree held to 25 ps of skew, the SRAM clock pins on buffers beside
their nearest register leaves, hold repaired to 8 ps, no setup margin, and the hold trim at 9 ps. Two additions
came with release 2.0:

* The hold trim keeps every hold cell that drives an SRAM pin (``LDC_HOLD_TRIM_KEEP_SRAM``). In trial F3 the trim
  took such cells off the write-data nets, which fan out to all four banks; after the ECO's route four of those pins
  read -17.6 ps at FF at sign-off, up to 26 ps below the trim's estimate.
* The ECO hold round (``flow/eco_hold.tcl``) read the ECO's final extraction and, where hold was under the ECO's
  margin, repaired it once more and routed the touched nets again. On F3 it took the four pins to +7.4 ps at
  sign-off, with 1,360 more hold cells and 3.7 nJ more energy. With the SRAM rule it found nothing to do on either
  layout of R17, and the ECO stage of R18 ends above the margin on both (+10.3 ps on the slot layout, +9.8 ps on
  the derivative), so the round stays in the tree outside the build; it runs at commit c392935.

SLVT goes only where a report at 1000 ps calls for it, by the slot layout's rule (endpoints within 5% of the period
in the timing study's four SLVT classes) at the ECO stage. Counted in the flow's logs of R18's two layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.5, built at 833 ps
     - 2.1, built at 1000 ps
   * - cells resized by repair after the tree, at global route
     - 4,252, 9
     - 4, 609
   * - hold cells placed by repair (tree, global route, ECO), left after the trim
     - 3,847, 1,687
     - 3,117, 1,717
   * - cells swapped by the SLVT rule; SLVT share of the final layout
     - 366; 5.97%
     - 14; 1.88%
   * - hold at the end of the ECO stage, flow's extraction (margin 8 ps)
     - +10.3 ps
     - +9.8 ps

The flow's last figures on the derivative (worst of both corners on its own extraction: setup +50.1 ps, hold
+9.8 ps) lie within 6 ps of sign-off's (setup +56.0 ps at SS, hold +9.5 ps at FF, run R18).

Spare cells
^^^^^^^^^^^

The share and the reach are the rules: about 2% of the placed cells, every spare type within 35 um of every cell,
no spare flop in a chain, the spare flops on ``ring_clk`` (section Spare cells). 1.4's pitches (18.9 x 15.12 um)
give 11 x 9 grid cells on the derivative's core and 90 groups on trial F2, 810 spares, about 1.6%. The grid is
derived again from the share: 2% of about 51,000 placed cells is about 1,020 spares, 113 groups of nine. About 15
groups go to the control logic (15 and 16 in the trials), and about a quarter of the grid points fall on an SRAM or
crowd a group already in its channel and are dropped (24 of 99 on F2, 24 of 120 on 1.4), so the grid needs about
(113 - 15) / 0.76 = 129 points: 13 x 10 on the 192.56 x 127.98 um core, cells of 14.81 x 12.80 um
(``LDC_SPARE_PITCH_X`` and ``LDC_SPARE_PITCH_Y`` of 14.82 and 12.80 um). A grid cell's corner is then at most 13.8 um
from its centre, well inside the reach. On R18's layout of release 2.1 the plan gives 119 groups, 1,071 spares (2.31%
of 46,455 placed cells) and 119 tie cells, every type within 17.2 um of every cell, no spare flop in a chain and
none used.

Verification
------------

* The reference model (``model/``) defines every output bit and writes the bench's vectors; CI regenerates
  them and compares byte for byte.
* The top-level bench (``tb/``) was written from this specification and the interface specification. Its twelve runs
  take about 23 s in Verilator and pass in Verilator and in the simulator: the ``workload`` run measures 1.937
  pixels a cycle on overlapping stripes (the limit is 1.8, and the run fails below it), and the others cover
  back-pressure and gaps with margin pairs at zero credits, dense fill stalls and a stall of every stripe's last
  beat, stripe widths and output ranges at their limits, configuration changes, unarmed starts and shadow writes
  while armed, odd gains that set every gain bit of each channel, a tall mesh down to -39 rows, a stripe of the
  largest legal height (3,072 rows), the largest row window and its clamp late in a row, walks that start on an odd
  column at every cell size and a ``CELL`` 3 walk on a mesh column, mesh fields at the limits of the field at cell
  sizes 2 and 3, the lookup's bank conflicts, short stripes whose tags alias the stripe before, mesh writes with
  ``HOLD`` cleared and set again and a commit right behind another, framing errors and a status bit cleared at
  once, and each reset alone in mid-traffic with an access in the first cycle after it. The design's assertions
  start once both resets have acted, and the runs also pass from all-ones and random starts in gate simulation of
  the synthesized and routed netlists (run R15).
* The RTL carries assertions for the five-cycle miss latency, one fill a bank a cycle, no fill on a claimed bank,
  no entry replaced before its last reader, no bank both written and filled in one cycle, every fill reading
  a block row that is written and not yet overwritten, each bank's fill landing in the victim that it took two
  cycles earlier, and distinct victims in one cycle. The last one fired on a copy whose row start opened one
  block row early.
* Sign-off's coverage check passes (100% of lines, and 100% of branches with the vectors of release 1.3.1 in run
  R15, against 99.1% before), and its mutants check catches 26 of 30 over all modules and 19 of 20 in control
  logic, with one more proved equivalent (runs R8 to R13 and R15). Its own analysis leaves the five survivors
  undecided. Four of them cannot change a port in any cycle, and one changes only the lookup's cycle timing, which
  neither specification fixes (section Mutant survivors). Two survivors of earlier draws now fail on the framing
  run's immediate status clear and on the third window stripe.
* Re-victim while a fill is in flight (section Model checking) is reached in the ``conflicts`` run by the
  ``lookup`` case and by the ``victim_in_flight`` case at its end, which was found with the cycle model
  (``model/victim_search.py``). The victim search starts after the last victim taken and skips the entries that
  the pair in lookup hits, so an entry comes round again while its fill is in flight only when, within one or two
  cycles of its choice, every other entry has been taken as a victim or skipped as a hit. The patch file counts
  these fills and prints the count at every stripe end: 470 in ``conflicts`` at 12 entries (404 after ``lookup``,
  35 in the last stripe) and 0 in the other eleven runs. All 470 come two cycles after the earlier choice, in the
  cycle at whose end that fill lands: a copy of the patch file that counts the two spacings apart printed 470 at
  two cycles and 0 at one. To choose the entry again one cycle later, the other eleven entries must all be
  victims or hits of the two pairs in lookup, each of which has at most seven blocks besides the one that it
  fills into that entry: 14 at most, so the order is possible at 12 entries and not at 16. The cycle model finds it
  at 12 entries (model notes, section Victim search), and the pipeline Murphi model's trace of it stands in the
  model checking notes (entry chosen again while its fill is in flight), but no committed bench run reaches it. On
  a scratch copy of 2282896 whose ``victim_in_flight`` case took the mesh of the search's trial 1604 at Bayer
  phases 1 and 3, the ``conflicts`` run passed with 40 such fills one cycle after the earlier choice (19 and 21 in
  the two stripes) and 86 two cycles after; the committed vectors are locked and were not changed. On a
  copy with 32 entries, where the pointer cannot come back in time, the run failed on the zero count, and on a
  copy that drops a fill landing two cycles after another into the same entry it failed on
  ``fill_lands_at_t2``, while the other eleven runs passed. The count depends on the pipeline's timing, so a
  change that loses it fails the run and ``make vectors``, and the search must be run again.
* Release 1.2 adds the ``range_error`` cases for ``OUTPUT_RANGE_ERROR`` at the start of the ``widths`` run
  (``+test=widths +range_error``), since sign-off takes twelve runs at most: the bit set one pair over and not at
  exactly ``WIDTH``, no set with ``ARM`` = 0 or by ``GEOMETRY`` and ``OUTPUT`` writes, a ``CONTROL`` header
  followed by a header, a clear and an event in the next frame, a ring reset while set, and stripes armed with the
  bit set whose pixels still follow the cut range. The run failed on the 1.1 RTL and in gate simulation of the 1.1
  synthesized and routed netlists, with the same ten errors, and passes on 1.2 (run R12). With the reset value
  of ``OUTPUT`` every armed stripe narrower than 256 sets the bit, so the expected status of 32 stripes in nine
  earlier cases gained it; no pixel changed.
* Release 1.3.1 adds stripes at the limits of the geometry and the mesh fields, with the RTL of 1.3 (run R15).
  ``narrow`` gains walks that start on an odd column at every ``CELL``, so that the odd site of a pair opens the
  next mesh cell, and a ``CELL`` 3 stripe at X0 = 0, whose start pass takes a weight of 256. ``widths`` gains x
  fields that swing from +127.996 to -128 px at ``CELL`` 2 and 3, on which each value of the mesh unit needs every
  bit that a legal mesh can ask of it. ``tallmesh`` gains the tallest legal stripe, 3,072 rows at ``CELL`` 3 with
  66,048 beats. ``configs`` takes odd gains that set every bit of each channel, up to 0xC05, with scaled values
  above 8,191 in every channel. ``small`` cuts its output ranges and sets red and blue apart from green, so that
  the ``backpressure`` and ``core_reset`` runs meet margin pairs at zero credits among dense fill stalls; the
  ``core_reset`` run holds ``rgb_ready`` high half the time, so its reset still lands with beats in the output
  FIFO. Bugs planted in a copy of the RTL (``tb/probes.tsv``, ``make bench-probes``) that the 1.3 vectors pass fail
  these runs.
* Project scripts: a scan shift simulation through all 16 chains, a four-state run in which no control output is
  unknown after both resets, the SLVT share, the M7 reservation on the routed layout and the abstract, and the
  pin order. Each was seen to fail on a broken copy of its input.
* The recovery test (``tb/recovery/``, ``make recovery``, in CI) times the core's recovery after a core reset at
  the ports, in the simulator at the rated clocks. Sixteen rounds each reset the core alone, with ``rst_n`` low for
  four to eight core cycles and released at each of the four core edges within a ring cycle. In a start round
  ``ARM`` is set and a first beat with ``raw_sos`` is offered from the release on, and ``CONTROL`` is read back to
  back until ``ARM`` clears; in a hold round ``HOLD`` is set and answered before the reset, and ``STATUS`` is read
  until ``MESH_OPEN`` is 1 again. Reads come two ring cycles apart, so each change is known to within eight core
  cycles. Counted from the rise of ``rst_n``, the window follows the interface specification (sections Resets,
  Stripe start and configuration, and Mesh writes): ``ARM`` clears no earlier than 55 core cycles and three ring
  cycles and no later than 65 core cycles, two core cycles and four ring cycles; ``MESH_OPEN`` rises no earlier
  than 55 core cycles and one ring cycle and no later than 65 core cycles, two core cycles and three ring cycles.
  On the RTL, ``ARM`` cleared within 66.6 to 81.6 core cycles and ``MESH_OPEN`` rose within 58.6 to 73.6. The
  bench's ``core_reset`` and ``reset_handover`` runs reset the core but check no timing after the release, so a
  copy of the RTL whose recovery skips its 32 quiet cycles (the compare of ``recovery_quiet`` with 31 inverted, in
  ``ldc_config_sync.sv``) passes all twelve runs. It fails the recovery test in every round, with ``ARM`` cleared
  within 35.5 to 50.6 core cycles and ``MESH_OPEN`` risen within 27.6 to 42.6; a copy that waits 64 quiet cycles
  fails every round on the other side, at 98.6 to 113.6 and 90.6 to 105.6. Sign-off's faults check plants both
  copies (``tests/faults/``) and requires the test to fail on each, in CI and in every sign-off run. The test
  times the recovery at the rated clocks only: the ring periods of up to 14 core periods that the recovery allows
  are not run, and no run looks for a handshake that a shortened recovery could break.

Mutant survivors
^^^^^^^^^^^^^^^^

Every survivor of sign-off's own draw was run again with all twelve runs and read against the RTL. A mutant in
the table below with no port effect is one that no legal input can show, so the bench gains no test for it.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Class
     - Argument
   * - ``u_mesh.write_taken`` stuck at 0 (``ldc_mesh.sv``)
     - no port effect
     - The staged mesh word is written again in the cycles that follow while ``mesh_write_valid`` is still high,
       each time to the same address with the same data, because ``mesh_write_address`` and ``mesh_write_data``
       load only on a take, and the next take waits until ``mesh_written`` falls after a round trip through the
       ring domain. The repeats need the mesh unit idle and end in the cycle after ``mesh_write_valid`` falls,
       while a stripe's first mesh read comes at least eight cycles after its start. The extra
       ``mesh_write_done`` pulses arrive while ``mesh_written`` is set, which blocks a take, so they change nothing.
   * - bit 1 of the resampler's vertical product inverted (``ldc_resampler.sv``)
     - equivalent
     - In ``top * 32 + product + 512`` the other addends have bits 4:0 at zero, so product bits 4:0 reach the sum
       with no carry out of bit 4, and the sample takes bits 21:10. Bits 0 to 4 of the product never show.
   * - read enable of the lower row-store macro held at 1 (``ldc_rf_128x64.sv``)
     - no port effect
     - The extra reads fall on the row store's clock edges that carry only a write from the column stage. The
       column stage loads the read word only on ``read_valid``, which follows a cycle with ``in_valid``, and in
       that cycle the read is enabled in the design as well.
   * - ``at_or_after[e] | pointer[i]`` inverted (``ldc_patch_lookup.sv``)
     - timing only, not caught
     - The candidates are still ranked once each, so the victims are distinct entries that the pair does not
       hit, and any such order is legal (section Lookup rules): pixels, flags and status stay the same. The stalls
       do change: with the draw's own bench build and the 1.3 vectors, the ``conflicts`` run takes 81,941 core
       cycles instead of 81,289. Neither specification fixes the cycle timing beyond the workload's sustained
       figure, and the workload keeps its 76,328 cycles, so no check that follows them can catch it.
   * - core reset of ``u_mesh.u_interp.fetch_second`` lost (``ldc_mesh_interp.sv``)
     - no port effect under a legal reset
     - During a reset the flag follows ``read_first``, which is low from the second reset cycle on because
       ``row_active`` is reset. A core reset lasts at least four cycles (interface specification, section Clocks
       and resets), so the flag is low when it ends. What it moved in the first cycles (``fetch_column``,
       ``tag1_second``) is read only in a row, and the next stripe start clears it.

Eight seeded draws of the release 1.3 bench (``--only mutants --seed N``, N from 1 to 8, at 251f72c) met both bars,
with 26 to 29 of 30 caught over all modules and 17 to 20 of 20 in control logic. Their 31 survivors led to the
vectors and the stimulus added since, each of which fails on the survivor that it answers or on a copy of the RTL
with the same change (``tb/probes.tsv``):

* stripes at odd ``X0``, where the stepper's flag for an odd site that starts a mesh cell is set (no earlier
  vector had an odd ``X0``);
* a stripe of 2,200 rows, where the input's row count passes bit 7 and the row window passes block row 1,024;
* short stripes whose tags alias the stripe before, where an entry left valid across a stripe end hits;
* a stall of every stripe's last beat in the ``backpressure`` run, where nothing is queued behind the output
  register. A copy whose ``rgb_valid`` follows the FIFO alone passed all twelve runs before it;
* in the ``meshwrite`` run, a commit of the next word right behind the previous one, at two words that the
  stripe uses. It is answered busy and committed again, or accepted, when it must land, so a copy that accepts
  it while the previous word is on its way and loses it fails on the pixels.

Most of the others have no port effect for the reasons in the table above: stage registers and clock gates held
open, repeated writes of one value, lost resets that a legal reset clears. The rest are open. Several change only
the cycle timing (the victim order, the stripe-start copy one cycle late, the mesh fetch released a slot early),
which neither specification fixes. Two could change the mesh after a ring reset that lands between a commit and the
core's take of the word, a window of a few core cycles that no run aims at. One term of the victim ranking's prefix
count was not analysed. None of these has a test yet.

The sharpening unit's stage gates, left out of release 1.3 (section Power), move the draw onto an inverted bit 0
of the blue low product of the first stage, ``p1_product_low``. That mutant is equivalent too. The product is
unsigned and 18 bits wide, and the next stage forms ``((high << 6) + low + 128) >> 8`` in 30 bits, in which the
other two addends have bits 5:0 at zero. Bits 5:0 of ``low`` therefore reach the sum with no carry into bit 6,
and the shift drops them, so no input shows the mutant, whatever the gains. The earlier account, that the vectors
hide it because every blue gain in them is even, was wrong, and no test can catch the mutant. Sign-off's analysis
left it undecided, so it would still count as a survivor. The stage gates therefore stay out of releases 1.3.1
and 1.4 (design review, case G1).

RTL freeze
----------

The RTL was frozen at commit ``a6dc8eb`` (registered raw port, output flags reset), with the outline that its
first synthesis gives: a die and core of 216.27 x 144.18 um. Later RTL changes need a reason from a report, a
review or a failing test.

Changes after the freeze, each from the second review (design review, cases S1 to S6), keep the outline:

* the ``OUTPUT`` register and the output range with its walk (S1);
* shadow writes refused while ``ARM`` is set, with ``SHADOW_WRITE_ERROR`` (S3);
* ``HOLD`` as a four-phase request and answer (S4);
* the assertion that every fill reads a written block row (S6), which adds no logic;
* ``PATCH_ENTRIES`` at the planned 12 (release 1.5 and 2.1), since the requirements plan 12 and no measured case
  needs another count (section Cell estimate).

Change record
-------------

Release 1.5 and release 2.1: the patch file at 12 entries
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Both products take the RTL with ``PATCH_ENTRIES`` at the planned 12 (section Cell estimate) and are laid out again
from synthesis with the flow, settings and floorplans of 1.4 and 2.0. Release 1.5 keeps the 31,182 um2 slot at
both grades, with release 1.3's outline, ports, pin shapes and pin order; release 2.1 keeps the compact outline and
1.5's ports and pin order. Both are signed off at the same locked limits, and the sustained figure keeps its goal.
The ECO hold round leaves the build (section Clock tree and repair). Run R18 signed both off.

Release 2.0: the compact derivative
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 2.0 lays the RTL of release 1.4 out again in a 192.78 x 128.52 um die, 79.5% of 1.4's, for the ISP's
lower-cost part, which runs its core at 1.0 GHz only. It keeps 1.4's ports on the same edges and layers in the same
order and meets the block's 1.0 GHz targets, with the standard-cell energy of the workload at most release 1.3's
(section Compact derivative). The RTL, the bench and the constraints are 1.4's; the layout has its own settings
(``flow/compact.mk``), macro plan, placement density, spare grid and sign-off configuration, and the flow gains an
ECO hold round and a hold-trim rule for SRAM pins that leave the 1.4 layout unchanged. Every configuration now
holds the block's 6 ps of FF hold by a goal. Release 1.4 stays the product for the 1.2 GHz grade and the
31,182 um2 slot, built and signed off from the same tree. Run R17 signed off both layouts.

Release 1.4: the 1.2 GHz grade
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.4 is an all-layer spin of 1.3.1 closed at 833 ps, with the ports, pin shapes, pin order and outline of
release 1.3, so that it drops into the same slot. The RTL and the bench are 1.3.1's. The functional constraints
take the core period from a variable (section Speed grades), and the one layout is signed off at both grades by
two sign-off configurations, each pinning its own period. The flow repairs hold to the block's margin, trims the
hold cells that routing made surplus, and swaps the worst paths of the timing study's four SLVT classes to SLVT
on the routed layout (section Speed grades). The frozen check compares the interface with 1.3's final DEF, which
``make start-1.3`` rebuilds at 5d05d2c and checks against its digests. The sharpening stage gates stay out
(section Power). Run R16 signed it off at both grades.

Release 1.3.1: a stronger bench on the layout of 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3.1 keeps the RTL, constraints and flow of 1.3, so its layout and hand-off views are 1.3's, and
strengthens the bench against the bench review of release 1.3 (design review, cases B1 to B6) and the survivors
of eight seeded mutant draws (section Verification). The vectors gain odd walk starts, mesh fields at the widths'
limits, the tallest legal stripe, odd gains on every bit and back-pressure against margin pairs, still in twelve
runs and with the workload's vectors unchanged. The bench of 1.3.1 is the one against which the next change of
the RTL, the faster grade that run R14 studied, is to be checked. Run R15 signed it off.

Release 1.3: all-layer spin for power
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Release 1.3 folds release 1.2's ``OUTPUT_RANGE_ERROR`` into the RTL, the model and the tests, which become the
locked bench of 1.2 with its run list and vectors, and rebuilds every layer of the layout with the power changes
of section Power. The interface stays 1.2's: the sign-off configuration keeps the ports, pin shapes, pin order and
outline against 1.2's final DEF, which ``make start-1.2`` rebuilds at cc7f831 and checks against the release's
digests (design review, case P3). No timing exception was added (case P5). Run R13 signed it off with the
standard-cell energy of the workload 13.5% below 1.2's in the same number of cycles.

Release 1.2: ``OUTPUT_RANGE_ERROR`` in metal
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

**Reason.** After the RTL freeze and the release of 1.1, software asked the block to tell it when an armed shadow
set's output range runs past the stripe, which the formulas of the interface specification (section Output range)
otherwise cut silently. The answer is ``STATUS`` bit 5, ``OUTPUT_RANGE_ERROR`` (interface specification, sections
Registers, Output range and Where requests meet). The base layers of 1.1 are taken as fixed, so the change is made
in metal on the spare cells. A change review found five faults in the first draft of the request, all fixed before
the work (design review, cases C1 to C5).

**Sources.** At release 1.2 the RTL, tests and flow of 1.1 stayed in the repository as they were, so that the flow
rebuilt the 1.1 layout, and ``make`` checked its DEF and GDS digests against the release record before any edit.
The change to the ring node's sticky bits, the model, the vectors and the bench was a patch, which ``make`` applied
to a copy of the sources. Release 1.3 folds the change into the RTL, so the patch, the scripts named below and
their make targets stand at the release's commit, cc7f831, where ``make release-1.2`` still runs them; this tree
rebuilds 1.2 there (``make start-1.2``).

**Patch.** We synthesise the new RTL with the flow's synthesis script; its register set differs from 1.1's by
``u_ring_node.sticky[5]`` alone. ``eco/derive_patch.py`` cuts that register's fan-in cone out of the netlist at
register outputs and ports (53 cells, 45 sources) and writes each cell as its Liberty function. The read path of
bit 5 is the one term that the new RTL adds to the next state of ``ring_out_data[5]``, where 1.1 reads 0: a
``STATUS`` read that executes, with the bit set. ``eco/patch.sv`` joins the two, with the old D of
``ring_out_data[5]`` as an input, and synthesis maps the whole onto the logic types of a spare group alone. The
equivalence check of sign-off proves the patched netlist equal to the new RTL's synthesis, and its RTL check
compares it with the new RTL.

**Choosing spares.** ``eco/choose_spares.py`` places the patch's cells at the mean of what they connect to, then
gives each the nearest spare of its type whose use still leaves every standard cell, used spares among them,
within 35 um of an unused spare of that type. Swaps between cells of one type then shorten the patch's nets.

**Flop.** The new register takes a spare ``SDFHx1``. Its clock leaf and chain place are chosen together: among
pairs of consecutive chain-0 flops that share one ``ring_clk`` leaf net, the pair and spare flop nearest to the
patch. The flop's ``CLK`` moves from its core leaf to that leaf net, its ``SI`` takes the first flop's scan output
net and its ``QN`` drives the second flop's ``SI``, and its ``SE`` joins the first flop's enable net. No scan link
crosses leaves, so the link needs no hold cell. Chain 0 grows by one flop and one inversion.

**Routing.** Only pins change. Every net that gains or loses a pin loses its wires and is routed again, in
the router's incremental mode, on M2 to M7 and around the M7 reservation; the detailed router may move
neighbours, which are counted. Fill, taps and every cell keep their places. Timing and slew closed without a
buffer, so no spare buffer or inverter pair was needed for repair.

**Frozen comparison.** The ECO's sign-off configuration (``signoff/ldc_eco.toml`` at cc7f831) compares the final layout with
the 1.1 final DEF:

* kept: ports, pins, pin order, outline, placement and base layers, so that no cell is added, moved, resized or
  removed; the clock tree, except the spare flop that moves from the core tree to the ring tree; the layers M8,
  M9, V7 and V8;
* not kept: the netlist and the logic, which the change alters by design; the layers M1 to M7 and V1 to V6. M1
  itself is unchanged in the GDS, but the new VIA12s land on the spares' M1 pins, and the comparison counts a via
  on its lower layer.

Its targets add ``cells_added``, ``cells_removed`` and ``cells_moved`` of 0 to the block's own, which stay as
they are.

**Result (run R12).** The ECO used 96 of the 1,017 spares in 28 of the 113 groups: 25 AOI21x1, 22 INVx2,
18 NAND2x2, 18 OAI21x1, 8 XOR2x2, 4 NOR2x2 and the flop ``spare_g106_flop``, with no BUFx4. Of the 95 logic cells,
61 form the output range compare, 26 the frame decode, 4 the register's next state and 4 the read path. The flop
sits on ``clknet_leaf_13_ring_clk`` between ``u_config_sync.held_shadow[102]`` and ``[108]``. 173 nets changed
pins and the router moved 4 more; no cell was added, moved, resized or removed. Against the 1.1 GDS, the masks
V1 to V6 and M2 to M7 changed, and every base layer, V0, M1, V7, M8, V8 and M9 did not. Every type of spare still
lies within 35 um of every cell, the AOI21 and OAI21 within 34.7 um, so the ring node's neighbourhood has little
reach left for the next change. The integration notes list the used spares by group.
