ganges-me specification
=======================

ganges-me is the second-field motion estimator of a 1080i MPEG-2 4:2:2
contribution encoder, built on IHP SG13G2 for a 160 MHz core clock. For each
macroblock of the second field it searches two reference fields, refines the
best vectors to half-pel, evaluates dual-prime and picks the prediction mode.
It emits one 64-bit result per macroblock.

The two reference fields are:

- field A, the first field of the same frame (opposite parity), which the
  first-field encoder writes into the frame store while we search it, and
- field B, the previous frame's same-parity field, which is complete.

The design has two levels. The top ``ganges_me`` holds four instances of one
hardened search partition ``me_search`` (``u_search0`` to ``u_search3``),
placed in a row in orientation R0.

Terms and sizes
---------------

.. list-table::
   :header-rows: 1

   * - symbol
     - meaning
     - value
   * - C
     - candidate columns per partition (parameter ``COLUMNS``)
     - 10
   * - W
     - picture width in macroblocks (configuration)
     - 1 to 120
   * - H
     - field height in macroblock rows (configuration)
     - 1 to 34
   * - x0, y0
     - field position of the current macroblock, 16 mbx and 16 mby
     -
   * - cur[i][j]
     - current macroblock pixel, row i, column j (0 to 15)
     -

A field is 16W pixels wide and 16H lines high. The field size used for
fetches, masks and the last-row compare is always a whole number of
macroblocks. For 1080i this is 544 lines (34 rows), so the frame store must
hold lines 540 to 543 of each field as the first-field encoder codes them.

The search range is -16 to +16 field lines vertically and 4C positions
horizontally (-2C to 2C-1, so -20 to +19 at C = 10). Vectors are given in
half-pel units, so a vector (vx, vy) lies within vx from -4C to 4C-2 and vy
from -32 to +32.

Function
--------

This section defines the results bit for bit. The reference model in
``model/`` follows it, and the testbench compares the RTL with the model.

Prediction
~~~~~~~~~~

The prediction of a 16x16 block from field F at half-pel vector (vx, vy) is
the one of ISO/IEC 13818-2, section 7.6.4 (half-pel form). With
``ix = vx >> 1``, ``fx = vx & 1`` (arithmetic shift) and likewise iy and fy,
and ``p(a, b) = F[y0 + iy + a][x0 + ix + b]``:

.. list-table::
   :header-rows: 1

   * - fx, fy
     - pred[i][j]
   * - 0, 0
     - p(i, j)
   * - 1, 0
     - (p(i, j) + p(i, j+1) + 1) >> 1
   * - 0, 1
     - (p(i, j) + p(i+1, j) + 1) >> 1
   * - 1, 1
     - (p(i, j) + p(i, j+1) + p(i+1, j) + p(i+1, j+1) + 2) >> 2

A vector is inside the field when every pixel that its prediction reads lies
in the field: ``x0 + ix >= 0``, ``x0 + ix + 15 + fx <= 16W - 1``,
``y0 + iy >= 0`` and ``y0 + iy + 15 + fy <= 16H - 1``. Every block of every
lane, 16x8 included, is judged by this 16x16 rule.

The costs are sums of absolute differences (SAD) between cur and pred:
``U`` over rows 0 to 7, ``L`` over rows 8 to 15 and ``U + L`` for 16x16.

Integer search
~~~~~~~~~~~~~~

Partition p searches field ``p / 2`` (0 is A, 1 is B) over the horizontal
half ``h = p % 2``. Its candidates are integer vectors (dx, dy) with
dy from -16 to +16 and ``dx = base + g C + c``, where ``base`` is -2C for
h = 0 and 0 for h = 1, the group g is 0 or 1 and the column c runs from 0 to
C-1. Candidates outside the field are masked.

The scan order is g, then dy from -16, then c. Each of the three lanes keeps
the minimum cost over the valid candidates: lane 0 the 16x16 SAD, lane 1 the
upper 16x8 SAD (U) and lane 2 the lower 16x8 SAD (L). On equal cost the
candidate found first in scan order is kept.

Half-pel refinement
~~~~~~~~~~~~~~~~~~~

Each lane's integer best (bx, by) gives the half-pel vector (2bx, 2by) and
its eight neighbours (2bx + hx, 2by + hy), taken in the order (hy, hx) =
(-1,-1), (-1,0), (-1,1), (0,-1), (0,1), (1,-1), (1,0), (1,1). A neighbour is
masked when it is outside the field or outside the half-pel range given
above. The lane's cost rule applies (lane 1 rows 0 to 7, lane 2 rows 8 to
15). The refined best is the integer best unless a valid neighbour costs
strictly less, and among neighbours of equal cost the first in the order
wins. A lane with no valid integer candidate reports no vector.

Dual-prime
~~~~~~~~~~

The same-parity vector mv is the refined 16x16 best of partitions 2 and 3
(the lower cost, partition 2 on a tie). When neither has one, dual-prime is
not evaluated. The derived opposite-parity vector follows ISO/IEC 13818-2,
section 7.6.3.6, for field pictures (m = 1)::

    ax = (mvx + (mvx > 0)) >> 1
    ay = ((mvy + (mvy > 0)) >> 1) + e

where e is +1 when the second field is the bottom field and -1 when it is the
top field (configuration bit ``second_bottom``). For each differential
(dmx, dmy), each from -1 to +1, taken in the order of the neighbours above
with (0,0) fifth, the opposite-parity vector is (ax + dmx, ay + dmy) in
field A and::

    pred_dp[i][j] = (predB(mv)[i][j] + predA(ax + dmx, ay + dmy)[i][j] + 1) >> 1

A differential whose field A vector is outside the field is masked. The
dual-prime cost is the minimum 16x16 SAD of pred_dp over the valid
differentials, the first in order on ties, plus ``bias_dp``.

Mode decision
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - code
     - vectors
     - cost
   * - field
     - 0
     - lane 0 best of the four partitions
     - its SAD
   * - 16x8
     - 1
     - lane 1 and lane 2 bests of the four partitions
     - U + L + bias_16x8
   * - dual-prime
     - 2
     - mv, and (ax + dmx, ay + dmy)
     - as above

Each "best of the four partitions" takes the valid lane result of lowest
cost, the lower partition index on a tie. Its field select is 0 for field A
(partitions 0 and 1) and 1 for field B. The mode of lowest cost wins, the
lower code on a tie. A mode with no valid vector takes no part. When no mode
is valid (which a legal configuration cannot cause, because vector (0,0) of
partition 1 is always inside the field) the code is 3 and the other fields
are zero.

Results
~~~~~~~

One word leaves per macroblock, in raster order of the field.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - field mode
     - 16x8 mode
     - dual-prime mode
   * - 63:62
     - mode code
     - 0
     - 1
     - 2
   * - 61
     - vector 0 field select
     - of the 16x16 best
     - of the upper best
     - 1
   * - 60:54, 53:47
     - vector 0 x and y, half-pel, two's complement
     - 16x16 best
     - upper best
     - mv
   * - 46
     - vector 1 field select
     - 0
     - of the lower best
     - 0
   * - 45:39, 38:32
     - vector 1 x and y
     - 0
     - lower best
     - ax + dmx, ay + dmy
   * - 31:30, 29:28
     - dmx, dmy, two's complement
     - 0
     - 0
     - differential
   * - 27:17
     - zero
     -
     -
     -
   * - 16:0
     - cost of the chosen mode
     -
     -
     -

Organization
------------

Partition
~~~~~~~~~

