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
arrived, and otherwise ``BENCH FAIL`` and an error. The script also binds
the bank-read checker, the memory port monitors and the SRAM fault injector
(below) into the macros and the partitions, adds the three memory test runs
with faults, a run of the bias case alone and three runs of the row-count
gate, and passes a run only with the closing notes of the checker and the
monitors.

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
       the data byte of a read of our registers. Can poll one register
       with reads back to back, one every other ring cycle.
   * - memory test
     - ``tb_memory_test.sv``
     - Starts memory tests through ``MBIST_CTRL``, polls ``MBIST_STATUS``
       until done, reads ``MBIST_FAIL0`` to ``MBIST_FAIL2`` and checks the
       ports while the test's lock holds. Sets the fault for the injector.
   * - bank-read checker
     - ``tb_bank_reads.sv``
     - Bound to ``RM_IHPSG13_1P_256x64_c2_bm_bist``, so that it sees the same
       pins in the RTL and in a netlist of either level. Counts the cycles
       with ``A_MEN`` and ``A_REN`` asserted since the last core reset and
       takes its partition from the instance path (``u_search0`` to
       ``u_search3``).
   * - memory port monitors
     - ``tb_memory_ports.sv``
     - Bound to both SRAM macros and to ``me_search``. Check the test port
       of every SRAM and the memory test ports of every partition, as
       described under Memory test.
   * - SRAM fault injector
     - ``tb_sram_faults.sv``
     - Bound to both SRAM macros. Changes cells of the kit's behavioural
       array at the falling clock edge, so that the next access sees the
       fault, in the SRAM that the memory test model names. The design and
       the wrappers stay as they are.

The memory controller tells which field a request belongs to from the
request itself. Its window line and field line give the macroblock row
(``16 row = field line + 16 - window line``), and a (row, strip) pair lower
than the last one of the same reference field starts the next field.

A run can go on with a second case once every result of the first is out.
The models then start again at field 0 of the second case, the frame store
forgets the fields it kept, and the second case's results are expected from
the start of the run.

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
  follows a release until a memory test is started, since the credits
  show that the core holds a configuration,
- the configuration registers read back what was written, ``COMMIT`` and
  0x2f read 0, ``MBIST_FAIL1`` reads 0 before any test, and packets for
  other addresses pass unchanged,
- a write to ``STATUS`` or to another address one bit away from a
  register leaves that register unchanged, with the register's complement
  as data so that any wrong decode shows (0x33 stands for 0x27 beside
  ``BIAS_16X8``, since a write to 0x27 starts a memory test),
- a watchdog ends the run with a failure after 3000 cycles per expected
  macroblock and 60,000 more.

