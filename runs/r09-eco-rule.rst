r09: the ECO's tie rule on RTL
==============================

Rate control asked after sign-off that the partition's best-candidate
compare prefer the smaller ``|vx| + |vy|`` when costs tie. The RTL change is
``eco/ms_best.patch``: a candidate replaces a lane's best at a lower cost,
or at an equal cost with a smaller size in half-pel units, and the first in
scan order stays when both tie. We read it against the model's
``small_vector`` rule (same units, same strict compare, the same best
register for the integer search and for the neighbours that refine it) and
found no fault, so it is unchanged. ``eco/model.patch`` makes that rule the
model's default in the patched copy and keeps the generator's check that
the ``ties`` case tells the rules apart.

``make eco-tree`` copies every tracked file to ``build/eco/tree/``, applies
``eco/*.patch`` in name order and writes the expected results of every case
again from the patched model. The stimuli come out as committed, and only
``expect.hex`` changes. The ``ties`` and ``workload`` cases already differ
between the rules (3 of 4 and 6 of 48 macroblocks), but only in lane 0 and
only in field A.

Directed case
-------------

``tests/cases/eco_ties`` (8 by 4 macroblocks, one field) is written by
``model/gen_eco_ties.py``. Each planned tie has two candidates of equal cost
in one partition, the later one in scan order with the smaller size. An
integer tie copies one block of the reference to a second place. A
half-pel tie fills the block with rows that rise or fall by 0 or 1 per
pixel, so that the horizontal neighbour toward vx = 0 predicts the integer
block exactly. Two more macroblocks tie across partitions, where the top
keeps the lower partition under both rules. The generator checks every
planned result against the model under both rules. The frozen rule gives
the first vector of each tie, the new rule the later one, except across
partitions, where both rules give the first.

.. list-table::
   :header-rows: 1

   * - macroblock
     - lane
     - field
     - tie
     - first in scan order
     - later and smaller
   * - 9 (1, 1)
     - 0
     - A
     - integer
     - (-20, -30)
     - (-16, 28)
   * - 22 (6, 2)
     - 0
     - B
     - integer
     - (2, -30)
     - (18, 10)
   * - 13 (5, 1)
     - 0
     - A
     - half-pel
     - (34, 6)
     - (33, 6)
   * - 18 (2, 2)
     - 0
     - B
     - half-pel
     - (-2, 6)
     - (-1, 6)
   * - 11 (3, 1)
     - 1 and 2
     - A and B
     - integer
     - (2, -30), (-38, -32)
     - (8, 16), (-20, -16)
   * - 20 (4, 2)
     - 1 and 2
     - B and A
     - integer
     - (-28, -8), (10, -20)
     - (-4, 18), (0, 8)
   * - 17 (1, 2)
     - 1 and 2
     - A and B
     - half-pel
     - (-4, -24), (32, -30)
     - (-3, -24), (31, -30)
   * - 14 (6, 1)
     - 1 and 2
     - B and A
     - half-pel
     - (12, -16), (-12, 24)
     - (11, -16), (-11, 24)
   * - 27 (3, 3)
     - 0
     - A
     - partitions 0 and 1
     - (-38, -30)
     - (0, -28)
   * - 4 (4, 0)
     - 0
     - A and B
     - partitions 1 and 3
     - (32, 2)
     - (14, 6)

Runs
----

Both runs were made on a clean clone at commit 8406e3f.

``make eco-case-frozen`` runs the case on the frozen RTL against the new
rule's results and passes only if the bench fails at exactly the
macroblocks where the rules differ::

    +test=eco_ties +cases=build/eco/tree/tests/cases   1.8 s  Aborting...
    ERROR cycle 14052: field 0 (frame 0) macroblock 9 (x 1, y 1)
      expected 1c0e000000000000 mode 0 v0 (fs 0, -16, 28) v1 (fs 0, 0, 0) dm (0, 0) zero 000 cost 0
      seen     1b31000000000000 mode 0 v0 (fs 0, -20, -30) v1 (fs 0, 0, 0) dm (0, 0) zero 000 cost 0
    SUMMARY results 32 of 32, failures: encoder 0 pass-through 0 memory 0 current 0 results 8 ring 0 reset 0 run 0 throughput 0
    BENCH FAIL
    ...: the frozen RTL gives the frozen rule's word at each of the 8 macroblocks where the rules differ (9, 11, 13, 14, 17, 18, 20, 22), and matches elsewhere

``make eco-bench`` runs every bench run and the case on the patched tree
with the new rule's results::

    +test=workload                 2.7 s  BENCH PASS
    +test=singles                  2.9 s  BENCH PASS
    ...
    +test=eco_ties                 2.4 s  BENCH PASS
    12 passed, 0 failed
    eco-bench: mb_cycles 1192, limit 1280

.. list-table::
   :header-rows: 1

   * - run
     - frozen RTL
     - patched RTL
   * - ``eco_ties``, new rule's results
     - 8 of 32 results differ
     - pass
   * - ``eco_ties``, frozen rule's results
     - pass
     - not run
   * - the eleven frozen runs, new rule's results
     - not run
     - pass
   * - ``mb_cycles``, workload
     - 1192 (sign-off bench)
     - 1192
   * - ``mb_cycles``, every beat alone
     - 1220
     - 1220

Sign-off's design and bench checks (``--only design,bench``) also passed
on ``build/eco/tree/designs/me_search_eco.json`` in the checkout, from a
scratch configuration that is not committed, with 12 runs and
``bench_mb_cycles=1192``. Its ``--only design`` passed on
``ganges_me_eco.json``.

Checks seen to fail
-------------------

- ``eco-tree`` with a patch whose hunk does not apply, with a patch applied
  twice, with a changed seed of the case generator (``first.hex of case
  bias differs from the checkout``) and with a case folder that no
  generator writes (``case extra has no generator``), each in a scratch
  clone at commit 13b1916.
- ``eco-bench`` with ``ECO_MB_CYCLES=1100`` in the same clone: ``mb_cycles
  1192, limit 1100`` and an error.
- ``eco-case-frozen`` against the frozen rule's results, where the bench
  passes: ``the two rules give the same results``. The checker alone on
  that passing log lists no BENCH FAIL, 0 results that differ and 0
  listed mismatches.
- The generator, with the half-pel neighbour planned on the wrong side:
  ``6 planned results differ from the model``.

Not checked
-----------

- The patched partition was not synthesized, so its cell count, its
  equivalence with the patched RTL and the timing of the longer take path
  of the lanes (the partition had +0.055 ns at sign-off) are open.
- Gate-level runs, coverage and mutants of the patched design were not run.
- ``model/test_model.py`` reads every case folder and expects the header of
  ``model/gen_cases.py``, so it fails on ``eco_ties`` until it accepts the
  new generator's header. Its figures match the model under both rules.
