Interface specification
=======================

The ``ldc`` block takes raw Bayer blocks of one image stripe on its west edge, corrects lens distortion and
lateral colour through a displacement mesh, demosaics and sharpens, and delivers RGB pixel pairs on its east
edge. A register ring at 250 MHz configures it. This document gives what is seen at the ports and registers,
fully enough to verify the block from. The arithmetic is defined in the block specification (section
Function), and the reference model in ``model/`` implements both documents.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``clk``
     - in
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - core reset, active low, asynchronous at the port
   * - ``ring_clk``
     - in
     - ring clock, 250 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - ring reset, active low, asynchronous at the port

Each reset passes a two-flop synchronizer of its own clock and acts synchronously inside, at the third edge of
its clock after the port changes, both when it falls and when it rises. It must be held low for at least four
cycles of its clock, with the clock running. Counted in edges of its own clock from the port's change:

* After ``rst_n`` falls, ``raw_ready`` and ``rgb_valid`` can still be high at the first three ``clk`` edges, the
  third being the edge at which the reset acts. A raw beat taken at them is discarded with the stripe in progress.
  Both are low from the fourth edge. After ``rst_n`` rises, ``raw_ready`` is high no earlier than the fourth edge.
* After ``ring_rst_n`` falls, words at the first two ``ring_clk`` edges are forwarded and executed. From the third
  edge to the third edge after release, words are dropped.

Every crossing between the two clocks is a four-phase handshake and works at any ratio of their frequencies,
except the core's recovery after a core reset, which needs a ring period of at most 14 core periods. Times given
below in ring cycles assume the core clock at 1.0 GHz.

Raw input
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``raw_valid``
     - in
     - 1
     - a beat is offered
   * - ``raw_ready``
     - out
     - 1
     - the block takes the beat in this cycle; driven by a flop
   * - ``raw_data``
     - in
     - 96
     - one block of 4 x 2 samples
   * - ``raw_sos``
     - in
     - 1
     - first beat of a stripe
   * - ``raw_eol``
     - in
     - 1
     - last beat of a block row

A beat is transferred in a cycle where ``raw_valid`` and ``raw_ready`` are both high. A block covers stripe
rows ``2*br`` and ``2*br+1`` and columns ``4*bc`` to ``4*bc+3``, where ``br`` is the block row and ``bc`` the
block column. The sample of row ``r`` (0 or 1) and column ``c`` (0 to 3) of the block is in bits
``12*(4*r+c) +: 12``. The beats of a stripe come block row by block row from the top, and within a block row
from the left, so a stripe of width W and height H has ``H/2 * W/4`` beats.

The block counts the beats of a stripe from the stripe geometry. ``raw_sos`` must be high on the first beat and
``raw_eol`` on the last beat of every block row. A beat whose flags disagree with the count is still used as data
at its counted position, and sets ``FRAMING_ERROR``. A beat without ``raw_sos`` that arrives while no stripe is
in progress is taken and dropped, and sets ``FRAMING_ERROR``.

``raw_ready`` is low while the core reset acts, at the edges given in section Clocks and resets. Between stripes it
is high only when all of these hold: the previous stripe's last pixel pair has passed the sample read of the patch
file, ``HOLD`` is clear, and no staged mesh word is waiting to be written. During a stripe it is low while the beat
buffer is full, and after the stripe's last beat has been taken it stays low until the next stripe may start.


RGB output
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``rgb_valid``
     - out
     - 1
     - a beat is offered; driven by a flop
   * - ``rgb_ready``
     - in
     - 1
     - the receiver takes the beat in this cycle
   * - ``rgb_data``
     - out
     - 72
     - two pixels
   * - ``rgb_sos``
     - out
     - 1
     - first beat of a stripe
   * - ``rgb_eol``
     - out
     - 1
     - last beat of an output row

A beat is transferred in a cycle where ``rgb_valid`` and ``rgb_ready`` are both high. While ``rgb_valid`` is
high and ``rgb_ready`` is low, the beat and its flags are held unchanged. The left pixel (even column) is in
bits 35:0 and the right pixel in bits 71:36. Each pixel is ``{R, G, B}``, with R in its bits 35:24, G in 23:12
and B in 11:0. A stripe of height H gives H rows of its output range (section Output range), in raster order.
``rgb_valid`` is low while the core reset acts, at the edges given in section Clocks and resets.