The partition holds its window in four banks, ``RM_IHPSG13_1P_256x64_c2_bm_bist``
behind the wrapper ``me_sram_256x64``. The window is a ring of eight strips of
16 pixels by 49 lines (lines -16 to +32 from the macroblock's top line). A
64-bit word holds 8 pixels, the leftmost in bits 7:0.

A field pixel x of a macroblock row whose ring offset is ``off`` lies at ring
position ``rx = (x + 16 off) mod 128``, in ring word ``w = rx / 8``. Word w
of window line l (0 to 48) is held in bank ``(w + 2l) mod 4`` at address
``4l + w / 4``. Any four consecutive words of a line then lie in four
banks, and two consecutive lines of one strip fill all four banks, so two
fill beats can be written in one pause.

Every search cycle reads four words (32 pixels) of one line. An aligner
picks the 16 + C - 1 pixels that the group needs (25 at C = 10). The window
line of search row r at vertical position dy is ``l = dy + 16 + r``.

A search position whose C candidates all lie outside the field is skipped
inside the partition. Its 16 tokens read no bank, load neither the row nor
the column registers and hand nothing to the lanes, which would mask every
one of its candidates. The sequencer still issues them, so the schedule and
the cycle count do not change.

The field rule of the function section holds separately in x and in y, so
position (g, dy) of a partition has a candidate inside the field exactly
when both of these hold:

- the group has a column inside, ``x0 + base + g C + C - 1 >= 0`` and
  ``x0 + base + g C + 16 <= 16W``,
- the position has a line inside, ``y0 + dy >= 0`` and
  ``y0 + dy + 16 <= 16H``.

Every other position reads no bank. Refine and readout tokens always read,
so each bank of a partition is read ``16 P + 38 + 18`` times per macroblock,
where P is the number of positions (of 66) that meet both conditions. The
partition applies the rule to its descriptor in ``ms_token`` and skips
nothing when the descriptor's macroblock lies outside the field, which no
legal configuration causes.

Skipping saves bank power only near the field edges. Partition 0 skips all
66 positions at ``mbx = 0`` and the 32 above or below the field in the top
and bottom macroblock rows. In the testbench's sustained workload (8 by 3
macroblocks) that is 40.8% of its search positions, and on a 1080i field
(120 by 34) 3.7%.

The C columns (``ms_column``) each take one 16-pixel row per cycle and keep
two accumulators, U and L. At the end of a vertical position they hand their
sums to the best-candidate unit ``ms_best``, whose three serial lanes judge
one candidate per cycle. Every best-candidate compare of the partition is in
``ms_best``, the half-pel ones included.

Refinement reuses the columns. For each lane the partition reads 18 pixels
by 18 lines around its best (10 lines for lanes 1 and 2), interpolates the
eight neighbours into eight columns and hands their sums to the lanes.

Top
~~~

- The current buffer, two ``RM_IHPSG13_1P_64x64_c2_bm_bist``, holds four
  macroblocks as the left and right 8 pixels of each row. It broadcasts one
  row (128 bits) per search or refine token.
- The sequencer issues the tokens, inserts a pause for every fill beat or
  back-to-back pair, spaces readout tokens at least three cycles apart and
  starts a macroblock only when both fields' strips for it have landed.
- The fetch unit requests one strip per field per macroblock, keeps the
  credits, sends the marker after a core reset and gates field A requests
  on the first-field row count.
- The dual-prime unit stages readout rows in two more 64x64 SRAMs and
  evaluates the nine differentials during the next macroblock period. The
  opposite-parity region (18 by 18 pixels) is held raw, three words a row,
  in one SRAM. The same-parity block is interpolated at mv as its rows
  arrive and held as 16 rows of two words in the lower half of the other
  SRAM. The current macroblock's rows are copied into its upper half from
  the broadcast while the macroblock is searched, so the evaluation takes
  no cycle of the current buffer.
- The mode decision picks the mode and queues the results.
- The pass-through is three register stages on ``clk`` with no reset and no
  flow control.
- The register ring on ``ring_clk`` holds the configuration and hands it to
  the core.

Schedule
--------

All four partitions run in lockstep under tokens from the sequencer. A
token is a pause, search, refine or readout. Search, refine and readout
read banks, except the search tokens of a position with no candidate in the
field. A pause reads none, which frees every bank for a fill write, and
no other token is issued on an edge that a fill write holds.

.. list-table::
   :header-rows: 1

   * - phase
     - bank-read cycles per macroblock
   * - integer search, 2 groups x 33 positions x 16 rows
     - 1056
   * - half-pel refinement, 18 + 10 + 10 rows
     - 38
   * - readout of the previous macroblock, 18 rows
     - 18
   * - fill pauses, 2 fields x 49 lines, one per pair or single beat
     - 50 to 98
   * - turnarounds (best after search, best after refinement)
     - about 50

When the fill beats arrive in pairs, a macroblock takes
1056 + 38 + 18 + 50 + 50 = 1212 cycles. When every beat arrives alone, the
pauses grow to 98 and the total to 1056 + 38 + 18 + 98 + 50 = 1260. The
budget is 1280 cycles, so 68 cycles are left in the usual case and 20 in the
worst. 1080i at 29.97 Hz brings 120 x 34 = 4080 second-field macroblocks per
frame, or about 122,300 a second, which at 160 MHz allows 1308 cycles each.

Readout tokens of macroblock n are interleaved with the search tokens of
macroblock n+1, so their three-cycle spacing costs no bank cycles. The cycle
count does not depend on C within 8 to 12.

The sustained workload of the testbench reports ``FIGURE mb_cycles N``, the
mean number of ``clk`` cycles per result over its steady state. The top's
limits hold it to at most 1280.

Fill path
---------

A fill beat must be in the banks of both partitions of its field by the
fifth ``clk`` edge after the cycle in which it is on the pins. The beat and
its pause token take separate paths of fixed length, so the write lands at
that edge in all four partitions whatever the sequencer is doing. Edge t+k
is the rising edge that begins cycle t+k.

.. list-table::
   :header-rows: 1

   * - edge
     - fill beat
     - pause token
   * - t (cycle)
     - on the ``fill_*`` pins
     -
   * - t+1
     - pin register, seen by the sequencer
     -
   * - t+2
     - stripe stage
     - token register in the sequencer
   * - t+3
     - partition input register
     - stripe stage
   * - t+4
     - held (moved aside when the next beat follows it)
     - partition token register
   * - t+5
     - bank write
     - bank write

The bank's write address, enables and data are driven straight from the
partition's input, hold and token registers, with no logic beyond the bank
select. The second beat of a back-to-back pair reaches the input register
at edge t+4 and is written in the same pause from there, so the sequencer
issues no pause of its own for it. Field A beats run west from the north
centre to partitions 0 and 1, field B beats east to partitions 2 and 3, and
each stripe stage sits about halfway along its run.

The credit for a beat is returned after the beat is written or discarded.

Window fetch
------------

The fetch unit requests one strip of 49 window lines per field per
macroblock. The lines are clipped to the field, so a request names 1 to 49
lines and never a pixel outside the field. The two partitions of a field
need strips ``mbx - 2`` to ``mbx + 2`` of the current macroblock row (five
strips, those outside the field excepted), and each new macroblock adds
exactly one.

Strip s of macroblock row r goes to slot::

    slot = (field_base + r W + s) mod 8

and ``field_base`` advances by ``W H mod 8`` at each new field (it is 0
after a core reset). The ring offset of row r is then
``off = (field_base + r W) mod 8``, which is the ``tok_off`` of its
macroblocks. The first strips of row r+1 land in the slots that strips W,
W+1 and W+2 of row r would have used, which lie outside the field, so the
last macroblocks of row r never read them. The first strips of a new field
follow the last row of the old one in the same way.

A slot is fetched again only when every macroblock that needs its old strip
has issued its last readout token. The readout of macroblock n runs during
the search of macroblock n+1, so a slot holds its strip for about one
macroblock longer than the search needs it. Six slots are in use at any
time and the seventh receives the next strip, which leaves one slot spare.

