r10: every own check seen to fail on a planted fault
====================================================

No run had yet shown the project's own checks failing on a bad input. We
planted one fault for each check in a copy of the checkout and its build,
ran the check there and on a clean copy, and wrote each fault as a
``[[fault]]`` of the level whose check it is, so that sign-off plants it
again in a copy of its own. The patches and scripts are in tests/faults/:

- ``def_fault.py`` moves a macro or a pin in a placed DEF, or puts a fourth
  flop between the last pass-through stage and its output pin.
- ``break_chain.tcl`` takes the scan input of one flop off its chain in a
  final database, run by ``make -f tests/faults/faults.mk break-chain-LEVEL``.
- ``faults.mk`` also has ``gate-LEVEL``, which runs the final stage script
  on the routed database that is there. ``make final-LEVEL`` cannot serve,
  because the stamps redo every stage from placement once a constraint
  changes.
- ``short_period.patch`` cuts the core period from 6.25 ns to 5.25 ns,
  ``unreset_request.patch`` takes the reset off ``req_valid``, and
  ``singles_bound.patch`` and ``workload_bound.patch`` set each bench
  run's bound one cycle under its figure.
- ``throughput.sh`` runs the singles and workload runs of the bench and
  prints their throughput lines, which the bench leaves in its logs.

The DEF script and both make targets refuse a file that lies behind a link,
so they never touch the checkout's build folder, which is a link to the
build cache.

Runs by hand
------------

Every copy was a ``git archive`` of commit 3cf5a21 under build/faults/,
with tests/faults/ added and copies of the built files that the check
reads: the placed DEFs, the routed and final databases, the final
netlists, the per-corner SPEFs and the partition's views from the flow's
rebuild with per-corner extraction.
Each command ran once on a fresh clean copy and once on a copy with its
fault planted, with the thread counts of the configuration. The seconds
are those of the command alone.

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - command
     - message seen with the fault
     - clean copy
     - seconds, clean / fault
   * - floorplan and scan, partition
     - bank 1 moved 10 um west
     - ``python3 scripts/check_floorplan.py build/me_search/3_place.def``
     - ``FAIL me_search:macro_orientation ... g_bank\[0\] ... and g_bank\[1\] ... not aligned``, and 4 cells inside its halo
     - 9 of 9 checks passed
     - 3.1 / 3.0
   * - floorplan and scan, top
     - ``res_valid`` moved to the middle of the north edge
     - ``python3 scripts/check_floorplan.py`` on both placed DEFs
     - ``FAIL ganges_me:pin_sides 757 pins, 1 on a wrong side, 0 unplaced: res_valid on N (wanted E)``
     - 18 of 18 checks passed
     - 4.9 / 6.6
   * - pass-through
     - a fourth flop on ``thru_out[0]``
     - ``python3 scripts/check_floorplan.py`` on both placed DEFs
     - ``FAIL ganges_me:pass_through 143 of 144 bits through exactly 3 flops, no logic, broken bits [0]``
     - 18 of 18 checks passed
     - 6.3 / 5.4
   * - scan flush, partition
     - chain 1 cut at its 100th flop
     - ``make scanflush-me_search``
     - ``SCANFLUSH chain 1 pattern never seen, expected after 99 flops``
     - 4 chains intact, pass
     - 4.6 / 4.3
   * - scan flush, top
     - chain 17 cut at its 100th flop
     - ``make scanflush-ganges_me``
     - ``SCANFLUSH chain 17 pattern never seen, expected after 99 flops``
     - 20 chains intact, pass
     - 12.3 / 15.6
   * - four-state run
     - no reset on ``req_valid``
     - ``make fourstate``
     - ``req_valid is x``, then ``FOURSTATE req_valid unknown in 20652 cycles``
     - pass in both runs
     - 5.0 / 2.4
   * - flat timing
     - core period 5.25 ns
     - ``make flat-timing FLAT_THREADS=2``, with the file variables naming the frozen hand-off netlists and SPEFs
     - ``FLAT TIMING FAIL: negative slack in func slow`` (setup -0.945 ns)
     - pass, setup +0.055 ns, hold +0.014 ns
     - 49.6 / 46.6
   * - final gate, partition
     - core period 5.25 ns
     - ``make -f tests/faults/faults.mk gate-me_search STAGE_THREADS=2``
     - ``final gate: negative slack, setup -0.753 ns, hold 0.098 ns``
     - ``FINAL GATE PASS``
     - 12.9 / 12.9
   * - final gate, top
     - core period 5.25 ns
     - ``make -f tests/faults/faults.mk gate-ganges_me STAGE_THREADS=2``
     - ``final gate: negative slack, setup -0.631 ns, hold 0.116 ns``
     - ``FINAL GATE PASS``
     - 21.9 / 17.8
   * - bench bound, singles
     - bound 1219 cycles
     - ``tests/faults/throughput.sh singles workload``
     - ``ERROR throughput: 1220 cycles per macroblock, limit 1219``
     - pass, 1220
     - 78.5 / 81.7
   * - bench bound, workload
     - bound 1191 cycles
     - ``tests/faults/throughput.sh singles workload``
     - ``ERROR throughput: 1192 cycles per macroblock, limit 1191``
     - pass, 1192
     - 85.7 / 90.0