Configuration ring
------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ring_in_data``
     - in
     - 32
     - ring word
   * - ``ring_in_valid``
     - in
     - 1
     - a word is present in this ``ring_clk`` cycle
   * - ``ring_in_sof``
     - in
     - 1
     - the word is the first of a frame
   * - ``ring_out_data``
     - out
     - 32
     - forwarded word
   * - ``ring_out_valid``
     - out
     - 1
     - forwarded valid
   * - ``ring_out_sof``
     - out
     - 1
     - forwarded start of frame

The ring has no back-pressure. Every word that arrives with ``ring_in_valid`` high is forwarded on the
``ring_out_`` ports exactly one ``ring_clk`` cycle later, changed only as described below. While the ring reset
acts, at the edges given in section Clocks and resets, words are dropped and ``ring_out_valid`` is low.

A frame has two words. The first word carries ``ring_in_sof`` high; the second is the next word that arrives
with ``ring_in_valid`` high, with ``ring_in_sof`` low.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - ``HOP``
     - the frame is for this block when it arrives with ``HOP`` = 0
   * - 23
     - ``WRITE``
     - 1 for a write, 0 for a read
   * - 22:20
     - reserved
     - forwarded unchanged
   * - 19:16
     - ``STATUS``
     - written by the executing block
   * - 15:8
     - reserved
     - forwarded unchanged
   * - 7:0
     - ``ADDRESS``
     - register address

The second word is the data. Every block on the ring forwards the header with ``HOP`` decremented by one (modulo
256), so that only the block that receives ``HOP`` = 0 executes the frame. The executing block writes ``STATUS`` in
the forwarded header, and for a read replaces the forwarded data word by the register's value. A write takes effect
when its data word arrives. A read returns the value that the register holds in the ring cycle in which its data
word arrives. A frame whose header is followed by another header, before a data word, is not executed, although its
status has already been forwarded. A word with ``ring_in_sof`` low that does not follow a header is forwarded
unchanged. A read of an address outside the map forwards its data word unchanged. A commit's status is decided when
its header passes, before its data word: when mesh writes are both closed and busy the status is 2, and a commit
header without a data word has no effect.


.. list-table:: Frame status
   :header-rows: 1

   * - Code
     - Meaning
   * - 0
     - not executed (the value that the sender puts in)
   * - 1
     - done
   * - 2
     - refused: an address that is not in the map, a mesh commit while mesh writes are closed, or a shadow write
       while ``ARM`` is set
   * - 3
     - busy: a mesh commit while the previous mesh word has not yet been written

Registers
---------

