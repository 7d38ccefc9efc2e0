Top-level testbench
===================

The testbench in ``tb/`` drives ``ganges_me`` at its ports only, as the
estimator's neighbours would, and compares every result with the cases that
the reference model writes to ``tests/cases/``. It was written from the
specification and the interface document. Its top is ``ganges_me_tb``, with
one model per file around the design, which stands once as ``dut``.

``scripts/run_bench.sh`` builds it once with Verilator
(``--binary --timing``, the design's files from ``design.json``, the kit's
SRAM and cell models) and runs every entry. Each run prints ``BENCH PASS``
as its last line only when every check held and every expected result
arrived, and otherwise ``BENCH FAIL`` and an error.

Models
------

.. list-table::
   :header-rows: 1

   * - model
     - file
     - what it does
   * - first-field encoder
     - ``tb_first_encoder.sv``
     - Writes field A of each frame through ``thru_in`` in raster order,
       with random idle cycles that carry random bits. Presents each row's
       count in the cycle of the row's last write, the earliest that the
       interface allows. Runs up to four macroblock rows ahead of the next
       result, and starts the next frame either while our last row is
       searched or after a gap. When ``ffrow_ready`` rises after a core
       reset and no newer count waits, presents its latest count again if
       it belongs to the field A of the field that we resume.
   * - frame store
     - ``tb_frame_store.sv``
     - Keeps every field that leaves ``thru_out``, with the cycle of each
       write, and checks in every cycle that ``thru_out`` equals ``thru_in``
       three cycles earlier, resets included.
   * - memory controller
     - ``tb_memory_controller.sv``
     - Serves requests in order, field A from the frame store and field B
       from the case, only with credits, after a random latency and with
       random gaps, so that pairs, bursts and single beats all occur.
       Answers a marker with one beat that carries its epoch.
   * - current source
     - ``tb_current_source.sv``
     - Sends each field's macroblocks in raster order, ``cur_sof`` on the
       first beat, with random gaps.
   * - result checker
     - ``tb_result_checker.sv``
     - Compares each result with the case, in order, and decodes both words
       on a mismatch. Drives ``res_ready`` and measures the throughput.
   * - ring master
     - ``tb_ring_master.sv``
     - Writes the configuration, commits it and polls ``STATUS`` on
       ``ring_clk``, which runs at 25 ns off the core clock's grid. Checks
       that every byte leaves one cycle after it entered, changed only in
       the data byte of a read of our registers.

The memory controller tells which field a request belongs to from the
request itself. Its window line and field line give the macroblock row
(``16 row = field line + 16 - window line``), and a (row, strip) pair lower
than the last one of the same reference field starts the next field.

Checks
------

These hold in every run:

- every result equals the case's word, and the expected number arrives,
- ``thru_out`` equals ``thru_in`` three cycles earlier in every cycle,
- every field A line that a request names left ``thru_out`` on an earlier
  edge than the request, which catches a count acted on too soon and a
  stale count taken for the next field,
- a request names no pixel outside the field, fits the 49-line window and
  names the macroblock row of its window, and its zero bits are zero,
- the first request after each core reset is a marker, and each marker's
  epoch is the one before plus one,
- no field A request is offered after a core reset, power-up included,
  before a row count has been accepted, since the gate restarts at 0,
- the controller never holds more than eight credits, and at the end it
  holds all eight with no beat queued, so every beat, stale ones included,
  returned its credit,
- ``req_*`` and ``res_*`` hold valid and data until the transfer,
- ``cur_ready``, ``ffrow_ready``, ``req_valid``, ``res_valid`` and
  ``fill_credit`` are low from the first edge of a core reset to the first
  edge after its release, and ``ring_out_valid`` likewise for a ring reset,
- ``ffrow_ready`` stays high from four cycles after the first credit that
  follows a release, since the credits show that the core holds a
  configuration,
- the configuration registers read back what was written, ``COMMIT`` and
  0x27 to 0x2f read 0, and packets for other addresses pass unchanged,
- a write to ``STATUS`` or to another address one bit away from a
  register leaves that register unchanged, with the register's complement
  as data so that any wrong decode shows,