In the bench script each of the 16 banks must also have been read exactly as
often as the skip rule of the specification gives for the picture and the
fields searched since the last core reset, 300 cycles after the last
expected result. Sign-off's bench may not bind into the design, so this
check is not part of the runs that sign-off and its mutants make.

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
   * - ``edges``, ``odd``
     - the case of that name, ``odd`` over two frames
     - Masking at the picture edges and an odd width. In the second
       frame of ``odd`` three top-row blocks are the vertical half-pel
       prediction from the line that window line 15 still holds
       from the first frame (field line -1, by the slot rule of the window
       fetch), so a lane that admitted a neighbour above the field would
       find it at cost 0. Seven more copy field B at diagonal half-pel
       vectors where the lane's best moves at one neighbour and again at
       one three or more places later in the order, which a centre that
       followed the best would label wrongly. The block at ``mbx = 1`` of
       row 1 copies the four pixels left of the field that the window holds
       there (the last strip of row 0, one macroblock row lower), where
       partition 0's masked first column reads.
   * - ``ties``
     - ties (2 by 5)
     - Equal costs. Rows 0 and 1 are flat in every field, so every lane
       ties there and 16x16 wins, with the first candidate in scan order
       under the frozen rule and the shortest under ``small_vector``. In
       the blocks (1, 2) and (1, 3) the upper half copies field A and the
       lower half copies field B, which holds that lower half at two
       vectors of partition 2 at cost 0. The later one in scan order is the
       shorter, across the two column groups at (1, 2) and within one group
       at (1, 3). 16x8 wins both at cost 0, so the two rules give different
       vector 1 in these blocks and in no other. The other four blocks of
       rows 2 to 4 copy field A. ``model/gen_cases.py`` prints both vector
       pairs and stops when the rules no longer differ in this way.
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
     - bias, frame 0 twice, then one_row
     - Frame 0 checks the mode biases and ``second_bottom`` 0 from the
       first configuration. Then a core reset alone, just after a
       ``COMMIT`` of the same configuration, so that it meets the transfer
       under way. The encoder has already written the
       repeated frame's field A and sent all its counts, so that frame can
       start only through the count that the encoder presents again. The
       core must fetch the configuration again on its own, and the
       repeated frame must match it. The run then goes on as the second
       half of ``one_row_reset`` below, with a core reset that follows a
       field start. The encoder must present exactly one count again after
       each of the two resets. Seven beats without ``cur_sof`` are offered
       after each core reset, power-up included, and must be dropped.
   * - ``memory_test``
     - reset, frames 0, 1 and 1 again
     - Writes beside ``MBIST_CTRL``, and a 0 in its bit 0, must start
       nothing. After the first result of frame 0, ``res_ready`` and
       ``req_ready`` are held low until a result and a request wait, and a
       memory test starts. Both must stay offered for 600 cycles, then
       transfer once each when ready rises, and nothing more is offered. A
       second start during the test is ignored, and a ring reset alone in
       its middle leaves it running. A second test follows the first
       without a core reset. Both must end fault-free in the time below.
       A core reset then resumes frame 1, and a third test starts there
       with fill beats in flight. A core reset alone 2000 cycles into it
       must end it: ``MBIST_STATUS`` shows neither running nor done from
       then until well after the test would have ended. Frame 1 again must
       then match, and a fourth test follows its last result. That core
       reset is released one clock cycle later against ``ring_clk`` than
       the power-up reset, so the first and the fourth test start at both
       parities of cycles after a release.

Sign-off takes twelve runs at most, and each ECO configuration adds its
directed case to the runs above. So the bias case has no sign-off run of
its own. Its frame 0 is the first field of ``core_config``, with every
result checked, before that run's core reset, and the bench script still
runs it alone as ``bias``.

The first field after a reset has three runs of its own in the bench
script, because sign-off's twelve runs leave no room for them. Only the
second half of ``one_row_reset`` is also part of a sign-off run, at the end
of ``core_config``. In each the encoder's count that covers field A is
taken before the field's ``cur_sof`` beat is offered, and the source then
waits a number of cycles that the seed sets. A field whose results are not
all out within 3000 cycles per macroblock and 20,000 more ends the run with
an error that gives the strip requests taken in that time.

.. list-table::
   :header-rows: 1

   * - run
     - case
     - what it adds
   * - ``one_row``
     - one_row (3 by 1)
     - Power-up. Count 1 of the only row is taken, and the field's beats
       follow 1 to 200 cycles later.
   * - ``one_row_reset``
     - edges, then one_row
     - The edges field (H = 2) to its end. H = 1 is then committed and the
       next frame's count 1 is taken. A core reset of 8 cycles follows, the
       encoder presents 1 again, and the field follows 20 to 300 cycles
       later.
   * - ``complete_reset``
     - reset, frames 0, 0 again and 1
     - A core reset of 8 cycles after two results of frame 0, whose field A
       is complete. The encoder presents H again, and frame 0 follows again
       50 to 300 cycles later. Frame 1's counts must all be taken during
       that search, and frame 1 must then match.

Each of the three failed on the top before the gate's rule for the first
field after a reset. ``one_row`` and ``one_row_reset`` got no strip request
after the marker and 0 of 3 results, and in ``complete_reset`` frame 0 matched
but frame 1 got no request and 0 of 8 results. The mutant in which
``u_fetch.started`` is never reset passed the eleven sign-off runs until
``core_config`` took the one_row field, and now fails there with no strip
request and 0 of 3 results.

