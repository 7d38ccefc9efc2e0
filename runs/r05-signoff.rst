r05: sign-off of both levels
============================

We ran the whole sign-off, partition first, on the layouts of r03 and r04:
``signoff run signoff/me_search.toml -j 8 --record`` and then
``signoff run signoff/ganges_me.toml -j 8 --record``, with the testbench
and configuration of commit 82eadd8. The partition took 13 minutes and the
top 26. Both passed::

    SIGNOFF PASS me_search: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS ganges_me: 30 passed; not applicable: frozen, rebuilt, faults, record

Before that, the partition's first full run had failed gate simulation on
every run from every start. The testbench's frame store counted the
pass-through's three power-up outputs as writes::

    ERROR cycle 0: frame store beat outside a field (field -1 beat 0)

The bench now counts writes from the fourth clock edge. A second run then
failed one start in three::

    ERROR ring cycle 0: ring_out_valid in ring reset or its first cycle after

From that random start the ring's reset synchronizer already read low, so
its flops saw no falling edge and the ring node cleared only at the first
ring clock edge, where the bench judged it. The bench now judges the
ports from the second edge of the first reset. The design did not change
for either.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - me_search
     - ganges_me
   * - setup slack, func, slow corner
     - 0.055 ns
     - 0.319 ns
   * - hold slack, func, fast corner
     - 0.106 ns
     - 0.108 ns
   * - worst hold, any mode and corner
     - 0.106 ns
     - 0.029 ns (shift, slow)
   * - clock latency and skew, slow
     - 1.65 ns, 0.254 ns
     - 3.00 ns, 0.157 ns
   * - port skew, clock slew at typical
     - 0.060 ns, 55 ps
     - 0.065 ns, 58 ps
   * - synthesized cells
     - 26,300
     - 23,155 (126,313 with the partitions)
   * - static IR drop
     - 0.083%
     - 0.427% (1.5% allowed at each level)
   * - power on the workload
     - 74.3 mW
     - 371.2 mW (four partitions counted with their own runs)
   * - router violations, DRC markers, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - ``FIGURE mb_cycles``
     - 1192
     - 1192

Mutants were caught 29 of 30 and 15 of 20 in control logic at the top, and
28 of 30 and 18 of 20 in the partition. Six survivors at the top are listed
in doc/testbench.rst with the reason why no port shows them.

What this run leaves out
------------------------

- The top was timed by the partition's Liberty views, not flat. Flat timing
  over both levels is the project's own run (``make flat-timing``): setup
  0.179 ns and hold 0.046 ns at worst, both modes, both corners, with the
  router's nominal extraction.
- The kit's extra DRC rules were not run (main rules only, as a release run
  of this size does).
- The strict antenna deck that the notes on IHP partitions describe was not
  run on the top's GDS.