First-field row count
~~~~~~~~~~~~~~~~~~~~~

Field A is written through our pass-through while we search it, and
``ffrow_count`` tells how many of its macroblock rows are written. The
count carries no field identity, and the first-field encoder starts the next
frame's count while our last rows still read the old field. The gate
therefore keeps four registers (all 0 after a core reset):

.. list-table::
   :header-rows: 1

   * - register
     - meaning
   * - ``count_this``
     - rows of the field A that we search now known to be written
   * - ``complete``
     - that field A is written in full
   * - ``count_next``
     - rows of the following field A, counted while ``complete`` is set
   * - ``started``
     - a field has started since the last core reset

A count is acted on three cycles after it is accepted, because the last
write of its row may still be in the pass-through until then. An arriving
count goes to ``count_next`` while ``complete`` is set, and to
``count_this`` otherwise. A count equal to H sets ``complete``.

The fetch unit starts a new field after its last request of the old field
and after the new field's ``cur_sof`` beat has been written into the
current-macroblock buffer. If ``complete`` is set at that point,
``count_this`` takes ``count_next`` and ``complete`` becomes
``count_next == H``. In either case ``count_next`` is then cleared.

Until the first field after a core reset starts (``started`` clear), an
arriving count goes to ``count_this`` and sets no ``complete``. That start takes nothing from
``count_next``, and sets ``complete`` when ``count_this`` equals its H.

A field A request may be issued only when every line y that it names has
``16 count_this > y``, or when ``complete`` is set. Field B requests are not
gated, but the field B request of each strip follows its field A request,
so it waits behind one that waits for a count.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - func
     - shift
     - levels
   * - ``clk``
     - ``clk``
     - 6.25 ns (160 MHz)
     - 40 ns (25 MHz)
     - top and partition
   * - ``ring_clk``
     - ``ring_clk``
     - 25 ns (40 MHz), asynchronous to ``clk``
     - 40 ns (25 MHz)
     - top only

In ``func`` the two clocks are asynchronous. Three kinds of signal cross
between them:

- levels that pass a two-flop synchronizer (``me_sync``) on the receiving
  clock. These are the request and acknowledge of the configuration
  transfer and of the memory test's start, the core's request for a
  configuration and its status, and the test's ``test_running`` and
  ``test_done``,
- the held configuration word, which the core loads only once it sees the
  synchronized request, and which stays unchanged until the acknowledge
  returns,
- the twenty fail flags of the memory test, which come straight from flops
  in the core. The ring loads them only on the synchronized rise of
  ``test_done``, at least two ``clk`` cycles after the last flag settled,
  and sends no new start, which would clear them, until it has loaded them.

The constraints bound every path between the two clocks to one ``clk``
period, and sign-off's crossing list names each signal with its scheme.
The case analysis sets
``scan_en`` and ``scan_mode`` to 0. In ``shift`` it sets both to 1, and the
tester drives one 25 MHz shift clock into both clock ports, so the two
clocks are in phase and timed together. Clock gates are open and the reset
synchronizers are bypassed in that mode, so the reset pins reach every flop
of their domain directly. The test program must therefore hold ``rst_n``
and ``ring_rst_n`` high through every shift and capture, and may change
them only while both clocks are stopped. The shift constraints rely on
this and check no removal from the reset pins. Implementation reads the ``func``
constraints with the two scan inputs left free, so that shift paths are also
timed and repaired at the core clock. Uncertainty is 190 ps for setup and
50 ps for hold in both modes, with 5% derate for on-chip variation.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The read of every SRAM is the tightest path of the design. The kit's slow
Liberty (1.08 V, 125 C) gives ``RM_IHPSG13_1P_256x64_c2_bm_bist`` a clock
to read data of 5.15 to 5.3 ns over the likely clock slews and loads, and
the 64x64 macro the same within 0.01 ns.

.. list-table::
   :header-rows: 1

   * - item
     - ns
   * - period
     - 6.25
   * - setup uncertainty
     - -0.19
   * - clock to read data, 5.3 ns with 5% derate
     - -5.57
   * - setup of the capture flop (``sg13g2_dfrbp_1``, sharp slews)
     - -0.19
   * - left for wire and clock skew
     - 0.30

A clock tree of about 3 ns to each side costs about 0.3 ns of that under
5% derate, which leaves nothing. We therefore place the capture flops beside
the SRAM's data pins, put no logic between pin and flop, and let the clock
reach each SRAM about 0.5 ns before the flops around it. The address and
write side pays for the advance. In the partition the bank enable comes
from the test for positions outside the field, about 20 cells behind the
token and descriptor registers, and it is the tightest bank input there.
With the memory test's block in its last gate it keeps 0.240 ns at the
slow corner on the routed partition of release 1.4, against 0.76 ns before
the test. The address has about 0.3 ns, the write side more. The
SRAM asks for about 0.85 ns of hold on its inputs at the slow corner, and
the advance works in its favour there. This applies to all twenty SRAMs,
the top's four included.

Fill and pass-through
~~~~~~~~~~~~~~~~~~~~~

Each register-to-register segment of the fill and of the tokens spans at
most about 1 mm of buffered wire in one cycle. The pass-through's stages
stand at a quarter, a half and three quarters of the width, so its four
segments are about 0.93 mm each, the first and last sharing their cycle
with the 2.8 ns port budgets.

Partition boundary
~~~~~~~~~~~~~~~~~~

Every partition input and output is a flop beside its pin, and the top
drives and captures them from flops in the stripe. The partition's port
budgets are derived in the port budgets document of the search partition.

Sizing
------

C is 10. The plan set it at 12, and the first synthesis of the partition
decided. We took the value within 8 to 12 whose partition comes nearest
the planned 27,000 cells: 24,528 cells at C = 9, 26,304 at C = 10, 28,233
at C = 11 and 29,310 at C = 12, four SRAMs included (the runs record gives
the synthesis run). Only the horizontal range scales with C (40 positions,
-20 to +19, at C = 10), and this organization holds C from 8 to 12, inside
the accepted 6 to 14.

A group needs ``16 + C - 1`` pixels of a line, starting at pixel offset
``(base + g C) mod 8`` inside an 8-pixel word, and a search cycle reads four
words (32 pixels). At C = 10 the offsets are 4 and 6 in the left half and
0 and 2 in the right, and 6 + 25 = 31 pixels fit. At C = 12 they are 0 and
4, and 4 + 27 = 31 fit. At C = 13 one group starts at offset 6 and needs
6 + 28 = 34 pixels, and at C = 14 offset 6 needs 35, so both would need a fifth word.
If C above 12 were ever needed, each reference line would be read over two
cycles into a double-buffered row register.

Refinement interpolates the eight half-pel neighbours in eight columns.
Below C = 8 it needs two passes, 76 cycles instead of 38, and the worst
case grows from 1260 to 1298 cycles, beyond the 1280 budget.

Floorplan
---------

Outline
~~~~~~~

The RTL is frozen at commit 433045e. From there an RTL change needs a
reason from a report, a review or a failing test, and the outlines below
stay as they are (the floorplan check holds both). Release 1.4 adds the
memory test, whose cells the partition and the stripe must hold, so the
outline is derived again below with the function, the pins' sides and
order and every other target of release 1.3.

.. list-table::
   :header-rows: 1

   * - level
     - v1.3 die (um)
     - v1.3 area (mm2)
     - v1.4 die (um)
     - v1.4 area (mm2)
   * - partition ``me_search``
     - 883.68 x 1394.82
     - 1.233
     - 888.48 x 1402.38
     - 1.246
   * - top ``ganges_me``
     - 3604.80 x 1802.40
     - 6.497
     - 3624.00 x 1812.00
     - 6.567

