r26: tests for the surviving mutants, the bank-read check and power on 1080i content
=====================================================================================

The testbench is no longer locked. This run records what was added and what
it found.

Mutants
-------

The specification now states which search positions read no bank and how
often each bank is read (``16 P + 38 + 18`` reads per macroblock, P of the
66 positions having a candidate inside the field). ``tb/tb_bank_reads.sv``
counts the reads of every bank of every partition after the last core
reset and compares them with that rule after the last result. Sign-off's
design check refuses it, because it binds inside the design::

    fail bench/inside: ... tb/tb_bank_reads.sv:60 bind RM_IHPSG13_1P_256x64_c2_bm_bist

so ``scripts/run_bench.sh`` (``make bench``, in CI) adds it and sign-off's
bench runs without it. A copy of the RTL with the skip turned off fails
every run with ``read 6672 times, the skip rule gives 2512``.

The ``odd`` case gained a second frame with blocks that refine from window
lines above the field, blocks whose lane best moves twice during
refinement, and a block that copies the window's pixels left of the field.

.. list-table::
   :header-rows: 1

   * - mutant
     - fate
   * - ``ms_mask.sv:30``
     - killed by ``odd`` in sign-off's draw
   * - ``ms_best.sv:46``
     - killed by ``odd`` in sign-off's draw
   * - ``ms_token.sv:177``, three mutants
     - survive sign-off's draw, killed on copies by the bank-read check of
       ``make bench`` (``edges``, ``ties`` and every run)
   * - ``ms_token.sv:192``
     - survives, no legal descriptor puts a group's last column at 0
   * - ``ms_best.sv:63``
     - survives, the drawn mutant changes only ``stream_group``, which is
       read in the ten cycles of a search stream and copies a register that
       changes at least 16 tokens later
   * - ``ms_fill.sv:28``, two mutants
     - survive, argument unchanged (doc/testbench.rst)

The partition's draw went from 90% of all mutants and 70% of the control
ones to 93.3% and 75%. The top's stays at 96.7% and 90%, with the same
three survivors.

Representative content
----------------------

``field_1080i`` is one 120 by 34 field of the workload's mixed content,
written by ``model/gen_field_1080i.py`` into ``build/cases`` (9.5 MB, so
it is not committed and no sign-off run carries it). By
``model/skip_share.py`` partition 0 skips 3.66% of its search positions on
a 1080i field and on this run, against 40.78% in the workload. The banks'
read counts match the rule (4,379,200 reads per bank in partition 0). It
runs at 1208 cycles per macroblock and takes 250 to 300 s.

Power is the flow's own estimate at ``6_final`` (``make power-LEVEL
STAGE=6_final POWER_RUN=field_1080i``), at the typical corner with the
flow's typical extraction. The top's figure counts its own cells, because
the partition views carry no power. Its logic and flop figures are far
above sign-off's, as the README says, so only the ratios count.

.. list-table::
   :header-rows: 1

   * - level and run
     - v1.0 (mW)
     - v1.1 (mW)
     - v1.2 (mW)
   * - partition, ``field_1080i``
     - 164.94
     - 159.08
     - 156.83
   * - top's own cells, ``field_1080i``
     - 69.63
     - 49.82
     - 49.92
   * - partition, workload
     - 151.16
     - 94.29
     - \-
   * - top's own cells, workload
     - 67.95
     - 48.11
     - \-

On 1080i content the partition saves 4.9% against v1.0 in release 1.2
(3.6% in 1.1, 37.6% on the workload), as the skipped share predicts. The
top's clock gates save about 28% on both runs. The v1.2 figures include the
spare cells, whose flops are clocked. They come from the layouts of r24 at
commit cef43a0. v1.0 was measured from a worktree of commit
352ad29 with this testbench and power target over v1.0's own build.