Registers are 32 bits wide, addressed by word. Bits that a table does not name read as 0 and ignore writes.
All registers live in the ring clock domain. Reset values are those after a ring reset. Each event sets its
``STATUS`` bit in one ring cycle, so a write of 1 that arrives after a read has returned the bit as 1 clears it,
unless a later event sets it again.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Meaning
   * - 0x00
     - ``CONTROL``
     - 0 ``ARM``
     - RW
     - 0
     - take the shadow set at the next stripe start; cleared by that start
   * -
     -
     - 1 ``HOLD``
     - RW
     - 0
     - do not start another stripe
   * - 0x01
     - ``STATUS``
     - 0 ``WINDOW_CLAMP``
     - W1C
     - 0
     - a source row fell outside the row window and was clamped
   * -
     -
     - 1 ``UNARMED_START``
     - W1C
     - 0
     - a stripe started without ``ARM`` and kept the previous active set
   * -
     -
     - 2 ``MESH_WRITE_ERROR``
     - W1C
     - 0
     - a mesh commit was refused or found busy
   * -
     -
     - 3 ``FRAMING_ERROR``
     - W1C
     - 0
     - ``raw_sos`` or ``raw_eol`` disagreed with the beat count
   * -
     -
     - 4 ``SHADOW_WRITE_ERROR``
     - W1C
     - 0
     - a shadow write was refused because ``ARM`` was set
   * -
     -
     - 5 ``OUTPUT_RANGE_ERROR``
     - W1C
     - 0
     - a write of ``ARM`` found an output range that ends beyond the stripe (section Output range); from
       release 1.2, and read as 0 in earlier releases
   * -
     -
     - 8 ``BUSY``
     - RO
     - 0
     - a stripe is in progress in the core: from its first beat until its last beat has been written into the
       line buffer, which can come after that beat was taken. The stripe's output may still be leaving after
       ``BUSY`` falls.
   * -
     -
     - 9 ``MESH_OPEN``
     - RO
     - 0
     - mesh writes are accepted: ``HOLD`` is set and the core has answered it while idle, that is with no stripe
       in progress and the previous stripe's last pair past the sample read of the patch file (section Mesh
       writes)
   * - 0x02
     - ``GEOMETRY``
     - 8:0 ``WIDTH``
     - RW shadow
     - 256
     - stripe width in pixels, a multiple of 4 from 16 to 256
   * -
     -
     - 27:16 ``HEIGHT``
     - RW shadow
     - 64
     - stripe height in rows, even, from 8 to 4094
   * - 0x03
     - ``POSITION``
     - 12:0 ``X0``
     - RW shadow
     - 0
     - image column of the stripe's column 0
   * -
     -
     - 28:16 ``Y0``
     - RW shadow
     - 0
     - image row of the stripe's row 0
   * - 0x04
     - ``MESH_CONFIG``
     - 1:0 ``CELL``
     - RW shadow
     - 3
     - mesh cell size, 2^(5+CELL) pixels (32 to 256)
   * -
     -
     - 5:4 ``BAYER``
     - RW shadow
     - 0
     - colour of stripe pixels (0,0), (1,0), (0,1), (1,1): 0 RGGB, 1 GRBG, 2 GBRG, 3 BGGR
   * - 0x05
     - ``GAIN_RG``
     - 11:0 ``GAIN_R``
     - RW shadow
     - 0x100
     - red gain, unsigned, 8 fraction bits
   * -
     -
     - 27:16 ``GAIN_G``
     - RW shadow
     - 0x100
     - green gain, unsigned, 8 fraction bits
   * - 0x06
     - ``GAIN_B``
     - 11:0 ``GAIN_B``
     - RW shadow
     - 0x100
     - blue gain, unsigned, 8 fraction bits
   * - 0x07
     - ``SHARPEN``
     - 7:0 ``GAIN``
     - RW shadow
     - 0
     - sharpening gain
   * - 0x08
     - ``MESH_ADDRESS``
     - 7:0
     - RW
     - 0
     - mesh word address of the next commit, ``17*j + i`` for mesh point (i, j); incremented (modulo 256) by an
       accepted commit
   * - 0x09
     - ``MESH_DATA0``
     - 31:0
     - RW
     - 0
     - ``{Ry, Rx}`` of the staged word
   * - 0x0A
     - ``MESH_DATA1``
     - 31:0
     - RW
     - 0
     - ``{Gy, Gx}`` of the staged word
   * - 0x0B
     - ``MESH_DATA2``
     - 31:0
     - RW
     - 0
     - ``{By, Bx}`` of the staged word; a write commits the staged word
   * - 0x0C
     - ``OUTPUT``
     - 8:0 ``OUT_START``
     - RW shadow
     - 0
     - first output column of the stripe, even, at most ``WIDTH`` - 16
   * -
     -
     - 24:16 ``OUT_WIDTH``
     - RW shadow
     - 256
     - output width in pixels, even, from 16 to 256

The shadow registers (``GEOMETRY`` to ``SHARPEN``, and ``OUTPUT``) form the shadow set. The core holds the active set, a copy of the shadow set that one
stripe uses from its first beat to its last output beat. The active set has no reset: software must arm the
block before the first stripe after power-up. Stripe geometry must keep the stripe inside the mesh:
``X0 + WIDTH <= 16 * 2^(5+CELL)`` and ``Y0 + HEIGHT <= 12 * 2^(5+CELL)``. Other values give unspecified pixels
but never stop the block.

Output range
------------

Stripes may overlap, so that every output pixel of a frame has all its sources inside the stripe that emits it.
Each stripe emits only its output range. In column pairs, with ``P = WIDTH / 2``:

* ``first = min(OUT_START >> 1, P - 8)``
* ``end = max(first + 8, min(first + (OUT_WIDTH >> 1), P))``
* the output columns are ``2*first`` to ``2*end - 1``, so every output row has ``end - first`` beats

The block computes the corrected mosaic over the walk, which is the output range with one more pair on each side
that does not end at the stripe's edge (block specification, section Function). The reset values give the whole
stripe at every width. Values outside the legal ranges are limited by the formulas above and never stop the
block. The input side is unchanged: a stripe always delivers all its ``H/2 * W/4`` beats.

The range that software asks for is checked when it arms the block. A write to ``CONTROL`` with ``ARM`` = 1 sets
``OUTPUT_RANGE_ERROR`` in the ring cycle in which it executes, that is when its data word arrives, if the shadow
registers then hold ``(OUT_START >> 1) + (OUT_WIDTH >> 1) > (WIDTH >> 1)``. The three are the 9-bit fields as
they stand when the write takes effect, and the two pair counts are added unsigned. With ``WIDTH`` 64 and
``OUT_START`` 48, for example, ``OUT_WIDTH`` 16 gives 24 + 8 = 32 pairs and leaves the bit clear, while
``OUT_WIDTH`` 18 gives 33 pairs and sets it. The reset values end exactly at a width of 256, so arming them with
a narrower stripe sets the bit.

