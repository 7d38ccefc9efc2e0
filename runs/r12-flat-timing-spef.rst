r12: flat timing on sign-off's parasitics
=========================================

Flat timing over both levels read the router's nominal extraction, one set
of values for both corners, wherever it found no sign-off output. It now
never falls back. ``make signoff`` runs ``make flat-timing-signoff``, which
reads each level's netlist and per-corner SPEF from its sign-off run
(maximum RC at slow, minimum RC at fast), with the partition's file under
each of the four instances by ``read_spef -path``. ``TOP_CONFIG`` and
``PARTITION_CONFIG`` name the two sign-off configurations, and the report is
named after the pair, so the run after the ECO keeps its own. CI's
``make flat-timing`` reads the flow's final netlists and
``6_final.slow.spef`` and ``6_final.fast.spef`` of each level. A missing
file fails either target, and so does a driver with a net but no
parasitics.

Each run also takes the worst setup and hold path through every partition
port and splits it at the pin. The top's share counts from the mean clock
arrival at that instance's registers, as the budgets of doc/budgets.rst do,
and the net that crosses the pin counts to the top.

Run
---

We ran ``make flat-timing-signoff`` at commit 82e0911 on the sign-off
outputs in ``build/signoff/me_search`` and ``build/signoff/ganges_me``,
both SIGNOFF PASS, before the ECO's partition run. It took 35 seconds with
four threads and wrote
``build/ganges_me/reports/flat_timing.ganges_me.me_search.txt``::

    TOP_SPEF_SLOW        1.12 PF    build/signoff/ganges_me/parasitics/slow_1p08V_125C.spef
    PARTITION_SPEF_FAST  0.88 PF    build/signoff/me_search/parasitics/fast_1p32V_m40C.spef
    func   slow  0 with a net, 16 open outputs
    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow       0.055      0.000      0.121      0.000
    func   fast       2.005      0.000      0.014      0.000
    shift  slow       1.219      0.000      0.029      0.000
    shift  fast       4.294      0.000      0.014      0.000
    FLAT TIMING PASS

The 16 open outputs are four ``sg13g2_buf_1`` cells in each partition
instance (``_46116_`` to ``_46119_``), fed by tie cells, whose outputs
connect to nothing.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup, nominal (r06) ns
     - setup, sign-off ns
     - hold, nominal (r06) ns
     - hold, sign-off ns
   * - func, slow
     - 0.179
     - 0.055
     - 0.152
     - 0.121
   * - func, fast
     - 1.962
     - 2.005
     - 0.046
     - 0.014
   * - shift, slow
     - 1.359
     - 1.219
     - 0.129
     - 0.029
   * - shift, fast
     - 4.242
     - 4.294
     - 0.046
     - 0.014
   * - ports over their setup budget, func, slow
     - 282 of 2,065
     - 459 of 2,065
     -
     -

The same script on the nominal files gave r06's figures to the last digit.
The worst flat setup is the partition's own, from
``u_banks.bank_data[206]`` to ``u_interp.diagonal_4[55]`` in ``u_search0``,
equal to the partition's sign-off slack of 0.055 ns. The worst shift hold
(0.029 ns, ``u_ring.transfer_data[19]`` to ``u_config.configuration[19]``)
is the top's sign-off figure.

The worst hold at fast, 0.014 ns from ``thru_in[19]`` to
``u_thru.stage_west[19]``, lies in the top alone, where the top's sign-off
gave 0.108 ns at func and fast. The top's SDC places its port delays at the
mean clock arrival of all registers it finds. On the flat netlist these
include the partitions' registers, whose mean at fast is 1.084 ns against
1.202 ns for the top's own registers (measured in a separate session on the
same files). So every top input arrives about 0.12 ns earlier in flat
timing than in the top's sign-off, about as much as the hold margin lost
there (0.108 to 0.014 ns).

Partition ports
---------------

The five worst ports for setup at slow and for hold at fast, in functional
mode (ns):

.. list-table::
   :header-rows: 1

   * - check
     - port
     - slack
     - inside
     - top
     - budget
   * - setup
     - ``u_search3/rst_n`` (recovery)
     - 0.318
     - 2.544
     - 2.795
     - 2.0
   * - setup
     - ``u_search0/pred_valid``
     - 0.818
     - 0.516
     - 4.618
     - 2.0
   * - setup
     - ``u_search3/best_valid``
     - 0.909
     - 0.507
     - 4.567
     - 2.0
   * - setup
     - ``u_search2/rst_n`` (recovery)
     - 1.106
     - 2.579
     - 1.970
     - 2.0
   * - setup
     - ``u_search0/rst_n`` (recovery)
     - 1.124
     - 2.547
     - 1.954
     - 2.0
   * - hold
     - ``u_search0/pred_data[122]``
     - 0.112
     - 0.201
     - 0.026
     - 0
   * - hold
     - ``u_search0/pred_data[97]``
     - 0.133
     - 0.215
     - 0.032
     - 0
   * - hold
     - ``u_search0/pred_data[95]``
     - 0.206
     - 0.216
     - 0.104
     - 0
   * - hold
     - ``u_search0/pred_data[106]``
     - 0.207
     - 0.200
     - 0.120
     - 0
   * - hold
     - ``u_search0/pred_data[134]``
     - 0.214
     - 0.264
     - 0.065
     - 0

No port misses its hold budget in any mode or corner. For setup at slow,
459 of the 2,065 ports with a path across the boundary take more than the
top's 2.0 ns:

- ``pred_valid`` and ``best_valid`` fan out from the pin through buffer
  trees and logic to the registers of ``u_dual_prime.window`` and
  ``u_mode.best``, taking 4.62 and 4.57 ns, where doc/budgets.rst assumes a
  stripe register.
- ``win_data``, ``row_data``, ``win_tag`` and the ``tok_*`` inputs take up
  to 3.18 ns, and ``u_search3/rst_n`` 2.80 ns.
- ``scan_in`` takes up to 3.61 ns in functional mode, because the top gives
  its own scan pins 2.5 ns there, more than the partition's 2.0 ns budget
  for them.

Flat timing still passes, because the partition side of every port path
takes at most 1.18 ns of its 4.06 ns, apart from the reset tree behind
``rst_n`` (2.58 ns).

Failures seen
-------------

- ``make flat-timing`` fails today, as it must until the flow writes the
  per-corner files: ``flat timing needs build/ganges_me/6_final.slow.spef
  (TOP_SPEF_SLOW)``.
- ``make flat-timing-signoff`` with ``PARTITION_SPEF_FAST`` naming a missing
  file: ``flat timing needs
  build/signoff/me_search/parasitics/fast_1p32V_m40C.spef.absent
  (PARTITION_SPEF_FAST)``. With ``TOP_CONFIG=ganges_me-eco
  PARTITION_CONFIG=me_search-eco``, before those sign-off runs exist, it
  fails on ``build/signoff/ganges_me-eco/layout/final.v``.
- With the core period cut to 6.0 ns in a copy of the constraints:
  ``func slow -0.195 -24.058`` and ``FLAT TIMING FAIL: negative slack in
  func slow``.

Not checked
-----------

- CI's target on the flow's own per-corner files, which do not exist yet.
  We ran it with sign-off's SPEF files in their place and the flow's final
  netlists, and it gave the figures above.
- The run after the ECO.
- Budget overruns are reported, not failed, and only the worst path through
  each port in each path group is split.
- The top's port delays in flat timing are placed from the mean over all
  registers, partitions included, not over the top's own.
