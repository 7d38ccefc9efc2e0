r18: where v1.0's power goes
============================

We read sign-off's power check of v1.0 at both levels: the typical corner,
the testbench's ``workload`` run on the final netlists with extracted
parasitics, from a ``make signoff`` of commit 352ad29 on a clean clone (the
figures below are those of r17, which gave the same numbers). The top counts
each partition with the partition's own run. Per-instance figures come from
``power/instances.tsv`` of each report, summed by unit and by cell class.

By component
------------

.. list-table::
   :header-rows: 1

   * - figure, mW
     - ``me_search``
     - ``ganges_me``
   * - power_mw
     - 76.83
     - 383.65
   * - macro_power_mw
     - 26.12 (four banks)
     - 318.42 (four partitions, four 64x64 SRAMs)
   * - sequential_power_mw
     - 21.75
     - 35.04
   * - combinational_power_mw
     - 20.99
     - 14.74
   * - clock_power_mw
     - 7.97
     - 15.44
   * - internal_power_mw / switching_power_mw
     - 54.65 / 22.18
     - 54.74 / 21.58
   * - leakage_power_mw
     - 0.008
     - 0.010

By cell class
-------------

.. list-table::
   :header-rows: 1

   * - class, mW (cells)
     - ``me_search``
     - ``ganges_me``, own cells
   * - SRAMs
     - 26.12 (4)
     - 11.10 (4)
   * - scan flops
     - 21.75 (3,341)
     - 35.04 (5,213)
   * - clock tree buffers
     - 7.71 (930)
     - 15.29 (993)
   * - clock gates
     - 0.24 (51)
     - \-
   * - repair rebuffer cells
     - 6.72 (4,132)
     - 11.58 (10,221)
   * - other repair and hold cells
     - 1.38 (2,006)
     - 2.34 (8,641)
   * - synthesized logic and buffers
     - 12.91 (25,429)
     - 0.98 (16,491)

By unit, the partition's flops are dominated by the columns' pair sums
(``pair_sum_5``, 720 flops, 7.49 mW), the read data register (2.46 mW), the
aligner's line register (2.06 mW), the column totals (1.63 mW) and the
current row registers (2.67 mW). The top's own power is ``u_current``
15.3 mW (its two SRAMs 10.8), ``u_dual_prime`` 10.8, ``u_thru`` 5.4,
``u_mode`` 4.8 and the stripe registers 3.6, the rest in the tree and
repair cells.

Bank reads
----------

Every search, refine and readout token read all four banks. One read costs
49.6 pJ in the kit's typical Liberty (``A_MEN & A_REN``), against 0.23 pJ
for an idle edge. A count in the workload run on the RTL (a counter bound
into a private copy of the bench, not committed) gives for partition 0
50,688 search, 1,824 refine and 864 readout tokens, so 213,504 bank reads
in 59,795 cycles. The lanes use the sums of a search position only where
one of its C candidates is inside the field. In the workload's picture of
8 by 3 macroblocks that is 30,016 of the 50,688 search tokens: the top and
bottom macroblock rows have the upper or lower half of the 33 positions
outside the field, and at ``mbx = 0`` both groups of the left half lie
outside. So 41% of the search reads, and 39% of all bank reads, fed only
masked candidates, and the columns loaded and summed their rows too.

Sign-off takes the banks' power from the duty of each enable pin, the two
treated as independent, so its 26.12 mW is about 9% under a count of the
accesses (213,504 reads at 49.6 pJ and 2,200 bank writes at 63.4 pJ over
373.8 us give 28.7 mW).

Registers that load in few cycles
---------------------------------

A scan flop whose clock runs costs about 5.2 uW at 160 MHz even when its
data never changes. In the partition almost every wide register is already
behind a clock gate, and the exceptions are the fill input register
(``u_fill.input_data``, 128 flops at 5.7 uW each, loaded only with a beat,
about 2% of cycles) and the lanes' registers in ``ms_best`` (about 200
flops at 5.7 uW, with enables). In the top, 4,500 of the 5,213 flops sit
at 5.2 to 5.7 uW, which is the clock alone: the dual-prime window
(432 flops, 2.38 mW), the mode decision's bests (372, 2.09 mW), the current
buffer's entry data (256, 1.43 mW), the fill pipeline (384, 2.2 mW) and the
dual-prime stages (about 1,100 flops, 6 mW). Only the pass-through
(432 flops, 5.4 mW) and the stripe registers load in most cycles.

Repair buffers and the clock tree
---------------------------------

Of the partition's 6.72 mW in rebuffer cells, 5.81 mW is switching power
on the nets they drive. That is the wire and pin load of the column
broadcast, which the same nets carry with or without the buffers, so a
different repair could save at most their internal power (0.90 mW) and
their input pins. The tree's 7.71 mW is 3.78 mW of switching on the sink
pins and clock wires and 3.93 mW inside the buffers. 318 of its 930
buffers are ``sg13g2_buf_8`` (4.13 mW). The gain from a different tree is
judged in r19.

In the top, tracing each rebuffer cell back through its buffer chain to
the register or port that drives it gives:

.. list-table::
   :header-rows: 1

   * - source
     - rebuffer cells
     - mW
   * - pass-through (``u_thru``)
     - 804
     - 4.11
   * - current row broadcast (``u_current``, ``row_west``, ``row_east``)
     - 1,244
     - 5.00
   * - fill (``u_fill``)
     - 1,106
     - 0.19
   * - dual-prime, tokens and other logic
     - 5,813
     - 0.69

The pass-through has 5.6 repeaters a bit over the die's 3.74 mm, one per
0.67 mm, which is the spacing that a 160 MHz segment of about 0.93 mm on
Metal3 and Metal5 needs. The broadcast's 128 bits fan out to four
partitions over the whole width. So the rebuffer cells are mostly the
repeaters that the full-width wires need, and 10.1 of their 11.58 mW is
the wires' own switching. Planned repeaters on the same wires would carry
the same wire load. They could save part of the cells' internal power
(1.47 mW in all), at the cost of fixed sites in the stripe, so we did not
plan them.

What this leads to
------------------

- Skip the bank reads, row loads and column loads of search positions with
  no candidate in the field (partition, r19).
- Gate the fill input register (partition) and the top's idle register
  groups (r20).
- Judge a tree with smaller leaf buffers at the tree stage (r19).

Left for a later release: the top's current buffer (10.8 mW in its two
SRAMs) reads a row for every search token, also for the positions above or
below the field, which every partition now skips. Skipping those reads in
the top would save roughly a third of that in the workload. It was not
done, since the targets were met without it.