The top's width sets the die, because the outline is 2:1 and the partitions
stand in one row. Four partitions, three 20 um channels (snapped to the
0.48 um site) and margins of 4.80 um make the width, so each 2.40 um
(five sites) of partition width adds 9.60 um of die width and 4.80 um of
die height. No pad ring or supply ring runs in the top's margins, and the
supply enters at the ends of the TopMetal2 straps, so ten sites of margin
on the west, east and north are enough. The south keeps 22.68 um for the
rows of the scan port buffers under the partitions.

The partition's width holds a bank (784.48 um) with its 10 um halos and two
side strips. Its height follows from the cell area at 62%: 398,836 um2
synthesized with the memory test (v1.3 391,266 um2) and 49,366 um2 of scan,
grown by 1.14 up to placement with the spares, are 510,950 um2. With the
banks and halos (406,359 um2) over the core width this gives the rows, and
a partition of the same width as v1.3 grows by 15.12 um (four rows).

The stripe is what is left above the partitions. Its four SRAMs with 6 um
halos block 224,129 um2, and the top's cells at placement took 629,283 um2
with the memory test on a first placement of the new RTL (v1.3 620,316
um2). We plan the stripe at 55% at placement, which the floorplan check
holds. The partition's growth takes rows from the stripe, so at v1.3's
width the stripe would rise to 58.2%. Each wider candidate gives the
partition fewer rows and the die more height, and the narrowest that
keeps the stripe at its plan is chosen. ``scripts/outline.py`` writes the
table from the partition's floorplan report and the stripe's cell area::

    python3 scripts/outline.py build/me_search/logs/2_floorplan.log --stripe-cells 629283

.. list-table:: Candidate widths for release 1.4
   :header-rows: 1

   * - partition (um)
     - partition utilization
     - die (um)
     - area (mm2)
     - stripe height (um)
     - stripe utilization
   * - 883.68 x 1409.94
     - 61.9%
     - 3604.80 x 1802.40
     - 6.497
     - 362.88
     - 58.2%
   * - 886.08 x 1406.16
     - 61.9%
     - 3614.40 x 1807.20
     - 6.532
     - 370.44
     - 56.6%
   * - 888.48 x 1402.38
     - 61.9%
     - 3624.00 x 1812.00
     - 6.567
     - 381.78
     - 54.4%
   * - 890.88 x 1398.60
     - 61.9%
     - 3633.60 x 1816.80
     - 6.602
     - 389.34
     - 53.0%
   * - 893.28 x 1394.82
     - 61.9%
     - 3643.20 x 1821.60
     - 6.636
     - 396.90
     - 51.7%

We take 888.48 um, the narrowest partition that keeps the stripe at 55%.
The die grows from 6.497 to 6.567 mm2, within the limit of 7 mm2, and the
project's own die goal becomes 6,567,000 um2 (signoff/ganges_me.base.toml
and both ECO configurations). The partition's area of 1,245,987 um2 is
within the locked goal of 1,270,000 um2. The script reproduces release
1.3's outline (883.68 x 1394.82 um, a 378.00 um stripe at 54.7%) from that
release's floorplan report and stripe area, which is how it was checked.

The tables below are the plan's, kept for the derivation of the stripe and
the channels.

Plan
~~~~

The die is 2:1, wide west to east. At 7.0 mm2 that allows at most
3.7417 mm by 1.8708 mm. The four partitions stand in one row along the
south edge, west to east in index order, 20 um apart (30 um is allowed).
The top's stripe runs along the whole north edge.

.. list-table::
   :header-rows: 1

   * - item
     - width (mm)
     - height (mm)
   * - partition
     - 0.910
     - 1.520
   * - four partitions and three 20 um channels
     - 3.700
     - 1.520
   * - stripe
     - 3.740
     - 0.310
   * - die
     - 3.740 (20 um margin each side)
     - 1.870 (40 um of margin)

Partition
~~~~~~~~~

The partition's utilization is the placed cell area over the core area less
the banks and their halos. At about 22 um2 a cell, 27,000 cells need
0.594 mm2, or 0.958 mm2 of placeable area at 62%.

.. list-table::
   :header-rows: 1

   * - item
     - area (mm2)
   * - four banks, 784.48 x 118.78 um each
     - 0.373
   * - halos, 10 um on the three closed sides of each bank
     - 0.042
   * - placeable area at 62%
     - 0.958
   * - total
     - 1.373
   * - core of 0.904 x 1.514 mm (3 um margin, the kit needs no taps)
     - 1.369

The core leaves 0.954 mm2 to place in, which gives 62.2%. Up to release
1.2 the four banks formed two face-to-face pairs, the lower bank mirrored
(MX) and the upper one in R0, so the pins of both opened into a channel of
about 60 um between them, and about 100 um of the core's width was left
beside the banks.

From release 1.3 all four banks are mirrored (MX), one above the other,
and each faces north into a channel of eight rows (30 um) under the next
bank, while the top bank faces the band directly. Every bank's read data,
write data and address (about 140 wires) must reach the band, either up
the side strips or over the banks on TopMetal1. With pairs, all four
banks' wires cross the level of the top bank, about 560 in all. The
narrower partition leaves strips of 36.6 um (194 tracks of Metal2 and
Metal4 together, against 248 at 909.60 um), and the trial global route
after placement then left 1,745 gcell edges short of free tracks, against
10 on v1.2 (r28). With every bank facing north, the widest cut carries
three banks' wires (about 420), and the same trial route left 128. The
channels (0.07 mm2) hold the banks' read-data registers in the two rows
next to the pins. The column array and control fill the rest of the core.
Every port but scan is on the north edge, 603 pins over 860 um of the
883.68 um edge at 0.96 to 1.44 um, and the scan pins face the south edge.

Top
~~~

The plan's stripe was 3.740 mm by 0.310 mm. On release 1.3's outline it
is 3.595 mm by 0.378 mm. The two current-buffer SRAMs sit side
by side in its north-west corner and the two dual-prime SRAMs in its
north-east corner, each 784.48 um by 64.36 um (0.202 mm2 for four), in R0
with their pins facing south into the stripe. A pair is 1.569 mm wide, so
437 um are left between the pairs at the centre of the north edge for the
198 request and fill pins, which take 213 um of it. The top's cells take
about 54% of the stripe that the SRAMs leave at placement.

The pass-through, the broadcast and the fill run inside the stripe on
Metal3 and Metal5 and never cross a partition. The SRAMs block Metal1 to
Metal4 only, so Metal5 also passes over them. The busiest cut is just west
of the centre, where the pass-through (144), the tokens and current row
(215), the field A fill (145) and the readout rows and bests that
partitions 0 and 1 send to the dual-prime and mode logic in the east half
(478) make about 980 wires, against about 1470 Metal3 and Metal5 tracks
in 310 um. The west edge of the stripe carries 285 signal pins and
the east edge 210.

The ring and the top's scan pins reach the stripe through the channel
between partitions 1 and 2, and each partition's scan pins face the south
edge directly.

Routing and power grid
~~~~~~~~~~~~~~~~~~~~~~

The partitions route on Metal1 to TopMetal1. The top routes signals up to
TopMetal1 and adds TopMetal2 for power.

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - Metal1
     - cell rails
     - cell rails in the stripe
   * - Metal4
     - SRAM supply pins (from the macro)
     - SRAM supply pins (from the macro)
   * - Metal5
     - horizontal straps, crossing the banks' Metal4 supply pins
     - horizontal straps in the stripe
   * - TopMetal1
     - vertical straps, which are the partition's supply pins
     - vertical straps in the stripe
   * - TopMetal2
     -
     - horizontal straps over the whole die, joined to every TopMetal1
       strap below, fed at their west and east ends

