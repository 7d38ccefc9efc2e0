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
     - 12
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
horizontally (-2C to 2C-1, so -24 to +23 at C = 12). Vectors are given in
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
picks the 16 + C - 1 pixels that the group needs (27 at C = 12). The window
line of search row r at vertical position dy is ``l = dy + 16 + r``.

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

- Current buffer: two ``RM_IHPSG13_1P_64x64_c2_bm_bist`` hold four
  macroblocks, left and right 8 pixels of each row. They broadcast one row
  (128 bits) per search or refine token.
- Sequencer: issues the tokens, inserts a pause for every fill beat or
  back-to-back pair, spaces readout tokens at least three cycles apart and
  starts a macroblock only when both fields' strips for it have landed.
- Fetch and fill: one strip request per field per macroblock, credits,
  the marker after a core reset and the first-field row-count gate.
- Dual-prime: stages the same-parity block and the opposite-parity region
  (18 by 18 pixels each) from readout rows into two more 64x64 SRAMs and
  evaluates the nine differentials during the next macroblock period.
- Mode decision and results.
- Pass-through: three register stages on ``clk`` with no reset and no flow
  control.
- Register ring on ``ring_clk`` with the configuration handshake.

Schedule
--------

All four partitions run in lockstep under tokens from the sequencer. A
token is a pause, search, refine or readout. Search, refine and readout
read banks. A pause reads none, which frees every bank for a fill write.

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

The total is about 1212 cycles, and 1260 when no two beats arrive together,
against a budget of 1280 (1080i at 29.97 Hz allows 1308). Readout tokens
of macroblock n are interleaved with the search tokens of macroblock n+1,
so their three-cycle spacing costs no bank cycles.

The sustained workload of the testbench reports ``FIGURE mb_cycles N``, the
mean number of ``clk`` cycles per result over its steady state.
