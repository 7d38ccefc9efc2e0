r20: the top on the pin plan, with clock gates, on the new partition
====================================================================

Three changes reached the top: its pins from v1.0's pin plan (8a4d9bd), 26
clock gates on its idle register groups (854469f), and port buffers held in
place through routing (see below). It was built on the views of r19's
partition and signed off, with the other three configurations, by ``make
signoff SIGNOFF_FLAGS=--record`` at commit 2c49144 (the figures of
runs/signoff.csv).

::

    SIGNOFF PASS ganges_me: 31 passed; not applicable: frozen, rebuilt, record
    figures: synth_cells=20839 power_mw=226.67 setup_slack_ns=0.22298 hold_slack_ns=0.043661

The pin plan alone
------------------

Before anything else was rebuilt, v1.0's sources with only the pin plan
step added were taken through the top's stages again from its floorplan,
on a copy of v1.0's build. Every pin of the new final DEF has v1.0's name,
layer, position and size, and the netlist and the SPEF of all three
corners are identical. The one word that differs is the placement status
of the 722 pins that v1.0's pin placer had put in, now ``FIXED`` where
they were ``PLACED``. The GDS differs only in its date fields. Sign-off's
slack on that layout equals v1.0's (setup 0.185934 ns, hold 0.107062 ns),
and ``check_floorplan.py`` passed 20 of 20 checks, the new ``pin_plan``
check of both levels among them::

    PASS  ganges_me:pin_plan  755 planned pins in flow/pin_plan.tsv, 0 differ

The same check fails on ``res_valid`` moved along its edge, which is now a
planted fault of ``ganges_me``::

    FAIL  ganges_me:pin_plan  755 planned pins in .../flow/pin_plan.tsv, 1 differ:
          res_valid at (3738.840, 934.700) 0.720 x 0.200, planned (3738.480, 1564.820) 0.720 x 0.200

Clock gates
-----------

Each gate stands behind ``me_clock_gate`` with ``scan_en`` as its test
enable. The share of cycles in which each gated clock runs was counted in
the workload run on the RTL, with a counter bound into a private copy of
the bench:

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - clock runs, % of cycles
   * - dual-prime window
     - 432
     - 9.2
   * - mode decision's bests, one gate per partition
     - 372
     - 0.1
   * - current buffer's entries
     - 316
     - 1.3
   * - dual-prime same and current rows
     - 256
     - 5.1
   * - fill pin, west and east stages
     - 432
     - 3.0 to 6.1
   * - dual-prime stages, masks and vectors
     - about 900
     - 0.5 to 16
   * - mode decision's lanes, sums, queue and result
     - about 400
     - 0.1 to 0.3

Registers that loaded every cycle but are read only behind a valid
(dual-prime's predicted, averaged and difference rows) now load only when
they will be read. The testbench passes 11 of 11, coverage keeps v1.0's
five uncovered points (99.84% of lines, 98.97% of branches), and mutants
stay at 96.7% and 90%.

The gates were judged first at placement with the flow's own estimate
(``make power-ganges_me STAGE=3_place``, the workload's steady window). The
partitions' timing views carry no power, so this counts the top's own
cells only. For v1.0 the same three files were run in a clone of 352ad29
on v1.0's placed database:

.. list-table::
   :header-rows: 1

   * - class at placement, mW
     - v1.0
     - this run
   * - flops
     - 23.83
     - 11.99
   * - SRAMs
     - 11.71
     - 11.62
   * - repair buffers
     - 11.50
     - 11.50
   * - other logic and gates
     - 2.19
     - 2.22
   * - total, the top's own cells
     - 49.23
     - 37.33

Port buffers
------------

The first route of the new top failed its final stage::

    final gate: 2 slew or capacitance violations; negative slack, setup -4.224 ns

``scan_out[5]`` arrived at 10.73 ns through 25 buffers. The repair on the
global routes had moved the port buffers of chains 4 to 6 from beside their
pins at x = 1.81 mm to x = 0.99 mm, because the few rows under partition 1
were full near the channel, and the repairs that followed strung buffers
back. Port buffers now stay ``FIRM`` from the route stage on. Two ring
inputs then still broke the 0.6 ns slew bound (0.67 ns), since their held
buffers (``sg13g2_buf_1``) drive the run up the channel and the wire
buffers of the repair found room only 0.8 mm away. A held buffer that
drives a net past the bound is now made an ``sg13g2_buf_8`` before the
repair buffers its net. On the same tree database the top then passed its
final stage with setup 0.186 ns, hold 0.139 ns at fast and no slew or
capacitance violation.

Power
-----

.. list-table::
   :header-rows: 1

   * - figure, mW
     - v1.0 (r18)
     - this run
   * - power_mw
     - 383.65
     - 226.67
   * - macro_power_mw (four partitions, four SRAMs)
     - 318.42
     - 188.04
   * - sequential_power_mw
     - 35.04
     - 16.31
   * - combinational_power_mw
     - 14.74
     - 14.48
   * - clock_power_mw
     - 15.44
     - 7.84
   * - internal / switching
     - 54.74 / 21.58
     - 32.68 / 16.88

The top counts each partition at its own run's 44.27 mW. The top's own
cells, by class and unit:

.. list-table::
   :header-rows: 1

   * - class, mW
     - v1.0
     - this run
   * - clock tree (993 and 952 buffers)
     - 15.29
     - 7.67
   * - dual-prime flops
     - 10.56
     - 2.02
   * - mode decision flops
     - 4.79
     - 0.33
   * - current buffer flops
     - 4.50
     - 1.59
   * - fill flops
     - 3.19
     - 0.41
   * - pass-through and stripe flops
     - 9.04
     - 9.02
   * - other flops
     - 2.93
     - 2.94
   * - rebuffer cells
     - 11.58
     - 11.24
   * - SRAMs
     - 11.10
     - 10.95
   * - hold, repair and other cells
     - 3.32
     - 3.41
   * - total of the top's own cells
     - 76.30
     - 49.58

The tree under the new gates stops with them, which halves its power. The
rebuffer cells are the repeaters of the full-width wires (r18) and stay.

Timing
------

Sign-off gives setup 0.223 ns at slow and hold 0.044 ns, the latter in
shift mode at fast (v1.0: 0.186 and 0.107 ns). Flat timing over both
levels on sign-off's parasitics (``flat-timing-frozen``)::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow       0.202      0.000      0.358      0.000
    func   fast       1.877      0.000      0.114      0.000
    shift  slow       0.522      0.000      0.247      0.000
    shift  fast       3.996      0.000      0.044      0.000

The hold margin in shift mode is smaller than v1.0's. It is positive in
every mode at every corner, and no target is relaxed.

Not checked here: the kit's extra DRC rules and the strict antenna deck.