The 3% static drop allowed per rail is shared out as 1.5% inside a
partition and 1.5% in the top, because the drops of the two levels add.
The top's drop is computed with the supply fed at the west and east ends of
the TopMetal2 straps, where a chip grid would meet ours. The SRAMs'
``VDDARRAY!`` joins ``VDD``.

Clock structure
~~~~~~~~~~~~~~~

The ``clk`` pin is at the centre of the north edge, beside the fill pins.
The top's tree reaches the four partition clock pins, the top's flops and
its SRAMs, and allows for each partition's own insertion delay from its
timing view, so that flops on both sides of the boundary see about the same
clock. The SRAM clocks are advanced as given above. Both clock pins of
every SRAM, ``A_CLK`` and ``A_BIST_CLK``, leave the tree together and hang
on that SRAM's advanced net, at both levels. The clock tree stage writes
both nets of every SRAM to ``reports/4_cts.sram_clock_pins.txt`` and stops
the flow when the two pins of an SRAM are on different nets. Flat timing
over both levels checks the result. ``ring_clk`` enters on the south edge
through the channel between partitions 1 and 2 and clocks only the ring.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late change can be made in the
metal layers alone. They stand in clusters of one mix, chosen from the
changes that this logic is likely to take: a compare or decode of a few
register bits, an enable gated by it, a mux select, one or two register
bits and a stronger driver for a longer wire.

.. list-table::
   :header-rows: 1

   * - function
     - cell
     - per cluster
   * - decode of up to eight register bits
     - ``sg13g2_nand4_1``
     - 2
   * - joining two decodes, gating an enable
     - ``sg13g2_nor2_1``, ``sg13g2_nand2_1``
     - 2 each
   * - enable with a second term
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
   * - compare of register bits
     - ``sg13g2_xnor2_1``
     - 2
   * - polarity
     - ``sg13g2_inv_2``
     - 2
   * - mux select
     - ``sg13g2_mux2_1``
     - 2
   * - driver for a longer wire
     - ``sg13g2_buf_8``
     - 1
   * - register bit
     - ``sg13g2_dfrbpq_1``
     - 2
   * - tie of the inputs, all low, at most eight each
     - ``sg13g2_tielo``
     - 5

A cluster is 22 cells and 307 um2. It holds one change of the usual size, for example a test of an
8-bit field for 255 (two NAND4 and a NOR2), the enable that it gates and a
mux that it selects, with one bit of state. A larger change draws on the
neighbouring clusters.

