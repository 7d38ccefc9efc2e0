r21: the late ECO on release 1.1's partition
=============================================

``make eco-layout`` applied eco/ to r19's signed-off partition database,
with the RTL and model patches unchanged, since release 1.1 touches no
file that they patch. The stage now sweeps every cell that the patch
leaves without a load, writes the frozen exceptions and the start's cell
count into ``build/eco/me_search/6_final.frozen.toml``, which the ECO
configuration includes, and both ECO configurations plant faults of their
own. Both were signed off in the run of r20 (commit 2c49144).

::

    ECO SWEEP 0 cells without a load removed, 404 new cells left
    ECO REPAIR aim 0.10 ns setup 0.301 ns, 520 cells changed of 528 allowed
    ECO ROUTED REPAIR round 1 setup 0.062 ns hold 0.117 ns, 520 cells changed
    ECO COMPARE added 519 removed 1 resized 0 swept 0 of 26443 synthesized cells (1.97%),
                moved 0, nets rerouted 1137, pins changed 0

    SIGNOFF PASS me_search-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ganges_me-eco: 32 passed; not applicable: rebuilt, record

.. list-table::
   :header-rows: 1

   * - figure
     - v1.0 (r16)
     - this run
   * - cells added, removed, resized
     - 486, 5, 0
     - 519, 1, 0
   * - share of the start's synthesized cells (goal at most 2%)
     - 1.87% of 26,300
     - 1.97% of 26,443
   * - cells left without a load
     - 1 (``eco_cell_288``)
     - 0
   * - frozen exceptions
     - 5, written by hand
     - 1 (``rebuffer10089``, every load rewired by the patch), written by the stage
   * - setup at slow, sign-off
     - 0.116 ns
     - 0.121 ns
   * - hold, sign-off
     - 0.094 ns
     - 0.114 ns
   * - power_mw, partition and top
     - 76.97 and 384.22
     - 44.55 and 227.77
   * - flat timing after the ECO, setup and hold
     - 0.115 and 0.105 ns
     - 0.121 and 0.044 ns

On v1.0's database the sweep removed ``eco_cell_288`` and nothing else (a
run on a copy of v1.0's build). On the new base the patch left no cell
without a load. Equivalence proves the ECO netlist equal to the patched
RTL's netlist (3,341 of 3,341 registers), and the frozen check finds no
change of pins, pin order, outline or placement beyond the listed cell.

The faults of the ECO configurations, in the same run::

    pass eco_cell_on_start_cell caught by placement:legal: eco_cell_1 (sg13g2_nor3_1) overlaps _23662_
    pass unpatched_eco_netlist caught by equiv:registers: 42 of 3341 registers' next states differ
    pass moved_start_cell caught by frozen:placement: 1 changes: _23356_
    pass top_on_frozen_partition the command exited with 2 and printed
         "me_search in the top's GDS is not build/eco/me_search/views/me_search.gds"

The last fault is caught by ``make eco-check-top``, a comparison of the
ECO top's GDS with the ECO partition's own, which the stage now runs after
streaming. None of the top's sign-off checks looks inside the partition
cell of the top's GDS, so without it a top streamed with the frozen
partition would pass.

The cells-changed figure rose from 1.87% to 1.97%, close to the goal. The
stage tries setup margins of 0.10, 0.05 and 0.02 ns in turn and keeps the
first that fits the budget, and here 0.10 ns fitted with 8 cells to spare.
Which margin fits can change with a single cell of the patch.