- a watchdog ends the run with a failure after 3000 cycles per expected
  macroblock and 60,000 more.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it adds
   * - ``workload``
     - workload, two frames
     - Sustained traffic with pairs and single beats mixed. Prints
       ``FIGURE mb_cycles``.
   * - ``singles``
     - workload
     - Every fill beat alone, so the sequencer needs a pause for each.
       Prints ``FIGURE mb_cycles`` and fails above 1280.
   * - ``edges``, ``odd``, ``bias``, ``ties``
     - the case of that name
     - Masking at the picture edges, an odd width, the mode biases and
       equal costs.
   * - ``frames``
     - frames, three frames
     - The encoder restarts its count at frame 1 while our last row of
       frame 0 is searched. Before frame 2 it waits 3000 cycles after our
       last result of frame 1, with its count left at H, while frame 2's
       macroblocks are already offered.
   * - ``backpressure``
     - workload, frame 0
     - ``res_ready`` low at random with stalls of up to 3500 cycles and
       one of 12,000 after the fourth result, and gaps of up to 2200
       cycles in the current input.
   * - ``core_reset``
     - reset
     - A core reset while a fill is in flight after the first result, with
       five accepted beats kept to arrive after it, and a second reset once
       the marker is accepted and before its beat is sent, keeping every
       queued beat. A ``cur_sof`` beat is offered through the reset and a
       ``STATUS`` read is sent in the first ring cycle after it. Frame 1's
       field A passes the pass-through during both resets, with its counts
       held until the second is over, and frame 1 must then match.
   * - ``ring_reset``
     - reset, frames 0, 1 and 1 again
     - A ring reset while a ``COMMIT`` of the same configuration is busy.
       A read in the first ring cycle after it may be lost as a whole or
       return the reset value. The registers then read their reset values,
       ``STATUS`` bit 0 reads 0, and frame 1 starts on the configuration
       that the core holds. A new transfer follows and must complete.
   * - ``core_config``
     - bias, frame 0 twice
     - After frame 0 with biases and ``second_bottom`` 0, a core reset
       alone, just after a ``COMMIT`` of the same configuration, so that it
       meets the transfer under way. The encoder has already written the
       repeated frame's field A and sent all its counts, so that frame can
       start only through the count that the encoder presents again, exactly
       once. The core must fetch the configuration again on its own, and
       the repeated frame must match it. Seven beats without ``cur_sof``
       are offered after each core reset, power-up included, and must be
       dropped.

Throughput
----------

``FIGURE mb_cycles`` is the mean spacing of results within a field, taken
from the field's second result to the one before its last and summed over
the fields of the run. The first result carries the pipeline's fill and the
last its drain, so they are left out. ``res_ready`` stays high and the
current input has only short gaps in both runs that print it.

Limits
------

The bench sees only the ports, so the fill path's five-edge rule and the
readout token spacing are checked by assertions in the RTL, not here. The
throughput figure rests on the memory controller's latency of 4 to 27
cycles with an occasional 60 to 160, and on the encoder running ahead.

The memory controller tells one field from the next by the order of the
requests, as the interface describes. A picture of 1 by 1 macroblocks
defeats that rule, because every request names row 0 and strip 0, so the
bench cannot run such a picture over more than one frame.

Surviving mutants
-----------------

Sign-off's mutant check passes its bars at both levels, but six mutants of
the top's draw survive. For each we drove the stimulus that its argument
rules out, on copies of the RTL with the mutant built in: the eleven runs,
seven small pictures of 1 by 1 to 5 by 2 macroblocks over one to four
frames, seven runs that hold every result at ``res_ready`` for about 1500
cycles, single fill beats, long source gaps, frames started apart, and
eight of the bench's runs with five more seeds. No run failed on any of the
six. A mutant of the same draw that the bench catches (``me_mode.sv:174``)
failed 25 of the 29 runs of that set. A further copy keeps each mutated
register beside the design's and counts the cycles in which the two differ
and the cycles in which the design reads it then.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - stimulus tried
     - why no port shows it
   * - ``ms_best.sv:240``
     - partition 3's lane vector takes 8 instead of 0 at the first search
       token
     - W = 1, where every candidate of partition 3 but dx = 0 is masked,
       and W = H = 1, where only (0,0) is inside and none of its
       neighbours; top-row macroblocks, whose first 160 candidates are
       masked
     - A lane takes its first valid candidate whatever it holds, and
       (0,0) is inside every legal field. The vector differed in 37,122
       cycles of the eleven runs and was never read then.
   * - ``me_dual_prime.sv:459``
     - ``current_row`` also loads in DRAIN
     - fields of two macroblocks over four frames, so that every other
       pair of back-to-back macroblocks meets a field boundary
     - DRAIN comes after the last row's use, and EVALUATE loads both halves
       at steps 3 and 4 of each row before that row's first issue at step
       5. The row differed in 215,526 cycles and was never read then.
   * - ``me_mode.sv:159``
     - ``lane_y`` follows partition 0's best in every state
     - every result held back at ``res_ready``, decisions of two fields
       back to back
     - ``lane_y`` is read only in PACK. Partition 0's best changes only
       after this decision, since the next macroblock refines only once
       this one is decided, and SCAN then writes ``lane_y`` again from
       partition 0 or else partition 1, which always has (0,0).
   * - ``me_dual_prime.sv:291``
     - ``rotate`` outside COMPARE
     - all of the above
     - ``compare_second`` toggles only in COMPARE and leaves it at 0, so the
       enable never differed in any run.
   * - ``me_dual_prime.sv:615``
     - ``mvx`` loads in every state but SELECT
     - the same fields of two macroblocks, with every result held back
     - Its inputs, the bests of partitions 2 and 3, change one cycle before
       SELECT and not again until this macroblock is decided. The copy
       differs only in the SELECT cycle, where ``mvx`` is not read.
   * - ``me_sequencer.sv:209``
     - ``chosen_x`` loads in every WAIT cycle
     - the last column and row of every picture, field starts, and the
       sequencer held in CHECK by a full results queue
     - The last load, at the edge that leaves WAIT, is the design's own,
       and only CHECK reads ``chosen_x``.