Outside the sign-off runs, ``field_1080i`` searches one whole 1080i field
(120 by 34 macroblocks) of the workload's mixed content. Its case holds
9.5 MB (3.2 MB with xz), too much for ``tests/cases``, so
``model/gen_field_1080i.py`` writes it into ``build/cases/field_1080i``
(``make build/cases/field_1080i/expect.hex``, about 30 s) from the seed and
size in ``tests/cases/field_1080i/settings.json``. The rule then holds the
written files to the SHA-256 checksums in
``tests/cases/field_1080i/SHA256SUMS`` and fails on any difference or on a
file that the list lacks. With the seed changed by one it failed on
``expect.hex``, ``first.hex`` and ``second.hex``. After an intended change
of the model or of the settings, the checksums are written again with
``sha256sum``. The run takes ``+cases=build/cases``. It takes about 250 s
and prints ``FIGURE mb_cycles`` (1208). Partition 0 skips 3.7% of its
search positions there, as on every 1080i field, against 40.8% in the
workload (``model/skip_share.py`` prints both), so its activity stands for the
design in use. ``make power-<level> POWER_RUN=field_1080i`` takes the flow's
power estimate on it.

Memory test
-----------

Every SRAM has a test port, and a March C- test of all 20 runs from a write
of 1 to ``MBIST_CTRL`` over the ring. These checks hold for every test that
a run starts:

- ``MBIST_STATUS`` shows running within 24 reads of the start,
- read back to back, one read every other ring cycle, it then shows running
  without done until the first read with done. Running and done cross on
  two synchronizers, so the read just before done may show neither,
- six ring cycles later it reads exactly ``0x02``, or ``0x06`` with a
  fault, and any-fail in the first read with done must agree,
- ``MBIST_FAIL0`` to ``MBIST_FAIL2`` show exactly the expected bits, and
  bits 7:4 of ``MBIST_FAIL2`` read 0,
- the first read with done comes exactly when the specification says,
  counted from the edge that took the start's data byte: 5,152 cycles when
  the reads sample an even number of ring cycles after that edge (parity 0)
  and 5,156 when odd (parity 1). ``memory_test`` reads at both parities,
  because each parity alone lets a shift of one ring cycle pass in one
  direction,
- in ``memory_test``, the tests that run to their end start at both an
  even and an odd number of cycles after a core reset's release, which the
  fall of ``ffrow_ready`` for the lock shows. A controller whose idle state
  follows that count (``A_BIST_MEN`` toggling while idle) then reads a word
  before its first operation and flags it at one of the two,
- from eight cycles after the ring shows the test running until the next
  core reset, ``cur_ready``, ``ffrow_ready`` and ``fill_credit`` stay low,
  and ``req_valid`` or ``res_valid`` may only stay high where it already
  waited without a transfer in the cycle before,
- ``MBIST_CTRL`` reads 0.

The bench script adds three runs that reach into the SRAM models, which
sign-off's bench may not do. In the first two each test puts one fault into
one SRAM, and that SRAM alone must be flagged, both over the ring and on the
partition's ``bist_fail``.

.. list-table::
   :header-rows: 1

   * - run
     - tests
     - what it adds
   * - ``memory_faults``
     - 32, then the case ``ties``
     - A stuck-at bit, a transition fault, two addresses that reach one word,
       and a rise or fall of one bit that sets a bit of another word, each
       in one bank of every partition (bank p + k of partition p for fault
       kind k, so that every bank is used) and in each of the top's four
       SRAMs. Words, bits and values are drawn from the seed. A core reset
       follows each test, except that tests 3 and 7 start right after tests
       2 and 6, so that a partition's flag and a top SRAM's flag must clear
       at the start. Test 1 takes a ring reset 2000 cycles in, after which
       the fail registers read 0 and the test runs on. After test 5 a ring
       reset must bring back done with the same flag. The fault must have
       changed a cell in every test.
   * - ``memory_last``
     - 16, then the case ``ties``
     - A bit of word 255 of a bank is inverted after the test's last write
       to it, so that the last read of the test is its only failing one.
       The first read with done must already show any-fail. ``ring_clk``
       is delayed by 3/8 of a clock period before every other test, which
       gives eight phases against ``clk``, each with both parities of the
       back-to-back reads. Every bank is used once.
   * - ``memory_bits``
     - 8, then the case ``ties``
     - A stuck-at bit in all 20 SRAMs at once, and all 20 must be flagged.
       Over the eight tests the 160 faults take each of the 64 bits stuck
       at 0 and at 1 at least once, so that a compare that misses one bit
       of one half fails here.

The test time does not depend on the phase of ``ring_clk``, because the
ring period is exactly four clock periods and the start and done cross in
opposite directions. The 16 tests of ``memory_last`` take it at eight
phases, and the same two figures came from ``memory_test`` with seeds 2 to
5 and 7, ``memory_last`` with seeds 2 and 5 and ``memory_faults`` with
seed 4.

