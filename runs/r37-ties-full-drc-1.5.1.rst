r37: release 1.5.1, the lower-half ties of the ties case and the full-deck DRC of the repaired tops
====================================================================================================

Release 1.5.1 changes the bench and the model's test, not the design. The
layouts are release 1.5's, and sign-off ran again on them at 49765e6 so
that every configuration's bench, coverage and mutants run the new
``ties`` case. The full-deck DRC of the repaired top and of the top after
both ECOs, which had not finished for r36, passed.

Lower-half ties in the ties case
--------------------------------

In release 1.5's draw of ``ganges_me-eco2`` the mutant ``ms_best.sv:245``
survived: bit 11 of lane 2's candidate cost stuck at 1 in the equal-cost
compare of partition 2's tie rule. With it a lower-half tie of partition 2
at a cost below 2048 keeps the first candidate in scan order. Every block
of ``ties`` was flat, so 16x16 won each one and no lower-half vector
reached a result word.

The case is now 2 by 5 macroblocks. Rows 0 and 1 stay flat and give the
same four result words as before. At (1, 2) and (1, 3) the upper half
copies field A and the lower half copies field B, and ``gen_cases.py``
copies that lower half onto a second vector of partition 2 that comes
later in scan order and is shorter, across the two column groups at
(1, 2) and within one group at (1, 3). 16x8 wins both at cost 0 (16x16
costs 6782 and 7492). The generator stops unless the two tie rules differ
in vector 1 of exactly these blocks, at the planned vectors, with the lane
cost's bit 11 clear::

    ties: partition 2's lower-half ties change vector 1 alone, (1, 2) (-24, 22) to (-16, -6) at cost 0, (1, 3) (-20, 16) to (-2, 32) at cost 0

``make bench`` passed 18 of 18 runs, ``make eco-bench`` 12 and ``make
eco2-bench`` 13 (mb_cycles 1192 in each). In the release run below, ``ties``
catches the mutant in the draws of both top ECO configurations::

    33,all,caught,"test=ties,cases=cases","build/eco2/tree/rtl/search/ms_best.sv:245: u_search2.u_best.candidate_cost[43] stuck at 1 in 'candidate_cost[n] == best_cost[n]', ..."

Model test
----------

``model/test_model.py`` read every folder of tests/cases as a case with
committed stimuli and failed on ``field_1080i``, which keeps only the
generator's settings and the checksums of what it writes. That case is
now written anew into pytest's scratch folder and compared file by file
with ``SHA256SUMS``. It failed as it should on a scratch copy with the
seed changed, with one checksum digit changed and with an extra file
named. ``make model-test`` passes 36 of 36 in 44 s and is CI's first step.

Full-deck DRC of the repaired tops
----------------------------------

``make drc-full CHECKED_LAYOUTS="ganges_me ganges_me_eco2"
DRC_FULL_JOBS=2`` ran on release 1.5's clone (1752be0), the two tops side
by side::

    drc-full ganges_me: PASS  drc          3 of 3 items passed, 3594 s
    drc-full ganges_me: exit 0 after 3597 s
    drc-full ganges_me_eco2: PASS  drc          3 of 3 items passed, 3598 s
    drc-full ganges_me_eco2: exit 0 after 3601 s

Each ran the kit's 862 rules with ``drc_violations`` 0. Sign-off notes
that the partitions (passed in their own runs) and the kit's SRAMs are
taken as black boxes and that density was not checked.

Sign-off
--------

The release clone of r36 was copied and pulled to 49765e6. The layout
steps wrote the ECO trees again for the new case and ran no stage, so
every DEF and GDS is release 1.5's (file dates of the night of r36).
``make signoff SIGNOFF_FLAGS=--release`` took 48 minutes::

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ganges_me-eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ganges_me-eco2: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ganges_me: 33 passed; not applicable: rebuilt

Timing, power, IR drop, nets routed again and flat timing equal r36's to
the last digit. The bench's figures moved:

.. list-table::
   :header-rows: 1

   * - figure
     - r36
     - r37
   * - lines / branches, ``me_search``
     - 99.08% / 98.13%
     - 99.54% / 99.38%
   * - lines / branches, ``ganges_me``
     - 99.72% / 98.77%
     - 99.86% / 99.12%
   * - mutants, ``ganges_me``, all / control
     - 90% / 85%
     - 86.7% / 85%
   * - mutants, ``ganges_me-eco``, all / control
     - 90% / 85%
     - 90% / 85%
   * - mutants, ``ganges_me-eco2``, all / control
     - 86.7% / 85%
     - 90% / 85%
   * - mutants, both partition configurations, all / control
     - 93.3% / 70%
     - 93.3% / 70%

The frozen top's draw fell by one mutant that no test reaches.
``me_sram_64x64.sv:23`` (``enable & ~write`` stuck at 1 in the read data
of ``u_current.u_right``) passed every run in both releases. In r36
sign-off set it aside as a change of the RAM's idle pins or unused reads
and drew another; here its proof stopped unfinished (``spread24.log``
ends at 5.5 s of search, against 33 s to a proof in r36), and sign-off
counts such a mutant as a survivor. The draw passes at 86.7% (bar 85%).

CI
--

``.ci/run`` on a clean clone of 49765e6 with an empty HOME passed 16 of 16
steps in 1508 s, ``model-test`` first (36 passed in 45 s).

Not run
-------

The eco set's top GDS had no full-deck DRC of its own, and no run checked
density. The hand-off was not written again, since no layout changed.