The pitch follows from how far a spare's output can run at 160 MHz. Metal2
and Metal3 carry about 0.2 fF/um at the slow corner (the kit's 0.169 and
0.183 fF/um with sign-off's factor of 1.12), and at 1.5 to 2.5 ohm/um their
resistance adds only about 10 ps over 200 um, so the gate's drive sets the
reach. We allow a spare's output wire 0.3 ns, the setup margin that the
partition's repair on the global routes aims for. At the slow corner the
X1 gates slow by 6.8 ps per fF (``sg13g2_nand2_1``) to 13.0 ps per fF
(``sg13g2_nand4_1`` on its slowest arc), which gives these reaches:

.. list-table::
   :header-rows: 1

   * - spare
     - reach in 0.3 ns (um)
   * - ``sg13g2_nand4_1``
     - 115
   * - ``sg13g2_o21ai_1``
     - 142
   * - ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_xnor2_1``
     - 165
   * - ``sg13g2_nand2_1``
     - 215
   * - ``sg13g2_inv_2``
     - about 690
   * - ``sg13g2_buf_8``
     - about 1000 in 0.5 ns

A change therefore builds its logic inside one cluster and ends in the
cluster's ``sg13g2_inv_2`` or ``sg13g2_buf_8`` where its output runs past
about 115 um. The clusters stand on a 200 um grid, one in each square that
holds at least eight registers, at the mean of those registers. A register
then lies about 90 um from its cluster on average and about 200 um at most.

Only registers keep their hierarchical names in the netlist, so a region
is found from where its registers are placed. The regions are:

- partition: the columns ``g_column[*]`` as one region, ``u_best``,
  ``u_token``, ``u_fill``, ``u_interp``, ``u_current``, ``u_aligner`` and
  ``u_readout``
- top: ``u_dual_prime``, ``u_mode``, ``u_current``, ``u_fill``, ``u_thru``,
  ``u_sequencer``, ``u_fetch``, ``u_ring``, ``u_config`` and the stripe's
  own registers (``stripe``)

The partition's bank registers (``u_banks``) get no cluster of their own.
They stand in the channels between the banks, beside the read data pins,
and the SRAM read budget keeps those rows for them. A change there takes
the nearest cluster beside the channel, up to about 730 um away, through
its ``sg13g2_buf_8``.

The region with most registers in a square owns its cluster, and a region
that owns no square gets a cluster in its fullest one. Two clusters of one
clock closer than half the pitch merge, since each reaches the other's
square. A cluster keeps clear of the SRAMs and partitions, whose nearest rows hold
the port buffers, diodes and read flops that face them: 60 um in the
partition and 150 um in the top. In the top the slew repair on the routes
left 119 violations on the partitions' scan nets with clusters in those
rows, 162 with clusters 25 um clear and 27 to 155 at 60 um, and converged
at 150 um.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - cells
     - area (um2)
     - utilization at placement, without and with spares
   * - partition
     - 20
     - 440
     - 6,133
     - 60.2% and 61.0% of the free core (62% allowed)
   * - top
     - 41
     - 902
     - 12,572
     - 37.3% and 38.1% of the stripe's rows

The spare flops take the clock of their region, ahead of any clock gate,
and the reset net of the region's register nearest to the cluster. A net
counts as a reset only if it leads, through buffers, to a reset
synchronizer or a port. The tie that holds the reset pins of the
registers without a reset is buffered in the top, and a flop on it would
keep its value through a core reset. In the
top, ``u_ring``'s flops are on ``ring_clk`` with the ring reset, and all
others on ``clk`` with the core reset. The pass-through's registers have no
reset, so its clusters take the core reset of the registers beside them.

The flops stay in their clusters, and the clock reaches them there. They
are left out while the clock tree is built, because as its sinks the
partition's 40 flops gave the tree an eleventh level and 0.38 ns of skew
against 0.25 ns. After the tree, each cluster gets a chain of clock cells
of its own:

- a leaf cell beside the flops that drives both of them
  (``sg13g2_buf_2``, or ``sg13g2_inv_2`` on an inverted net, as in the
  ring's tree)
- where the new wire would run more than 80 um from the tap, a feed
  buffer (``sg13g2_buf_8``) at the tap's nearest pin, which carries the
  wire, so that the tap's own sinks see one more pin only
- delay cells (``sg13g2_dlygate4sd1_1`` to ``sd3_1``) at the head of the
  chain, which take up what the tap leaves early

The tap is an ungated net of the tree within 500 um that has room under the
fanout limit of eight. The aim is the mean clock arrival of the 16
registers of the flops' clock nearest to the cluster, at the slow corner.
Eight taps, chosen by a first guess, are tried with the chain in place,
and the one taken has the least sum of five times its lateness, its
earliness, four times the shift that the new load gives the tap's own
sinks, and 0.1 ns for each 500 um of new wire. Delay cells are then added
until the flops are within 25 ps of the aim or later. A feed arrives one
cell ahead of its cluster's neighbours, so a later cluster may take it as
its tap. Most registers of the columns and of the dual-prime stage sit
behind clock gates, and the ungated nets near those clusters are few,
full or up to 0.5 ns early, which is what the feeds and delay cells are
for.

Earlier flows hung each flop on a leaf of the tree with room and moved it
beside that leaf's sink. Leaves with room are few, so the partition's
flops stood a median of 313 um and at most 873 um from their clusters,
beyond the reach of the cluster's gates. Left at their clusters on those
leaves, they took clock wires of up to 870 um, which broke the clock slew
limit. The figures of the final stage are now:

.. list-table::
   :header-rows: 1

   * - level
     - flop distance from its cluster, median and largest (um)
     - flop arrival less its neighbours' mean, slow corner (ns)
     - same, fast corner (ns)
   * - partition
     - 19.5 and 41.9
     - -0.081 to +0.213
     - -0.037 to +0.075
   * - top, on the release's partition views
     - 12.8 and 46.0
     - -0.022 to +0.143
     - -0.021 to +0.049

The distance counts from the middle of the cluster's gates. In the top,
the spares are held before the wire-length pass of placement, which pulled
flops up to 343 um off their clusters toward their reset and clock pins.

The spare flops are plain ``sg13g2_dfrbpq_1``, inserted after the scan
chains are stitched, so no chain takes them and the chains keep their
lengths. A change that uses one adds a register that scan can neither load
nor observe. Its logic is then tested only through the scan flops around
it, and the faults that only the new register would show stay untested, so
the change's record must state that loss of coverage.

Every spare is named ``spare_REGION_N_CELL_I`` (for example
``spare_u_fill_1_nand4_1_0``) and every tie net ``spare_REGION_N_low_I``,
so a change and the checks find them by name. A cluster's clock cells are
``clock_leaf_CLUSTER``, ``clock_feed_CLUSTER`` and
``clock_delay_CLUSTER_I`` on the nets ``clock_CLUSTER`` and
``clock_feed_CLUSTER`` (for example ``clock_leaf_spare_u_fill_1``). The
gates, the tie cells, the tie nets and the clock cells are marked
dont_touch, so repair leaves them alone. The flops stay free, since they
have no path that repair could work on. Every spare is held in place once
placement has legalized it, and the clock cells once the tree stage has
legalized them. Each stage from placement on writes
``reports/STAGE.spares.txt`` with the clusters, the cells by master and
their area, each flop's distance from its cluster and its clock arrival
against the mean of its 16 neighbouring registers at each corner, and
every spare and clock cell with its place. Every later stage fails if a
spare or clock cell is missing, resized or moved, or a spare flop's clock
reaches no clock port. The partition's ECO keeps cells that had no load
in its start, so it leaves the spares as they are, and it fails on the same
rule.

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Each is asserted
asynchronously and released through a two-flop synchronizer on its own
clock (``me_reset_sync``), so the logic leaves reset after the second or
third rising edge of its clock after the pin rises. In ``scan_mode`` the
synchronizers are bypassed and the pins drive the resets directly. The
partitions receive the top's synchronized core reset.

No port accepts a transfer while the logic behind it is in reset. A reset
of one domain alone leaves the other running, as follows.

.. list-table::
   :header-rows: 1

   * - reset
     - during reset
     - kept
     - after release
   * - ``rst_n``
     - every core ready and valid low, ``fill_credit`` low
     - the ring and its registers, the pass-through, the epoch
     - configuration, then credits and the marker, then fields from the
       next ``cur_sof``
   * - ``ring_rst_n``
     - ``ring_out_valid`` low, ``ring_in`` ignored
     - the core and the configuration it holds, the handshake data
     - ring registers at their reset values

Core reset alone
~~~~~~~~~~~~~~~~

While ``rst_n`` is low, ``cur_ready``, ``ffrow_ready``, ``req_valid``,
``res_valid`` and ``fill_credit`` are low. The pass-through keeps running,
because its three stages have no reset, so ``thru_out`` follows ``thru_in``
by three cycles whatever ``rst_n`` does. Results waiting in the results
queue and strips in the banks are lost. The ring keeps its registers.

After the release the core asks the ring for the whole configuration and
keeps ``cur_ready`` and ``ffrow_ready`` low until it holds it. It then
issues eight credits, one per cycle, and its first request is a marker.
The marker carries a 3-bit epoch, which advances at every release of the
core reset. Only a reset of both domains together (``rst_n`` and
``ring_rst_n`` low at the same time, as at power-up) clears the epoch, and it
leaves that reset through a synchronizer of its own on ``clk``. A core reset
alone or a ring reset alone keeps it. The memory controller returns
beats in request order, so every beat that arrives before the marker's beat
belongs to a request from before the reset. Every beat before the marker
beat of the current epoch, older markers included, is discarded with its
credit returned and never written. Because the epoch changes at every
release, a second reset before the first marker returns cannot let the old
marker open the window to old beats. The
memory controller must reset its credit counter with our core reset, and it
should discard the requests it holds.

Current-macroblock beats after the release are accepted and discarded until
a beat with ``cur_sof``, which starts a new field. The field abandoned by
the reset gives no results for its remaining macroblocks. The row-count
gate restarts with all its registers at 0, and counts accepted before the
new field starts count for the field A that the encoder is writing then.

Ring reset alone
~~~~~~~~~~~~~~~~

The core keeps running on the configuration it holds. The ring registers
return to their reset values, and the handshake's data register, which has
no reset, keeps its value, so a core that samples it during the reset sees
stable data. After the release the ring waits for the core's acknowledge to
fall before it starts a transfer.

Memory test
-----------

Every SRAM of the design is a ``_bm_bist`` macro with a second port
(``A_BIST_*``), which a multiplexer inside the macro selects. Scan reaches
only the logic around the twenty arrays, so from release 1.4 a built-in
test writes and reads every address of every SRAM through that port. It
runs at speed on ``clk`` and is timed in ``func``, with no new clock and no
new mode. Software starts it through the register ring and reads back one
fail flag per SRAM. The interface gives the registers and what the ports
show during and after a test.

Algorithm
~~~~~~~~~

Each SRAM runs March C- twice, first with a solid and then with a
checkerboard data background. Every write sets the whole word
(``A_BIST_BM`` is tied to all ones in the wrapper), and the controller
issues one operation per cycle, since the macro has a single port.

.. list-table::
   :header-rows: 1

   * - element
     - address order
     - operations at each address
   * - M0
     - up
     - w0
   * - M1
     - up
     - r0, w1
   * - M2
     - up
     - r1, w0
   * - M3
     - down
     - r0, w1
   * - M4
     - down
     - r1, w0
   * - M5
     - up
     - r0

Up runs from address 0 to N-1 and down from N-1 to 0. Every address is
tested, which is 256 in a bank (the 60 that the window never uses
included) and 64 in each SRAM of the top. A read expects the value that
the element before wrote at its address.

.. list-table::
   :header-rows: 1

   * - pass
     - 0 at address a
     - 1 at address a
   * - solid
     - ``0x0000000000000000``
     - ``0xffffffffffffffff``
   * - checkerboard
     - ``0x5555555555555555`` for even a, ``0xaaaaaaaaaaaaaaaa`` for odd a
     - the complement of 0

In the checkerboard, bit i of 0 is 1 where i + a is even. A complete test
therefore leaves the checkerboard's 0 in every SRAM.

Compare and fail flags
~~~~~~~~~~~~~~~~~~~~~~

Read data is compared after the flops that already capture ``A_DOUT``,
because that path keeps only about 0.26 ns and nothing may be added to it.
In the partition these are the ``bank_data`` registers of ``u_banks``,
whose clock gate then opens for the test's reads as well. In the top they
are the flops that capture the read data in ``u_current`` and
``u_dual_prime``. A read that the SRAM samples at edge e is captured at
e+1, and the compare is folded into the fail flag at e+2.

Each SRAM has its own fail flag. A mismatch in any bit of any read sets
it, and only the next start of a test or a core reset clears it. A flag
names the failing SRAM but no address or bit. The macros have no repair
inputs, so any set flag fails the part.

Controllers
~~~~~~~~~~~

One controller module serves both levels, with its number of address bits
as a parameter.

- Each partition has one controller, which tests its four banks in
  parallel. The four take the same address, data and operation in every
  cycle, and each has its own compare and flag. The partition's ports
  ``bist_start``, ``bist_busy`` and ``bist_fail[3:0]`` are on the north
  edge beside the token pins, each a flop beside its pin.
- The top has one controller for its four 64x64 SRAMs, which it also
  tests in parallel. The current-buffer pair (``u_current``) and the
  dual-prime pair (``u_dual_prime``) stand about 2.5 mm apart, so the
  controller's address, data and enables pass through a register stage
  beside each pair, and each pair's compares and flags sit beside it.

The top starts its own SRAMs and the four partitions together when it
accepts a start. Its SRAMs have a quarter of a bank's addresses, so the
partitions end last. The test has ended when the top's SRAMs are done and
every partition has been seen with ``bist_busy`` high and then low. The top
keeps its state in the core domain:

- ``test_running`` is set when a start is accepted and cleared when the
  test has ended,
- ``test_done`` is set when the test has ended and cleared by the next
  accepted start or a core reset,
- ``fail[19:0]`` holds bit 4p+b for bank b of partition p, and bits 16 to
  19 for the current buffer's ``u_left`` and ``u_right`` and the dual-prime
  unit's ``u_region_a`` and ``u_block_b``. These flags are stable from the
  last compare on, at least two cycles before ``test_done`` rises.

Bits 0 to 15 are a stripe register that takes every partition's
``bist_fail`` in every cycle. The flags are not gated with ``bist_busy``,
because nothing reads them before the test has ended. A partition still
shows the previous test's flags on its pins until cycle s+4 (s is the
cycle of ``bist_start`` on its pins), one cycle after its ``bist_busy``
rises. The ring takes the flags only when ``test_done`` rises, which comes
after every partition's ``bist_busy`` has risen and fallen, so a stale
flag never reaches the ring's copies.

A start that arrives while a test runs is ignored, by the top and by each
partition. A start after a finished test runs a new test, with or without
a core reset in between. The core clears its flags when it accepts a
start, so the ring sends a start only after it has loaded the result of
the previous test (interface, Registers).

Test port and clocks
~~~~~~~~~~~~~~~~~~~~

The wrappers ``me_sram_256x64`` and ``me_sram_64x64`` drive the test port
as below. ``A_DLY`` stays tied to 1.

.. list-table::
   :header-rows: 1

   * - macro pin
     - driven by
   * - ``A_BIST_CLK``
     - ``clk``, the net of ``A_CLK``
   * - ``A_BIST_EN``
     - the test's port select
   * - ``A_BIST_MEN``
     - the test's enable
   * - ``A_BIST_WEN``
     - the test's write
   * - ``A_BIST_REN``
     - the test's enable and not its write
   * - ``A_BIST_ADDR``, ``A_BIST_DIN``
     - the test's address and data
   * - ``A_BIST_BM``
     - all ones

In test the macro runs on ``A_BIST_CLK``, but its Liberty has arcs to
``A_DOUT`` from ``A_CLK`` only. Both pins therefore share the SRAM's
advanced net after the tree (Clock structure). The macro's internal clock
multiplexer then never switches between two clocks, the arcs from
``A_CLK`` hold in test, and the test's reads keep the 0.5 ns advance. The
test's flops are scanned like every other flop.

Switching the port
~~~~~~~~~~~~~~~~~~

The macro's data sheet allows no read or write in the cycle before and
the cycle after ``A_BIST_EN`` changes. We keep a stricter rule, counted
in the cycles between the clock edges at which the macro samples its pins.
``A_BIST_EN`` changes only in a cycle in which ``A_MEN`` and ``A_BIST_MEN``
are low, and both are also low in the cycle before and the cycle after.
The controller therefore:

- forces the wrapper's functional enable low from the cycle after it sees
  the start, and keeps it low until the next core reset,
- raises ``A_BIST_EN`` only after two cycles in which both enables are
  low, and leaves one more such cycle before the first operation,
- at the end drops ``A_BIST_MEN`` one cycle before ``A_BIST_EN`` falls, and
  keeps it low afterwards.

The force is the last gate of the functional enable before the wrapper, in
``ms_banks`` for the banks and in the register stage beside each pair for
the top's SRAMs. In the partition it is part of the bank enable path that
the SRAM read budget above gives.

A core reset during a test is the one exception. It clears ``A_BIST_EN``
and ``A_BIST_MEN`` asynchronously in the same instant, so the macro can see
the port change right after an operation, and its contents are undefined
afterwards. We accept this because a test leaves test patterns in every
SRAM anyway, and the chip resets the core after every test.

The idle cycles around the change protect the pin, not the Liberty. The
kit's Liberty gives ``A_BIST_EN`` no setup or hold check and no arc, at
every corner of both macros, so no timing run would report the paths to
it. A route to the banks that arrived after the next sampling edge would
move the change into the idle cycle before the first operation, and a
select decoded from the controller's state could glitch in mid-test.
``A_BIST_EN`` therefore comes straight from a flop (the controller's
``select`` in the partition, the register stage's ``bist_select`` beside
each pair in the top) with no logic after it. The ``func`` constraints of
both levels bound every path to an ``A_BIST_EN`` pin with
``set_max_delay 5.25``, one ``clk`` period less the 1.0 ns setup that the
SRAM's model gives the test port's other inputs, so that the slack check
reports them. This is the test's only timing exception. On the routed
partition of release 1.4 these paths keep 1.438 ns or more at the slow
corner.

Test time
~~~~~~~~~

Each pass takes ten operations per address, so the operations on an SRAM
of N addresses take 2 x 10 x N cycles.

.. list-table::
   :header-rows: 1

   * - item
     - partition banks
     - top SRAMs
   * - addresses N
     - 256
     - 64
   * - operation cycles, 2 x 10 x N
     - 5,120
     - 1,280
   * - at 160 MHz
     - 32.0 us
     - 8.0 us

The partitions set the test time. Edge A is the ``clk`` edge at which the
core accepts the start, and a step listed at edge A+k shows in cycle A+k:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - A
     - ``test_running`` and the traffic lock set, start toward the stripe
   * - A+1
     - ``bist_start`` on the partition pins (cycle s)
   * - A+2
     - partition's input register
   * - A+3
     - controller starts: functional enables blocked, flags cleared
   * - A+4
     - ``bist_busy`` high at the pins
   * - A+5
     - ``A_BIST_EN`` rises, after two cycles with both enables low
   * - A+7
     - first operation, after one more idle cycle
   * - A+5127
     - ``A_BIST_MEN`` falls after the 5,120th operation (cycle A+5126)
   * - A+5128
     - ``A_BIST_EN`` falls, the last read's data is captured
   * - A+5129
     - the last compare is folded into the flag
   * - A+5130
     - ``bist_fail`` final at the pins
   * - A+5131
     - ``bist_busy`` low at the pins, after 5,127 cycles high
   * - A+5132
     - the top's capture register sees ``bist_busy`` low
   * - A+5133
     - ``test_done`` rises and ``test_running`` falls

A test therefore takes 5,120 + S cycles of ``clk`` from edge A to
``test_done``, with S = 13 switch-over cycles (seven before the first
operation and six after the last). That is 5,133 cycles, or 32.08 us at
160 MHz. The testbench checks the time seen from the ring.

Seen from the ring, the time runs from the ``ring_clk`` edge that takes
the data byte of the write to ``MBIST_CTRL``. The ring raises its request
at the next edge, the core's synchronizer takes two or three ``clk`` edges
to edge A, and after ``test_done`` the ring's synchronizer takes two
``ring_clk`` edges and the edge after them sets ``MBIST_STATUS`` bit 1. A
read whose data byte the ring takes at the next edge or later shows done.
With ``ring_clk`` at 40 MHz, a quarter of ``clk``, the first such read
comes 1,288 ``ring_clk`` cycles (5,152 ``clk`` cycles, 32.20 us) after the
write, or one ``ring_clk`` cycle later where a synchronizer resolves an
edge late. In simulation, which has no late edge, a poll that reads every
other ``ring_clk`` cycle sees done at 5,152 or 5,156 cycles by its parity,
at every phase of ``ring_clk`` against ``clk``.

A test enables every SRAM in every cycle. Its power and static IR drop are
estimated from the activity of a test run and held to the same 1.5% per
rail in each level.

Traffic
~~~~~~~

A test may be started at any time, in mid-traffic too. The core sets a
traffic lock at edge A and holds it until the next core reset. The ports
that the lock stops are driven from registers, so they go quiet from edge
A+1 (interface, Traffic and resets during a test):

- it accepts no macroblock beat and no row count,
- it discards the fill beats that still arrive, without writing them or
  returning their credit,
- it offers no new request or result. One that is already offered keeps
  its data until its transfer or the next core reset, as the valid/ready
  rules require, because the neighbours are not in reset,
- the sequencer issues no token, so the partitions stop and the
  macroblocks in progress give no result,
- the pass-through runs on.

After a test the memories hold test patterns, so the core takes no
traffic until the next core reset. The chip therefore resets the core,
together with the memory controller's credit counter, after every test,
exactly as after power-up. The current buffer and the dual-prime SRAMs
are written again before they are read. A bank word that a candidate
inside the field uses is also written before it is read. Bank words
outside the field can be read before they are written, as they could hold
stale data before release 1.4, and every candidate and half-pel neighbour
that uses them is masked, so no test pattern reaches a result.

Resets during a test
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset alone
     - the test
     - flags and status
     - traffic
   * - ``rst_n``
     - ends at once, and the SRAM contents are undefined
     - every fail flag, ``test_running`` and ``test_done`` clear, and the
       ring's status follows
     - the lock clears, and after the release the core is as after
       power-up, with no further reset needed
   * - ``ring_rst_n``
     - runs on
     - the core keeps its flags, and the ring's registers and its copies
       of the flags clear. After the release the ring sees running and done
       again and loads the flags when it sees done rise.
     - the lock stays

The ring cannot hold off a core reset as it holds off a start. A core
reset within about three ``ring_clk`` cycles after ``test_done`` rises can
clear flags before the ring loads them, and the ring then shows done with
those flags missing for one or two ``ring_clk`` cycles, until it sees done
fall and clears its copies. Software therefore reads the flags before it
resets the core, as the production sequence does.

The ring keeps its start request high until it sees the core's acknowledge.
Its synchronizer samples the acknowledge at the first ``ring_clk`` edge
after the core accepts the start, and the request falls two ``ring_clk``
edges later. A core reset that begins before that first edge ends the test
and clears the acknowledge, so after the reset's release the core finds the
request still high, accepts it again, and a second test runs. A core reset
that begins later gives a second test only if it is released before the
request's fall has crossed into the core, so a second test after a core
reset in the crossing may or may not run. We keep this, because a core that
ignored a request found high after its release would also lose a start
written during the reset, which the interface promises to run.
``MBIST_STATUS`` bit 0 shows a second test, and the core reset that follows
it ends it like any other.

Faults detected
~~~~~~~~~~~~~~~

In the usual fault models of memory test (A. J. van de Goor, *Testing
Semiconductor Memories*), March C- detects these faults in every cell:

- stuck-at faults, at 0 and at 1,
- transition faults, rising and falling,
- address decoder faults of a decoder that stays combinational, that is
  an address that selects no cell or several cells, and a cell that no
  address or several addresses select,
- coupling faults between two cells of different words, whichever of the
  two comes first in the address order. These are inversion coupling (a
  transition of one cell inverts the other), idempotent coupling (a
  transition of one cell forces the other to 0 or 1) and state coupling
  (a state of one cell forces the other to 0 or 1), each occurring alone.

The solid pass alone gives this cover, because every bit of a word then
sees March C- as in a bit-oriented memory. The checkerboard pass repeats
it with the bits of a word, and words at neighbouring addresses, at
opposite values.

The limits matter to a test engineer:

- Linked faults, in which two coupling faults act on one cell, can mask
  each other, and March C- does not detect them in general.
- Coupling between two bits of one word is covered only in part. Apart
  from the first write of the checkerboard pass, every write of the test
  inverts all bits of the word at once, so a bit seldom changes while
  another keeps its value, and idempotent and inversion coupling inside a
  word are detected only in part. State coupling needs equal and opposite
  values in the two bits. The solid pass gives every pair equal values,
  but the checkerboard gives opposite values only to bits i and j with
  i + j odd. A state coupling between two bits of equal parity that forces
  the victim to the aggressor's own value is therefore never seen. A full
  cover inside a word would need at least seven backgrounds
  (log2 64 + 1) for state coupling, and further elements for the others.
- The checkerboard is one of bit number and address. The data sheet's
  description of the array's scrambling names address bits that these
  macros lack, so we do not claim that it is a checkerboard in the array.
- Stuck-open cells, whose read returns the previous read's data, are
  caught only in the checkerboard pass, where consecutive reads of an
  element expect opposite values, and only if the write between them
  leaves that data in the output stage.
- Data retention faults are not detected, because the test has no pause.
  Nor are reads that flip a cell but return the right value, because every
  read but the last is followed by a write to the same cell.
- Address decoder delay faults are not targeted. They need consecutive
  accesses to addresses that differ in one bit, and a linear order gives
  those only for the lowest address bit.
- The test reaches the array through the test port. ``A_DOUT`` and the
  capture flops are shared with the function and are tested, but neither
  this test nor scan covers the functional input pins and the macro's
  multiplexer behind them.

Tie rule of the ECO
-------------------

After sign-off, rate control asked that a lane prefer the shorter vector
when two candidates cost the same. The ECO changes only the lane compare in
``ms_best``. The frozen design keeps the rules of the function section
above, and the patched design replaces their ties as follows.

A candidate replaces the best of a lane when its cost is lower, or when its
cost is equal and its size ``|vx| + |vy|`` is smaller. The size is taken in
half-pel units, the units of the result, so the integer candidate (dx, dy)
has size ``2|dx| + 2|dy|``. When cost and size both tie, the best found
first stays, so the scan order decides as before.

The rule covers every compare of the partition:

- all three lanes, on U + L, U and L,
- the integer search, in the scan order g, dy, c,
- the half-pel refinement, whose first neighbour is compared with the
  lane's integer best (2bx, 2by), so that a neighbour of equal cost and
  smaller size replaces it, and whose later neighbours are compared with
  whichever is then the best.

The lane costs do not change, only which vector carries them. Dual-prime
starts from the refined 16x16 bests of partitions 2 and 3, so its vectors,
differential and cost can change with the rule, and the mode with them.

The compares of the top are not the partition's, and they keep their
frozen rules:

.. list-table::
   :header-rows: 1

   * - compare of the top
     - on equal cost
   * - best of the four partitions, for each lane
     - the lower partition index (field A before field B, the left half
       before the right)
   * - same-parity vector mv of dual-prime
     - partition 2
   * - dual-prime differential
     - the first in order
   * - mode
     - the lower mode code

A tie across partitions therefore keeps the lower partition's vector, even
when another partition holds a shorter one at the same cost. Rate control
must allow for this. For a macroblock of a flat picture outside the left
column, for example, partition 0 reports (-1, 0) and partition 1 reports
(0, 0), both at cost 0, and the result carries (-1, 0).
