r01: partition size against the number of columns
=================================================

We synthesized the partition at commit d521fbe with the project's synthesis
script (``make synth-me_search``, four threads) four times, with
``COLUMNS`` set to 9, 10, 11 and 12 in a scratch copy, to choose C as the
plan asks: the value within 8 to 12 whose partition comes nearest the
planned 27,000 cells.

.. list-table::
   :header-rows: 1

   * - C
     - cells, four SRAMs included
     - area, um2, SRAMs included
   * - 9
     - 24,528
     - 739,794
   * - 10
     - 26,304
     - 763,485
   * - 11
     - 28,233
     - 786,898
   * - 12
     - 29,310
     - 804,636

The columns take about 1,900 cells each. C = 10 is 696 cells short of the
plan and C = 11 is 1,233 over, so we set C to 10. The horizontal range
becomes 40 positions (-20 to +19). The cell average is about 15 um2, below
the plan's 22 um2, so the partition's standard-cell area (about 0.39 mm2)
is well under the planned 0.59 mm2 and the outline shrinks with it.

Not checked here: timing of the three scratch netlists (each synthesized
with a positive slack estimate) and placement.