The sum is taken on the fields as written, before the formulas limit them. For values outside the legal ranges
(an odd value, or ``OUT_WIDTH`` below 16) the bit follows the same sum and does not tell whether the formulas
moved or widened the range. The arming write itself is unchanged: ``ARM`` and ``HOLD`` are written, the frame
status is 1, and the stripe's output range still follows the formulas. Writes to ``GEOMETRY`` and ``OUTPUT``, a
``CONTROL`` write with ``ARM`` = 0 and a ``CONTROL`` frame that is not executed (section Configuration ring)
never set the bit.

A mesh word has six signed 16-bit fields with 8 fraction bits, in pixels of the image: ``Rx`` in bits 15:0,
``Ry`` 31:16, ``Gx`` 47:32, ``Gy`` 63:48, ``Bx`` 79:64 and ``By`` 95:80. The mesh has 17 x 13 points and 221 words.
The mesh has no reset value.

Stripe start and configuration
------------------------------

A stripe starts when a beat with ``raw_sos`` is taken while no stripe is in progress. The core then asks the ring
domain for the shadow set: the request leaves two core cycles after the first beat is taken, and the ring domain
decides at the fourth ``ring_clk`` edge after the request, three to four ring cycles later. The request waits
longer while the previous start's handshake is still closing, and after a core reset until the core's recovery ends
(section Resets). If ``ARM`` is set when the ring domain decides, it sends the shadow set and clears ``ARM``, and
the core copies the set into the active set; otherwise the core keeps the active set and ``UNARMED_START`` is set.
The beats that arrive meanwhile wait in the beat buffer. Software writes the shadow registers first and ``ARM``
last. A stripe that starts between two shadow writes without ``ARM`` keeps the whole previous active set, never a
mix.


While ``ARM`` is set, a write to a shadow register is refused with status 2, leaves the register unchanged and
sets ``SHADOW_WRITE_ERROR``. ``ARM`` is judged when the header passes. Software that wants to change an armed set
first writes ``CONTROL`` with ``ARM`` clear. A stripe therefore always takes one complete set.

Mesh writes
-----------

Mesh writes are open only while ``MESH_OPEN`` reads 1. Software sets ``HOLD``, waits until ``MESH_OPEN`` is 1,
writes ``MESH_ADDRESS`` once and then ``MESH_DATA0``, ``MESH_DATA1`` and ``MESH_DATA2`` for each word. A commit (a
write to ``MESH_DATA2``) while mesh writes are closed is not applied, returns status 2, sets ``MESH_WRITE_ERROR``
and leaves ``MESH_DATA2`` unchanged. A commit while the previous word is still on its way to the mesh memory
returns status 3, is not applied, sets ``MESH_WRITE_ERROR`` and leaves ``MESH_DATA2`` unchanged. A word reaches the
mesh memory within 16 ring cycles of its commit. The busy window counts from the ``ring_clk`` edge at which the
previous commit's data word arrives, and ends three ring cycles and five core cycles to four ring cycles and six
core cycles after it, once that word is written and its acknowledge is back in the ring domain; it ends later when
the acknowledge of the word before has not yet fallen. At the rated clocks a header five ring cycles after that
data word is busy and one six ring cycles after it is accepted, so frames sent back to back with no idle ring
cycles are answered busy. Every committed word is written before the next stripe's first beat is taken, even if
``HOLD`` is cleared at once.


