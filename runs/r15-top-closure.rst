r15: the top rebuilt on the new partition, and flat timing on sign-off's parasitics
===================================================================================

The top was rebuilt from synthesis on the partition views of r14, at commit
c3ca5e3 of its flow, and signed off with ``signoff run
signoff/ganges_me.toml --record``: SIGNOFF PASS, 31 checks passed. Flat
timing then ran on both levels' sign-off netlists and per-corner SPEF
(``make flat-timing-signoff``).

Changes
-------

The top reads the same per-corner wire values and extraction as the
partition (r14). Its first run with them stopped in the final stage, which
now also stops on slew and capacitance. Extracted stripe wires had 51 pins
past the flow's own 0.6 ns slew bound (the Liberty allows 2.5 ns), and a
second run still had six at output ports whose ``sg13g2_buf_1`` port buffers
stood 870 um from their pins on the south edge. The route stage now repairs
slew on the extracted routes and gives such port buffers ``sg13g2_buf_16``.

Flat timing on the flow's files first read +0.001 ns of hold at the fast
corner on the top's ``thru_in`` and ``fill_data`` input registers. Its mean
clock arrival takes in the partitions' registers, which the clock reaches
0.12 ns earlier than the top's own at the fast corner, so the top's input
ports are read that much earlier than in the top's sign-off. The top now
repairs hold with 0.3 ns of margin on the global routes, where it had 0.15.

Sign-off
--------

::

    setup/func/slow_1p08V_125C   0.18593 ns  res_ready to u_mode.results_left[7]
    hold/func/fast_1p32V_m40C    0.20536 ns  u_sequencer.tok_lane[1] to token_west[69]
    hold/shift/fast_1p32V_m40C   0.10706 ns  u_config.acknowledge to u_ring.u_core_sync.meta[2]
    drop/VDD 0.43992 %   drop/VSS 0.4355 %   (at most 1.5)
    SIGNOFF PASS ganges_me: 31 passed; not applicable: frozen, rebuilt, record

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup ns
     - hold ns
   * - func, slow
     - 0.328
     - 0.285
   * - func, fast
     - 1.904
     - 0.105
   * - shift, slow
     - 1.334
     - 0.285
   * - shift, fast
     - 4.311
     - 0.105

Total negative slack is 0 everywhere. The worst setup is the partition's
own path inside ``u_search0``. The worst crossing paths by port are the
partition resets (``rst_n`` of each instance, 0.54 to 0.72 ns of slack,
2.4 ns inside the partition against its 2.0 ns budget) and ``best_valid``
into ``u_mode.best`` (0.78 ns). The report lists every port over its
budget, and none has negative slack.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r15
   * - setup at slow, flow's final stage, ns
     - \-
     - 0.166
   * - setup at slow, sign-off, ns
     - 0.319
     - 0.186
   * - hold, sign-off (shift, fast), ns
     - 0.029
     - 0.107
   * - flat setup / hold, ns
     - 0.179 / 0.046 (nominal extraction)
     - 0.328 / 0.105 (sign-off's)
   * - synthesized cells
     - 23,155
     - 23,243
   * - cell area, um2
     - 646,429
     - 725,340
   * - power, mW
     - 371
     - 384
   * - IR drop, %
     - 0.427
     - 0.440

The cell area grew by 79,000 um2, mostly delay cells of the larger hold
margin on the input ports. Setup at slow fell to 0.186 ns on the path from
``res_ready`` into the mode decision.

.. image:: img/ganges_me_route.png
   :width: 60%

Not checked: the kit's extra DRC rules (main rules only, as before).
