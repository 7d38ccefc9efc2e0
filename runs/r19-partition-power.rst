r19: the partition rebuilt for power
====================================

The partition was taken from synthesis to GDS with two RTL changes
(c539e59). The pin check that 8a4d9bd added to its floorplan left the
floorplan database unchanged, so no later stage ran again. It was signed
off first by ``signoff run signoff/me_search.toml`` (every check passed but
``record``, whose figures had moved) and then in ``make signoff
SIGNOFF_FLAGS=--record`` at commit 2c49144, which gave the same figures and
wrote them to runs/signoff.csv::

    SIGNOFF PASS me_search: 30 passed; not applicable: frozen, rebuilt, levels, record

- A search position whose C candidates all lie outside the field reads no
  bank, loads no row or column register and hands nothing to the lanes
  (``search_read`` in ``ms_token``). Reason: the banks' 26.12 mW in r18,
  of which 41% of the search reads fed only masked candidates.
- The fill input register loads only with a beat. Reason:
  ``u_fill.input_data``, 0.74 mW for 128 flops that load in 2% of cycles.

The testbench passes all eleven runs on the RTL. A copy with the skip test
one line too eager fails the ``workload``, ``edges`` and ``odd`` runs
(``ERROR cycle 3971: field 0 (frame 0) macroblock 1``). The change was
reviewed by a reader who had no part in it (design review R16 and R17).

Power
-----

Sign-off's power check, typical corner, the ``workload`` run, as in r18:

::

    PASS  power        3 of 3 items passed, 193 s
    figures: power_mw=44.274

.. list-table::
   :header-rows: 1

   * - figure, mW
     - v1.0 (r18)
     - this run
   * - power_mw
     - 76.83
     - 44.27
   * - macro_power_mw
     - 26.12
     - 10.15
   * - sequential_power_mw
     - 21.75
     - 14.30
   * - combinational_power_mw
     - 20.99
     - 14.43
   * - clock_power_mw
     - 7.97
     - 5.39
   * - internal / switching
     - 54.65 / 22.18
     - 29.40 / 14.87
   * - leakage_power_mw
     - 0.008
     - 0.008

By class and unit, from ``power/instances.tsv``:

.. list-table::
   :header-rows: 1

   * - class, mW
     - v1.0
     - this run
   * - banks
     - 26.12
     - 10.15
   * - logic
     - 12.91
     - 8.65
   * - column flops
     - 10.03
     - 6.07
   * - clock tree
     - 7.71
     - 5.17
   * - rebuffer cells
     - 6.72
     - 4.31
   * - row, read data and aligner flops (``u_current``, ``u_banks``, ``u_aligner``)
     - 7.53
     - 4.98
   * - fill flops (``u_fill``)
     - 0.88
     - 0.13
   * - other flops, gates and repair cells
     - 4.92
     - 4.81

The column sums, the line, row and read data registers, the adders behind
them and the tree under their gates all stand still for the skipped 41% of
the search tokens, which is where the logic, flop, tree and rebuffer savings
come from.

The banks' figure needs a caveat. Sign-off takes their power from the duty
of ``A_MEN`` and ``A_REN`` as if the two were independent, so it counts a
read at the product of the two duties. Before the change both were high in
95% of cycles, and now in 61%, so sign-off's figure falls further than the
reads do. A count of the accesses in the workload run (130,816 reads at
49.6 pJ and 2,200 writes at 63.4 pJ over 373.8 us) gives 17.7 mW, against
28.7 mW for v1.0 (r18). By that count the partition takes about 51.8 mW
against 79.4 mW, still 35% less. The target is set on sign-off's figure,
67.6 mW, which this run meets by 23.3 mW, and the count meets it too.

On a 1080i field (120 by 34 macroblocks) only about 4% of partition 0's
search tokens are skipped, so there the saving is about a tenth of this
one. In the workload's 8 by 3 picture 17 of the 24 macroblocks lie at a
field edge that puts whole positions outside the field.

At placement
------------

The change was judged first at placement with the flow's own estimate
(``make power-me_search STAGE=3_place``: typical corner, placement
parasitics, SAIF of the workload's steady window on the RTL). For v1.0 the
same three files (``scripts/workload_saif.sh``, ``flow/power.tcl``,
``mk/power.mk``) were put into a clone of 352ad29 and run on v1.0's placed
database with v1.0's RTL. The estimate overstates logic and flops, since
only register outputs carry simulated activity, so only the change counts:

.. list-table::
   :header-rows: 1

   * - class at placement, mW
     - v1.0
     - this run
   * - banks
     - 28.47
     - 11.75
   * - flops
     - 40.85
     - 26.90
   * - repair buffers
     - 6.00
     - 4.45
   * - other logic and gates
     - 61.11
     - 40.43
   * - total
     - 136.44
     - 83.54

Timing and layout
-----------------

::

    PASS  slack        42 of 42 items passed
    figures: setup_slack_ns=0.31359 hold_slack_ns=0.11405 synth_cells=26443
             cell_area_um2=5.315e+05 wire_length_um=2.4095e+06

The flow's final stage read 0.241 ns of setup at slow and 0.117 ns of hold
at fast. The worst paths are the read flops to the interpolation, as in
r14. The bank enable now passes the skip test and has 0.27 ns at slow in
the flow's timing (0.76 ns in v1.0), the address about 0.3 ns.

The first global route has no gcell edge over the adjusted capacity
(v1.0: 470 edges by 936 tracks) and the last incremental route, after the
repair rounds on the extracted routes, has 6 edges over by 6 tracks
(v1.0: 38 by 55). They lie at the band's lower edge beside the side strip
(``GRT-9012 ... up to 159% near (129.6, 576.0) um``), against the 15%
reserve of Metal4 and Metal5, as in r14. No edge is short of raw tracks
and the detailed router finished with no violation. The overflow is not
zero.

Tried and dropped
-----------------

Each idea was judged at the tree stage with the flow's own power estimate
(``make power-me_search STAGE=4_cts``, placement parasitics, the workload's
steady window), against this run's tree database:

.. list-table::
   :header-rows: 1

   * - change at the tree
     - tree buffers
     - tree mW
     - latency ns
     - setup at slow ns
   * - as built (leaves picked by load)
     - 840
     - 4.10
     - 1.80
     - 0.276
   * - every leaf an ``sg13g2_buf_4`` (``-sink_clustering_buffer``)
     - 1,239
     - 6.21
     - 2.93
     - 0.176
   * - ``repair_timing -recover_power 100`` after hold repair
     - 840
     - 4.10
     - 1.80
     - 0.276

Smaller leaf drivers need more of them and a deeper tree, which costs more
than the ``sg13g2_buf_8`` leaves save. Power recovery changed no cell,
because no path has slack beyond the 0.3 ns that repair keeps for the
routes and the late ECO. Both were left out.

Not checked here: the kit's extra DRC rules, and the strict antenna deck.