``HOLD`` reaches the core as a request that the core answers. The request rises when ``HOLD`` is set or a
committed word is on its way, and falls only after the core has answered. The core answers two core cycles after
it has seen the request while idle, and then takes no first beat until it sees the request fall. A new request
rises only after the answer to the previous one has fallen. ``MESH_OPEN`` reads 1 while ``HOLD`` is set, the
request is up and the answer is seen in the ring domain. So a commit is accepted only while the core is idle and
held for the current setting of ``HOLD``, and no stripe starts between an accepted commit and the write of its
word. ``MESH_OPEN`` can read 1 while the last stripe's output beats are still leaving, which is safe, since that
stripe no longer reads the mesh. When ``HOLD`` is set and cleared again during a stripe, the core answers once the
stripe is over, and the next stripe starts after the answer's round trip, a few ring cycles later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - A patch-file fill and an input write on one line-buffer bank in one cycle
     - Never both. The input writes into a bank that the pixel pair in lookup does not claim. When its beat
       buffer is full it claims the bank, and a pixel pair that needs a fill from that bank stalls a cycle. The
       output data does not depend on the order.
   * - Two fills of one pixel pair on one bank
     - The one that the pair lists first issues, the pair stalls, and the other issues in the next cycle.
   * - Mesh commit while a stripe is in progress, or while the core is in reset
     - Refused with status 2, ``MESH_WRITE_ERROR`` set, the mesh unchanged. In a core reset it is refused once
       ``MESH_OPEN`` has fallen in the ring domain, at the second ``ring_clk`` edge after the reset acts (at most
       three core cycles and two ring cycles after ``rst_n`` falls). A commit whose header arrives at that edge or
       earlier is accepted, and its word is written after the core's recovery (section Resets).
   * - Mesh commit while the previous word is pending
     - Busy, status 3, ``MESH_WRITE_ERROR`` set, the staged word not sent.
   * - Stripe start without ``ARM``, or between shadow writes
     - The active set is kept, ``UNARMED_START`` set.
   * - Shadow write while ``ARM`` is set
     - Refused with status 2, the register unchanged, ``SHADOW_WRITE_ERROR`` set.
   * - ``HOLD`` cleared and set again before the core has answered the new request
     - ``MESH_OPEN`` stays 0 and a commit is refused with status 2 until the core has answered. A stripe whose
       first beat the core took in between runs to its end first.
   * - ``ARM`` written as the start request arrives in the ring domain
     - The ring domain decides in one ring cycle: the write and the request are taken in arrival order, the
       write first if both arrive in one cycle.
   * - Write of 1 to a ``STATUS`` bit in the cycle its event arrives
     - The bit stays set: the event wins.
   * - Write of 1 to ``OUTPUT_RANGE_ERROR`` and a write of ``ARM`` that sets it
     - Never in one cycle, because each is the execution of a frame and a frame takes two words. They take effect
       in frame order, so an arming write in the frame after the clear sets the bit again.
   * - Ring frames during a core reset
     - Executed; a mesh commit as in the row on a commit while the core is in reset.
   * - Ring frames during a ring reset
     - Dropped, not forwarded.
   * - A source row outside the row window
     - Clamped to the window's edge, ``WINDOW_CLAMP`` set (block specification, section Row window).

Resets
------

A core reset alone (``rst_n``) returns the pipe to idle. The stripe in progress is dropped: beats already
taken are discarded and its remaining output never appears. ``raw_ready`` and ``rgb_valid`` are low while the
reset acts (section Clocks and resets). The ring keeps running: registers, ``HOLD`` and the status bits are
unchanged, and events that the core raised before the reset acted are still reported. ``ARM`` and the active set
are unchanged too, unless the reset meets a stripe start. A start request that reached the ring domain before the
reset cut it is still decided: if ``ARM`` was set, ``ARM`` is cleared and the core loads the armed set into the
active set, although the stripe is dropped. A request cut before the ring domain saw it leaves ``ARM`` set. The
armed set is never lost.

After the release the core recovers: 32 core cycles, then two round trips of a flag through the ring domain,
about 55 to 65 core cycles after ``rst_n`` rises at the rated clocks. Until the recovery ends the core sends no
stripe start request, does not answer ``HOLD`` and writes no committed word; a first beat taken meanwhile waits
in the beat buffer. A mesh word that was committed before or during the core reset is written once the core has
recovered and is idle and holding. After the reset, the next beat with ``raw_sos`` starts a new stripe.

A ring reset alone (``ring_rst_n``) returns every register to its reset value, clears ``ARM``, ``HOLD``, the
status bits and a staged mesh word that has not been committed, and drops ring words as described above. It
does not disturb a transfer that the core is taking: a shadow set or mesh word already offered to the core
stays valid until the core has it. The active set and the stripe in progress are unaffected. A stripe start
request that arrives during a ring reset is answered after it, as unarmed. Core events raised while the core sees
a ring reset are lost; the core sees it from about two core cycles after it first acts until about one ring cycle
and two core cycles after it last acts.

At power-up both resets must be applied together, overlapping for at least four ``ring_clk`` cycles. A joint reset
of both domains also drops a committed mesh word that has not yet been written; either reset alone keeps it.

No port takes a transfer while the logic behind it is in reset: ``raw_ready`` is low in a core reset, and ring
words are dropped in a ring reset, at the edges given in section Clocks and resets.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - chain inputs; chain 0 holds the ring clock domain, chains 1 to 15 the core
   * - ``scan_out``
     - out
     - 16
     - chain outputs

``scan_en`` must be 0 in functional operation. Shift runs at up to 100 MHz on both clocks. Every chain has
an odd or even number of inverting scan flops, listed with the layout, so a chain may return its input
inverted.