The monitors of the bench script hold in every run, the release 1.3 runs
included:

- ``A_BIST_EN`` of every SRAM changes only with ``A_MEN`` and
  ``A_BIST_MEN`` low at the edge before the first one that shows the
  change, at that edge and at the next. A core reset, which clears a test
  at once, is exempt. Both enables must be known, and neither
  ``A_BIST_EN`` nor ``A_BIST_MEN`` may be high in a core reset,
- ``A_MEN`` stays low from the rise of ``A_BIST_EN`` until the next core
  reset, so no beat is written into a bank after a test started,
- ``A_BIST_CLK`` is high at every rising edge of ``A_CLK`` and low at every
  falling one, ``A_BIST_REN`` is ``A_BIST_MEN`` without ``A_BIST_WEN``, and
  ``A_BIST_MEN`` is never high with ``A_BIST_EN`` low,
- every test-port operation is the next of March C- (two passes, solid then
  checkerboard, ten operations per word), in consecutive cycles within a
  pass, with full-word writes of the background. One idle cycle lies
  between the rise of ``A_BIST_EN`` and the first operation, and one
  between the last operation, the 2 x 10 x N th, and the fall of
  ``A_BIST_EN``,
- ``bist_start`` of a partition is a one-cycle pulse, ``bist_busy`` is high
  in the second cycle after the registered start and stays high for exactly
  the specification's 5,127 cycles, ``bist_fail`` is 0 two cycles after
  busy rises, a flag rises only while busy is high and falls only at a
  start or a core reset, and no token reaches a partition while the lock
  holds,
- the testbench compares each partition's ``bist_fail`` at the fall of busy
  with the expected bits, and counts one complete March C- on every SRAM
  for every test that ended.

The specification states the checkerboard of value 0 both as
0x5555...5555 at even words and as bit i = (i + address) mod 2, which gives
0xaaaa...aaaa there. The monitors take the first checkerboard word written
to word 0 as the convention and hold every SRAM to it. The RTL writes
0x5555...5555.

The four-state run (``make fourstate``) also runs one test to its end and
one that a core reset ends, and fails where ``A_MEN``, ``A_BIST_EN`` or
``A_BIST_MEN`` of an SRAM, or ``bist_busy`` or ``bist_fail`` of a
partition, is unknown once the core's reset has acted.

Throughput
----------

``FIGURE mb_cycles`` is the mean spacing of results within a field, taken
from the field's second result to the one before its last and summed over
the fields of the run. The first result carries the pipeline's fill and the
last its drain, so they are left out. ``res_ready`` stays high and the
current input has only short gaps in the runs that print it.

Limits
------

The bench sees only the ports, and the bench script's checker only the bank
pins, so the fill path's five-edge rule and the readout token spacing are
checked by assertions in the RTL, not here. The throughput figure rests on
the memory controller's latency of 4 to 27 cycles with an occasional 60 to
160, and on the encoder running ahead.

The memory controller tells one field from the next by the order of the
requests, as the interface describes. A picture of 1 by 1 macroblocks
defeats that rule, because every request names row 0 and strip 0, so the
bench cannot run such a picture over more than one frame.

The memory test leaves these unchecked or checked only loosely:

- Sign-off's runs see only the ports and inject no fault. In its mutant
  draw a mutant that keeps a fail flag low, or that breaks the test-port
  rule of the macros, survives unless an assertion of the RTL catches it.
  Only the bench script's runs catch such a change.
- The ports show the end of a test only through the ring, to one ring
  cycle (four clock cycles). Done rises in the last clock cycle of its ring
  cycle, so a test one cycle longer fails ``memory_test``, but one that ends
  up to three cycles early passes it. The bench script's monitors hold
  ``bist_busy`` of every partition to its exact length and catch that.
- The partitions block functional access to their banks themselves, but
  the top's lock already stops the tokens and drops the fill beats before
  they reach a partition. A copy of the RTL without the partitions' block
  passed every run, so that block is never exercised.
- The faults act on the behavioural array alone, one at a time. The
  compare, the capture flops, the test-port wiring outside the macro
  and faults that link two cells of one word are not faulted. A fault in
  a bank is always in one bank of a partition, never in two banks at once.