Flat timing on the flow's own final files of that rebuild, as ``make
flat-timing`` reads them in CI, failed on the clean copy too::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow       0.247      0.000      0.115      0.000
    func   fast       2.144      0.000     -0.018     -0.179
    shift  slow       0.750      0.000      0.115      0.000
    shift  fast       4.109      0.000     -0.018     -0.179
    FLAT TIMING FAIL: negative slack in func fast, shift fast

So we showed the fault on the signed-off netlists and sign-off SPEFs of the
frozen hand-off instead, whose clean figures are those of r12.

A first round at commit 5cd1a5e, on the databases before the rebuild, gave
the same messages. Flat timing then read the nominal extraction, and its
clean copy passed (setup +0.179 ns) and its faulted one failed (setup
-0.821 ns).

Sign-off
--------

``signoff run signoff/LEVEL.toml -j 1 --only project --out
build/faults/so_LEVEL`` covers lock, rebuilt, levels, goals, faults and
record. It took 25 seconds for the partition and 81 for the top, of which
the faults check took 23 and 65. Sign-off refuses ``--release`` together
with ``--only`` ("a release runs every check: drop --only"), so we ran the
release faults through a copy of each configuration with their release
flags taken off, which is not kept, with ``--only faults``. That took 36
seconds for the partition's gate and 405 for the top's four. By then the
flow had rebuilt both levels once more, and the final stage had gained a
stop on slew and capacitance violations.

.. list-table::
   :header-rows: 1

   * - fault
     - release
     - sign-off
   * - ``moved_bank``
     - no
     - pass, exited with 1 and printed 'not aligned'
   * - ``cut_partition_chain``
     - no
     - pass, exited with 2 and printed 'SCANFLUSH chain 1 pattern never seen'
   * - ``partition_gate_short_period``
     - yes
     - pass, exited with 2 and printed 'final gate: negative slack'
   * - ``moved_result_pin``
     - no
     - pass, exited with 1 and printed 'res_valid on N (wanted E)'
   * - ``fourth_pass_through_stage``
     - no
     - pass, exited with 1 and printed '143 of 144 bits through exactly 3 flops'
   * - ``cut_top_chain``
     - no
     - pass, exited with 2 and printed 'SCANFLUSH chain 17 pattern never seen'
   * - ``unreset_request_valid``
     - no
     - pass, exited with 2 and printed 'req_valid is x'
   * - ``singles_bound``
     - yes
     - pass, exited with 1 and printed the limit line
   * - ``workload_bound``
     - yes
     - pass, exited with 1 and printed the limit line
   * - ``flat_short_period``
     - yes
     - pass, exited with 2 and printed 'FLAT TIMING FAIL: negative slack in func slow'
   * - ``top_gate_short_period``
     - yes
     - error, the command fails without the fault (``final gate: 6 slew or capacitance violations``)

On that rebuild the clean flat timing passed (setup +0.236 ns, hold +0.001
ns at fast) and the faulted one missed setup by 0.764 ns at slow. Both
``--only project`` runs ended SIGNOFF FAIL on checks that such a run cannot
feed: goals and record measured no figure, and the top's levels check found
no sign-off run of the rebuilt partition GDS. That says nothing about the
faults.

Open and unchecked
------------------

- The top's gate fault cannot pass sign-off's faults check until the top's
  final database meets the gate's new slew and capacitance stop. It passed
  by hand on the earlier rebuild with the gate of commit 3cf5a21.
- The bench bounds only the singles run (1280 cycles). The workload run has
  no bound of its own, and only sign-off's goal on ``bench_mb_cycles``
  holds it to 1280, so its fault plants a bound that the clean bench lacks.
  The bench is unchanged.
- A chain cut in the top module is reported by the scan flush's structure
  step as ``PROBLEM : net ... reaches nothing``, without the chain's
  number. The shift simulation names it, so the check fails either way.
- The bench, flat timing and gate faults run only at a release. The bench
  faults take about 80 seconds a run on one thread, twice each. The
  floorplan, pass-through, scan flush and four-state faults run in every
  sign-off, and each took at most 35 seconds there, its clean run
  included.
- The release faults have not yet run from the committed configurations,
  only from the copies above.