Only a width or height of 0, which the specification excludes, could
leave partition 3 without a candidate. Each argument rests on an invariant
of the sequence that the mutant prover could not settle within its minute,
so the six stay listed here as a known weakness of the draw, not of the
bench's coverage (99.8% of lines, 99.0% of branches). Run record r11 gives
the runs and the counts.

Release 1.1's draw of the top keeps three of the six, ``ms_best.sv:240``,
``me_dual_prime.sv:331`` (the ``rotate`` mutant above, moved by the new
clock gates) and ``me_sequencer.sv:209``, and catches the rest of its draw
(96.7% of all mutants, 90% of the control ones).

The partition's draw has survivors too, which v1.0 did not list. Four of
them were already in v1.0's draw (``ms_mask.sv:30``, ``ms_fill.sv:28``
twice and ``ms_best.sv:63``), and release 1.1 adds five, three of them in
the test for positions outside the field. The draw of 1.1 passes at 90% of
all mutants and 70% of the control ones, the latter exactly at its bar.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no port shows it
   * - ``ms_token.sv:177``, ``mby < height`` stuck at 0 or inverted, and
       ``width[1]`` stuck at 0 in ``mbx < width``
     - the skip test takes the macroblock for one outside the field, so
       fewer or no positions are skipped
     - Skipping is a power measure only. A position that is not skipped is
       read and summed, and the lanes mask its candidates as before, so
       only the bank reads and the power change. The power check sees it,
       the bench cannot.
   * - ``ms_token.sv:192``, ``group_last >= 0`` becomes ``>= 1``
     - a group whose last column lies exactly at the left field edge is
       skipped
     - The group's last column is at ``16 mbx - 11`` or ``16 mbx - 1`` on
       the left half and at ``16 mbx + 9`` or ``16 mbx + 19`` on the right,
       never 0, so no legal descriptor reaches the difference.
   * - ``ms_best.sv:46``, ``index == C - 1`` stuck at 0
     - the search stream runs on past the last column
     - Indexes past the last column take column 0's sums, so each extra
       candidate costs what an earlier one did and, on an equal cost, the
       first stays. The ECO's rule would see it where the extra vector is
       smaller.
   * - ``ms_fill.sv:28``, ``input_valid`` stuck at 1 or never reset
     - every pause also writes the input register's beat
     - Since 1.1 the input register loads only with a beat, so the extra
       write repeats the last beat at its own address with its own data.
       In v1.0 the same two survived for another reason, which r11 did not
       settle.
   * - ``ms_mask.sv:30``, ``room_top[5]`` stuck at 1
     - the lanes admit candidates up to 32 lines above the field
     - Search positions above the field are now skipped before the lanes,
       so only a half-pel neighbour above a best on the field's top line
       reaches the test, and its window lines hold old strips whose cost
       did not win in any run.
   * - ``ms_best.sv:63``, ``handover_6`` inverted for the stream registers
     - the stream's group, position, lane and centre load in every cycle
       but the hand-over
     - Not settled. The block registers that they copy hold from the last
       row to the next, and the centre changes only when the lane's own
       best changes during its refinement stream.

A better test for the last two would hold the lines outside the field at
values that beat the lane's best, and refine a lane whose best changes in
mid-stream. The testbench is locked in this release, so they stay listed
as weaknesses.
