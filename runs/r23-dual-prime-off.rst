r23: the top's dual-prime switch on RTL
=======================================

Rate control asked that a ``BIAS_DP`` of 255 take dual-prime out of the
mode decision, because MPEG-2 allows dual-prime only in P-pictures with no
B-picture between them and their reference fields. The RTL change is the
mode decision's hunk in ``eco/dual_prime_off.patch``: ``dual_off`` is the
AND of the macroblock's ``bias_dp`` bits. It first cleared ``dual_wins``.
For the metal-only ECO (r25) it moved to the input of the ``dual_ok``
register, which loads once the macroblock's bests and its ``bias_dp``
stand, since the net of ``dual_ok``'s functional load climbs to Metal4 in
the release 1.2 top while the net at its D pin stays on Metal1 to Metal3.
The bench runs below were repeated on the moved hunk (r25).
The same patch drops the dual-prime entry from the model's decision at 255,
says so in the specification and the interface document, and adds the
bench's run.

``make eco-tree`` took every ``eco/*.patch`` in name order, so the top's
patch would have entered the partition's ECO configurations, which sign off
the frozen top. It now applies ``eco/model.patch`` and ``eco/ms_best.patch``
only. ``make eco2-tree`` applies both and then the top's patch in
``build/eco2/tree``, writes every case's expected results from the model
patched twice, holds the stimuli to the patched checkout and writes
``designs/ganges_me_eco2.json``.

Directed case
-------------

``tests/cases/dual_off`` (4 by 2 macroblocks, five frames) is written by
``model/gen_dual_off.py``. Each frame has three dual-prime plants that win
by more than 255 (swing 8, no noise) and two that win by about 120 (swing
1), with whole-pel vectors so that the integer search finds mv. Field A
regions of the weak plants meet no other plant's region. The generator
checks each plant's margin, that the partition's tie rule changes no
result, and that no result at 255 is dual-prime. It writes the results at
0 (``expect_zero.hex``) for the bench's count and the frozen rule's results
(``expect_add.hex``, 255 added like any bias) for the run on the frozen top.

.. list-table::
   :header-rows: 1

   * - frame
     - ``BIAS_DP``
     - dual-prime at 0
     - dual-prime at the frame's value
     - mode changed
     - frozen rule differs
   * - 0
     - 255, first configuration
     - 5
     - 0
     - 5
     - 3
   * - 1
     - 0
     - 5
     - 5
     - 0
     - 0
   * - 2
     - 255
     - 5
     - 0
     - 5
     - 3
   * - 3
     - 0
     - 5
     - 5
     - 0
     - 0
   * - 4
     - 254
     - 5
     - 3
     - 2
     - 0

Runs
----

``make eco2-bench`` at commit f89b8a2, after the testbench's final files
were merged::

    +test=workload                 4.1 s  BENCH PASS
    ...
    +test=core_config              1.6 s  BENCH PASS
    +test=dual_off                 3.2 s  BENCH PASS
    +test=eco_ties                 2.1 s  BENCH PASS
    13 passed, 0 failed
    eco2-bench: mb_cycles 1192, limit 1280

The run commits 0, 255, 0 and 254 in turn, each once the field before has
started (cycles 860, 7280, 16780 and 26284, with 0, 4, 12 and 20 results
out), so every field runs while the core already holds the next value::

    NOTE dual-prime off: 10 macroblocks of 2 fields at 255 take dual-prime at 0, now field 5, 16x8 5, dual-prime 0
    NOTE dual-prime biased: 3 of 5 macroblocks that take dual-prime at 0 keep it

``make eco2-case-frozen`` runs the case on the ECO tree's RTL, whose top is
frozen, and passes only if the bench fails at exactly the results where the
two rules differ::

    ERROR cycle 5256: field 0 macroblock 2 takes dual-prime at BIAS_DP 255
    ERROR cycle 5256: field 0 (frame 0) macroblock 2 (x 2, y 0)
      expected 5e053b8900000ea8 mode 1 v0 (fs 0, -8, 10) v1 (fs 0, -9, 9) dm (0, 0) zero 000 cost 3752
      seen     bc883c0ad00000ff mode 2 v0 (fs 1, -14, 16) v1 (fs 0, -8, 10) dm (-1, 1) zero 000 cost 255
    SUMMARY results 40 of 40, failures: encoder 0 pass-through 0 memory 0 current 0 results 6 ring 0 reset 0 run 7 throughput 0
    ...: the frozen top keeps dual-prime at 255 at each of the 6 results where the rules differ (2, 5, 6, 18, 21, 22), and matches elsewhere

.. list-table::
   :header-rows: 1

   * - run
     - frozen top
     - patched top
   * - ``dual_off``, new rule's results
     - 6 of 40 results differ
     - pass
   * - the eleven frozen runs and ``eco_ties``
     - not run
     - pass
   * - ``mb_cycles``, workload
     - 1192
     - 1192

Sign-off's front checks on ``ganges_me_eco2.json``, from a scratch
configuration that is not committed, first failed the design check on 14
runs (twelve are allowed) and on a ``bind`` that placed the run's module in
the bench, which sign-off reads as reaching inside the design. The two
cases became one and ``ganges_me_tb`` instantiates the module. The design's
runs are the eleven frozen ones and ``dual_off``, and ``eco_ties`` stays in
the partition's configurations and in ``make eco2-bench``. At commit
084a7b8 design and bench then passed (12 runs, ``bench_mb_cycles=1192``),
coverage passed (99.8% of lines, 99.0% of branches) and mutants passed at
93.3% of all and 90% of the control ones. No mutant of the draw lies in the
new logic. Two survivors lie in the partition's tie compare
(``ms_best.sv:245`` and ``:254``), which ``eco_ties`` targets, and two are
the top's known ones (``me_dual_prime.sv:331``, ``me_sequencer.sv:209``).
Design and bench passed again at f89b8a2, whose only later change is the
testbench document.

Checks seen to fail
-------------------

- ``eco2-tree`` with the generator's seed changed in the patch
  (``first.hex of case dual_off differs from the patched checkout``) and
  with a spec hunk whose context no longer matches, in a scratch clone.
- ``eco/check_dual_off_frozen.py`` on the passing log of the patched top
  and with the frozen rule's results replaced by the new ones.
- ``dual_off`` on two planted faults of the patched top. With 254 also
  switching dual-prime off, 3 results differ and ``no macroblock keeps
  dual-prime at a bias below 255``. With the mode decision on the core's
  latest configuration instead of the macroblock's, 13 results differ and
  6 of 10 macroblocks keep dual-prime at 255.

Not checked
-----------

- The patched top was not synthesized, so its equivalence with the patched
  RTL and its timing are open. Gate-level runs were not made.
- ``model/test_model.py`` passes in the checkout and its new tests pass in
  ``build/eco2/tree``, but there its committed-case test fails on
  ``ties``, ``workload`` and ``eco_ties``, as in ``build/eco/tree``,
  because the tree writes ``expect.hex`` under the new tie rule.
- ``dual_vectors`` in ``model/pictures.py`` returns a half-pel opposite
  vector in 1100 of 2000 draws, because turning a differential of -1 into
  +1 keeps its parity, so such a plant's field A region is not what its
  prediction reads. The new generator takes only whole-pel vectors, and the
  older cases keep theirs.