- The ring clears its copies of the flags both on a ring reset and when
  done falls, so after a ring reset during a test the fail registers read
  0 either way. Which clear acted is not told apart.
- The two parities of the status reads put one read on the first ring
  cycle that shows done at each of eight phases, but ``ring_clk`` keeps
  exactly four clock periods between its edges apart from those delays,
  so other phase drifts are not tried.

Checks seen to fail
-------------------

Each check of the memory test failed once on a copy of the RTL or of the
testbench with one change, in the run named. Where an assertion of the RTL
stopped the run first, it was run again with ``+verilator+noassert``.

.. list-table::
   :header-rows: 1

   * - change
     - run
     - failing check
   * - ``A_BIST_EN`` rises one cycle later, next to the first operation
     - ``memory_test``
     - ``A_BIST_MEN`` high in the cycle after ``A_BIST_EN`` changed
   * - ``A_BIST_EN`` falls with ``A_BIST_MEN``
     - ``memory_test``
     - ``A_BIST_EN`` changed with ``A_BIST_MEN`` high the edge before
   * - first operation 12 cycles later
     - ``memory_test``
     - first operation 14 cycles after ``A_BIST_EN`` rose
   * - checkerboard without the address parity
     - ``memory_test``
     - operation 641 writes the wrong word to word 1
   * - ``A_BIST_CLK`` tied low in the 64x64 wrapper
     - ``ties``
     - ``A_BIST_CLK`` is not on the ``A_CLK`` net
   * - expected flag moved to the neighbouring SRAM (testbench)
     - ``memory_faults``
     - ``MBIST_FAIL`` and ``bist_fail`` differ from the expected bits
   * - the current buffer's two flags swapped
     - ``memory_faults``
     - ``MBIST_FAIL`` 20000 for a fault in SRAM 16
   * - fault set for an SRAM that does not exist (testbench)
     - ``memory_faults``
     - the fault never changed a cell, and no flag
   * - a fail flag not cleared by a start
     - ``memory_faults``
     - ``bist_fail`` not cleared when the test started (partition 2)
   * - status done taken before the ring loads the flags
     - ``memory_last``
     - the first read with done shows no fail
   * - compare flags correct words
     - ``memory_test``
     - ``MBIST_FAIL`` fffff after a fault-free test
   * - credits returned under the lock
     - ``memory_test``
     - credit returned during the lock
   * - ``ffrow_ready`` left out of the lock
     - ``memory_test``
     - ``ffrow_ready`` high during the lock
   * - a waiting result dropped at the lock
     - ``memory_test``
     - result withdrawn before it was taken
   * - the sequencer left out of the lock
     - ``memory_test``
     - token during the memory test's lock
   * - the partitions' idle-cycle counter starting at 8, so that their
       test starts 8 cycles later
     - ``memory_test``
     - first read with done 5,160 and 5,164 cycles after the start,
       expected 5,152 and 5,156
   * - the first operation one cycle later
     - ``memory_test``
     - first read with done 5,160 cycles after the start, expected 5,152
   * - the last eight operations of the test left out
     - ``memory_test``
     - first read with done 5,144 and 5,148 cycles after the start
   * - ``bist_busy`` falling two cycles early (passes ``memory_test`` on
       the ports alone)
     - ``memory_test`` of the bench script
     - ``bist_busy`` high for 5,125 cycles, expected 5,127
   * - ``bist_busy`` rising one cycle later
     - ``memory_test`` of the bench script
     - ``bist_busy`` not high in the second cycle after the registered start
   * - the partitions' and the top's ``A_BIST_MEN`` toggling while the
       controller is idle or in its tail
     - ``memory_test``, on the ports alone
     - ``MBIST_FAIL`` fffff after the test that follows the last result
   * - the core reset before the fourth test released on the power-up's
       edge (testbench)
     - ``memory_test``
     - tests did not start at both parities of cycles after a release
   * - the second test's reads at parity 0 (testbench)
     - ``memory_test``
     - test time not taken at both parities of the status reads
   * - a second test after a finished one refused
     - ``memory_test``
     - ``bist_busy`` not high after ``bist_start``
   * - running not cleared by a core reset
     - ``memory_test``
     - ``MBIST_STATUS`` 01 after the core reset
   * - the memory test reset by a ring reset too
     - ``memory_test``
     - ports open and functional access during the lock
   * - ``A_BIST_EN`` without reset
     - four-state run
     - ``A_BIST_EN`` unknown
   * - compare blind to bit 6 of a word that should read all ones
     - ``memory_bits``, ``memory_faults``
     - two of the eight sweeps and fault test 31 without their flag
   * - the top's controller in its checkerboard pass from the start
     - ``memory_test``
     - operation 0 writes 0x5555...5555 where March C- writes 0
   * - ``A_BIST_MEN`` of the top's SRAM pairs never set
     - ``memory_test``
     - ``A_BIST_EN`` fell after 0 of 1280 operations
   * - ``A_BIST_MEN`` toggling every cycle of the test
     - ``memory_test``
     - operation 1 not in the cycle after operation 0
   * - the data value of the test frozen until the last operation
     - ``memory_test``
     - operation 65 writes 0 where March C- writes ones

