r11: the six surviving mutants of the top
==========================================

Six mutants of the top's draw survive sign-off's mutant check, and the
testbench document argued each of them unobservable at the ports. We drove
the stimulus that each argument rules out, at the picture edges, across
field boundaries and with results held back, to kill them or to confirm the
argument.

The draw is fixed. It follows the text of the RTL, which is frozen, and
``signoff run signoff/ganges_me.toml -j 4 --only mutants`` drew the same 54
mutants (50 counted, four replaced by proof or set aside) with the same
verdicts as the top's last full sign-off run, in 680 s here. The run after
this work drew them again, unchanged.

Method
------

We built copies of the RTL in the build folder, each with one survivor
changed as the draw describes it, and one with a mutant that the bench
catches (``me_mode.sv:174``, ``split_cost`` never loaded) as a control. The
draw does not say which lane of partition 3 its ``ms_best.sv:240`` mutant
hits, so our copy changes all three. A copy of the bench took five more
plusargs (every result held at ``res_ready`` for about 1500 cycles, source
gaps, single fill beats, field count and restart mask), and seven small
cases came from a script that calls the committed generator's functions.
A further RTL copy keeps each mutated register beside the design's and
counts the cycles in which the two differ, and among them the cycles in
which the design reads the register. None of these files is kept in the
project.

.. list-table::
   :header-rows: 1

   * - set
     - runs
   * - the bench's eleven runs
     - 11
   * - small pictures, W by H (frames): 1 by 1 (1), 1 by 2 (4), 2 by 1 (4),
       1 by 3 (3), 2 by 2 flat (3), 3 by 3 (3), 5 by 2 (3)
     - 7
   * - every result held back: 1 by 2, 2 by 1, 1 by 3, 3 by 3, 5 by 2, and
       the ``ties`` and ``bias`` cases
     - 7
   * - 3 by 3 with single fill beats, 5 by 2 with frames started apart,
       3 by 3 and 5 by 2 (long source gaps) on other seeds
     - 4
   * - ``workload``, ``frames``, ``backpressure``, ``core_reset``,
       ``ring_reset``, ``core_config``, ``edges`` and ``odd`` on seeds 2 to 6
     - 40

The unchanged RTL passed all 69 runs.

Results
-------

No stimulus killed a survivor. The control failed 25 of the first 29 runs,
and passed only the flat and one-macroblock pictures, where 16x8 never
wins.

.. list-table::
   :header-rows: 1

   * - mutant
     - runs failed
     - cycles differing, eleven runs
     - cycles differing, 18 more runs
     - cycles read while differing
   * - ``ms_best.sv:240`` (each lane)
     - 0 of 69
     - 37,122
     - 50,743
     - 0
   * - ``me_dual_prime.sv:459``
     - 0 of 69
     - 215,526
     - 308,841
     - 0
   * - ``me_mode.sv:159``
     - 0 of 69
     - 17,209
     - 14,497
     - 0
   * - ``me_dual_prime.sv:291``
     - 0 of 29
     - 0
     - 0
     - 0
   * - ``me_dual_prime.sv:615``
     - 0 of 69
     - 230
     - 273
     - 0
   * - ``me_sequencer.sv:209``
     - 0 of 69
     - 11,715
     - 25,936
     - 0
   * - control, ``me_mode.sv:174``
     - 25 of 29
     - \-
     - \-
     - \-

Five of the six are excited in thousands of cycles and never read while
they differ, which is what their arguments predict. The rotate enable of
``me_dual_prime.sv:291`` never differs at all, because ``compare_second``
is only ever high in COMPARE. The reads we counted are the lane vector at a
refine hand-over, at a refine read address and at ``best_valid``, the
current row while the average stage is valid, ``lane_y`` in PACK, ``mvx``
in REGION, STAGE and at ``dual_done``, and ``chosen_x`` in CHECK. We
changed no bench file, so the six stay listed in the testbench document
with the stimulus tried and the reason each cannot show.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - check
     - before (commit 5cd1a5e)
     - after (commit 3cf5a21)
   * - mutants, all
     - 29 of 30 caught (96.7%, bar 85%)
     - 29 of 30 caught (96.7%)
   * - mutants, control logic
     - 15 of 20 caught (75%, bar 70%)
     - 15 of 20 caught (75%)
   * - survivors
     - 1, 100, 101, 102, 103, 105
     - 1, 100, 101, 102, 103, 105
   * - mutants check time, 4 jobs
     - 680 s
     - 682 s
   * - ``scripts/run_bench.sh``, 4 threads
     - 11 passed, 18.3 s of runs
     - 11 passed, 15.7 s of runs
   * - sign-off bench in Verilator
     - \-
     - 15 of 15 items, 29 s, ``bench_mb_cycles`` 1192

Between the two commits only the ECO's files, the flow, the documents and
the model's case test changed, not the RTL or the bench.

::

    PASS  mutants      2 of 2 items passed, 682 s
    96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent, 1 set aside)
    75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

What failed or went unchecked
-----------------------------

- A 1 by 1 picture over three frames failed on the unchanged RTL at frames
  1 and 2. The bench's memory controller tells fields apart by the order of
  requests, as the interface describes, and every request of such a picture
  names row 0 and strip 0, so it served frame 0's reference fields again.
  We ran that picture over one frame only, and the testbench document lists
  the limit.
- A width or height of 0, the only configurations that leave partition 3
  without a valid candidate, are outside the specification and were not
  driven.
- Which cycles count as reads is our reading of the RTL around each
  register, not a proof. The runs of the mutant copies are the measured
  evidence.