Surviving mutants
-----------------

Release 1.5.1's release runs (r37) passed every bar:

.. list-table::
   :header-rows: 1

   * - configuration
     - all mutants
     - control mutants
   * - ``me_search``, ``me_search-eco``
     - 93.3% (28 of 30)
     - 70% (14 of 20)
   * - ``ganges_me``
     - 86.7% (26 of 30)
     - 85% (17 of 20)
   * - ``ganges_me-eco``, ``ganges_me-eco2``
     - 90% (27 of 30)
     - 85% (17 of 20)

The three top draws share six survivors. ``ms_best.sv:254`` of the ECO
trees is the frozen top's ``ms_best.sv:240``, moved by the tie rule's
patch, and the notes below describe the other five. The frozen top's draw
also holds ``me_sram_64x64.sv:23`` (``enable & ~write`` stuck at 1 in the
read data of ``u_current.u_right``), which passes every run. Sign-off sets
such a mutant aside when it proves that only a RAM's idle pins or unused
reads change. It did so in release 1.5's run (27 of 30) and in both ECO
draws of r37, but in r37's frozen draw that proof stopped unfinished, and
an unfinished proof leaves a survivor.

In the first run of release 1.5, ``ganges_me-eco2``'s draw held
``me_fetch.sv:107`` (``u_fetch.started`` never reset) and failed its bar
at 83.3% (25 of 30). Only the bench script's row-count runs caught it, so
``core_config`` now ends with ``one_row_reset``'s second half, which fails
on it. The same draw's ``ms_best.sv:245`` (ECO tree, bit 11 of lane 2's
``candidate_cost`` stuck at 1 in the tie compare of partition 2) survived
in release 1.5 (86.7%, 26 of 30). With it a lower-half tie of partition 2
at a cost below 2048 keeps the first candidate, and no run showed such a
tie at the results, because every block of ``ties`` was flat and took the
16x16 mode. The case now has two 16x8 blocks with that tie at cost 0 (see
Runs), and ``ties`` catches the mutant in the draws of both top ECO
configurations.

Release 1.4's draws, with the memory test, were taken with ``signoff run
--only mutants`` on the RTL with the ring's hold on new starts. Both pass:

.. list-table::
   :header-rows: 1

   * - level
     - all mutants
     - control mutants
   * - ``me_search``
     - 93.3% (28 of 30)
     - 70% (14 of 20)
   * - ``ganges_me``
     - 90% (27 of 30)
     - 85% (17 of 20)

Before the exact test time and the fourth test of ``memory_test``, the
partition's draw failed its control bar at 65% (13 of 20). Its mutant that
starts the test 8 cycles later (``me_mbist_control.sv:115``) now fails on
the time, and ``A_BIST_MEN`` toggling while the controller is idle
(``me_mbist_control.sv:142`` in the draw of all mutants) fails the fourth
test.

The survivors in the memory test change nothing that the ports show:

- ``me_mbist_control.sv:142`` (partition, control), the data value held
  through the test. Every write and its compare take the same value, so a
  fault-free SRAM passes, done comes in the same cycle and no flag rises.
  Only the words left in the SRAMs differ, which the specification leaves
  undefined after a test and which the design writes again before it reads
  them after the core reset. A run through the ports cannot put a fault
  into an SRAM either, because the test's first element overwrites every
  word. The bench script's monitors fail it (operation 65 writes 0 where
  March C- writes ones).
- ``me_search.sv:224`` (partition, control), ``bist_busy`` without reset.
  The flop loads the controller's busy at every edge, and that busy clears
  at once in a core reset, so the pin differs only until the first clock
  edge of the reset. The top's own test state is in reset then, and after
  the release the top reads a partition's busy only during a test that it
  has accepted, which takes a write over the ring and the start's
  handshake. A copy with the mutant built in passed ``memory_test`` and
  ``core_reset`` from Verilator's random start state
  (``+verilator+rand+reset+2``, seeds 1, 3 and 7) and from all ones. The
  four-state run fails on it (``bist_busy`` unknown in 48 samples).
- ``me_mbist_check.sv:70`` (top, all), the compare blind to one bit of a
  word that should read all ones, ``me_mbist_control.sv:96`` (top, all),
  the top's controller in its checkerboard pass from the start, and
  ``me_mbist_stage.sv:43`` (top, control), the current buffer pair never
  enabled for the test. Each changes only what the test port writes or
  compares, so a fault-free SRAM reads back what was written. The bench
  script's runs fail all three (table above).
- ``ms_banks.sv:42`` (partition, all), the partition's own block of
  functional access, which the top's lock makes redundant (see Limits).

The others are release 1.3's: ``ms_token.sv:177`` three times,
``ms_token.sv:192`` and ``ms_fill.sv:28`` in the partition's draw, and
``ms_best.sv:240``, ``me_dual_prime.sv:386`` (the ``rotate`` mutant) and
``me_sequencer.sv:210`` in the top's. The notes below describe them.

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
(96.7% of all mutants, 90% of the control ones). The draw with the second
frame of ``odd`` gives the same figures and the same three survivors.

The partition's draw has survivors too, which v1.0 did not list. Four of
them were already in v1.0's draw (``ms_mask.sv:30``, ``ms_fill.sv:28``
twice and ``ms_best.sv:63``), and release 1.1 added five, three of them in
the test for positions outside the field. The draw of 1.1 passed at 90% of
all mutants and 70% of the control ones, the latter exactly at its bar.

The second frame of ``odd`` now catches two of them:

- ``ms_mask.sv:30`` (``room_top[5]`` stuck at 1, so the lanes admit
  vectors up to 32 lines above the field) fails at the three top-row
  blocks whose half-pel neighbour above the field costs 0.
- ``ms_best.sv:46`` (``index == C - 1`` stuck at 0, so a search stream runs
  on past its last column) fails at the block left of the field, where the
  extra indexes offer column 0's sums, taken over the masked pixels, at
  vectors inside the field. The RTL's assertion ``stream_free`` also fails
  on it in every run, but sign-off's mutants run without assertions.

The draw now passes at 93.3% of all mutants (28 of 30) and 75% of the
control ones (15 of 20). Six survive:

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
       only the bank reads change. The bench script's bank-read check
       fails copies with each of the three (every run, or ``edges`` and
       ``ties`` for ``width[1]``, whose widths are 3 and 2), but sign-off's
       bench may not bind into the bank, so its draw keeps them.
   * - ``ms_token.sv:192``, ``group_last >= 0`` becomes ``>= 1``
     - a group whose last column lies exactly at the left field edge is
       skipped
     - The group's last column is at ``16 mbx - 11`` or ``16 mbx - 1`` on
       the left half and at ``16 mbx + 9`` or ``16 mbx + 19`` on the right,
       never 0, so no legal descriptor reaches the difference.
   * - ``ms_fill.sv:28``, ``input_valid`` stuck at 1 or never reset
     - every pause also writes the input register's beat
     - Since 1.1 the input register loads only with a beat, so the extra
       write repeats the last beat at its own address with its own data.
       In v1.0 the same two survived for another reason, which r11 did not
       settle.
   * - ``ms_best.sv:63``, ``handover_6`` inverted in the enable of
       ``stream_group``
     - ``stream_group`` loads in every cycle but the hand-over
     - Only search streams read ``stream_group``, in the C cycles after
       their hand-over, and ``block_group``, which it copies, changes only
       at the next last row, at least 16 tokens later. Copies with the same
       change on ``stream_vpos`` or ``stream_refine`` also pass ``odd``,
       ``workload`` and ``edges``. On the lane or the centre they fail, the
       centre already in frame 0 of ``odd`` and in ``workload``.
