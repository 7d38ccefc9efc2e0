Releases
========

ganges-me has had seven releases of the same design: four placements of the
hardened search partition ``me_search`` under the top ``ganges_me``, with
the partition's late ECO and, from release 1.2, the top's metal-only ECO on
its spare cells. Each release passed sign-off at every configuration in
release runs from a clean clone, release 1.5.1 in a copy of release 1.5's.
The README gives the figures of the current release, and this document
keeps those of every release.

Rebuilding a release
--------------------

Every release is rebuilt from its commit in a clean clone, with ``build/``
empty or a link to an empty folder::

    git checkout COMMIT && make signoff

``make signoff SIGNOFF_FLAGS=--release`` repeats the release runs. The
commits are those of the release runs.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - what it changed
     - runs
   * - 1.0
     - 66b4ad5
     - first sign-off of both levels and of the partition's ECO
     - r14 to r17
   * - 1.1
     - 31aab2b
     - power at least 12% under v1.0's, pins held to v1.0's plan
     - r18 to r22
   * - 1.2
     - 1aa501e
     - spare cells in both levels, the top's metal-only ECO
     - r23 to r27
   * - 1.3
     - 3f75c3c
     - die from 6.991 to 6.497 mm2, spare flops clocked in their clusters
     - r28 to r30, r32
   * - 1.4
     - 620ba60
     - memory test of all 20 SRAMs, die 6.567 mm2
     - r31, r33 to r35
   * - 1.5
     - 1752be0
     - the top's row-count gate repaired on release 1.4's routed top; figures in the README
     - r36
   * - 1.5.1
     - 49765e6
     - release 1.5's layouts, with lower-half ties of partition 2 in the bench's ties case and the model's test in CI; figures in the README
     - r37

Release 1.0's ``me_search``, ``ganges_me`` and ``me_search-eco`` passed
their release runs at 3184c0a and ``ganges_me-eco`` at 66b4ad5, which
changes only runs/ and the README (r17). Release 1.2's layouts were built
at cef43a0, and its release runs started from 6f87287 and were pulled to
1aa501e before the tops, which adds only the tops' rows of
runs/signoff.csv (r27). Release 1.4's layouts were built at a501c37; its
release runs started from 620ba60, which adds only the top metal-only
ECO's rows of runs/signoff.csv and drops its pending row (r35). Release
1.5's layouts were built at 00433c1; its release runs started from
1752be0, which adds the record's figures to runs/signoff.csv, a
run of the bench and the order of CI's steps (r36). Release 1.5.1's
release runs reused release 1.5's layouts, whose stamps were unchanged at
49765e6 (r37). The layouts of every release run equal those of the work
tree.

Release 1.4
-----------

Release 1.4 adds a memory test of all 20 SRAMs (March C-, two
backgrounds), started and read over the register ring, on a die of
6.567 mm2. The partitions, the frozen top and the partition's ECO are the
layouts of f2bf47d (r34), the top's metal-only ECO that of a501c37 (r35).
Figures come from the record and release runs on a clean clone of a501c37
and 620ba60 (r35). Where three figures are given, they are the frozen
design, after the partition's ECO and after both ECOs.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - v1.4
     - run
   * - outline
     - 2:1, at most 7 mm2, release goal 6.567 mm2
     - 3624.00 x 1812.00 um (6.567 mm2), partition 888.48 x 1402.38 um
       (1.246 mm2)
     - r33
   * - stripe utilization
     - planned 55% at placement
     - 55.7%, open
     - r34
   * - core clock, setup at slow
     - 6.25 ns (160 MHz)
     - +0.141 / +0.141 ns partition, +0.049 / +0.049 / +0.049 ns top
     - r34, r35
   * - hold, every mode and corner
     - no negative slack
     - +0.094 / +0.094 ns partition, +0.075 / +0.075 / +0.075 ns top
     - r34, r35
   * - flat timing, sign-off's parasitics
     - no negative slack
     - setup +0.119 / +0.086 / +0.086 ns, hold +0.034 / +0.035 / +0.035 ns
     - r35
   * - power, workload at typical
     - at most 67.6 mW partition, 337.6 mW top
     - 45.76 / 46.04 mW partition, 236.66 / 237.79 / 237.80 mW top
     - r34, r35
   * - static IR drop, worst rail
     - 1.5% per rail in each level
     - 0.133% / 0.134% partition, 0.298% / 0.299% / 0.299% top (VDD)
     - r33 to r35
   * - partition ECO
     - under 2% of cells
     - 1.99%
     - r33
   * - top metal-only ECO
     - spares only, Metal1 to Metal3
     - 4 spares, 272 nets, 0 of 365,642 held elements differ
     - r35
   * - sign-off
     - SIGNOFF PASS
     - PASS at all five configurations
     - r35

Release 1.4's row-count gate loses counts taken after a core reset before
the first field starts (r36), which release 1.5 repairs.

Release 1.3
-----------

The die shrinks to 6.497 mm2 on the specification's release goal of
6.5 mm2, still 2:1. Each partition is 883.68 um wide, where it had 909.60,
and keeps its area with all four banks facing north into channels of
their own. Figures come from the release run on a clean clone of 3f75c3c
(r30). Where three figures are given, they are the frozen design, after the
partition's ECO and after both ECOs.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - v1.3
     - run
   * - outline
     - 2:1, at most 7 mm2, release goal 6.5 mm2
     - 3604.80 x 1802.40 um (6.497 mm2), partition 883.68 x 1394.82 um
       (1.233 mm2)
     - r28, r30
   * - partition utilization
     - 62%
     - 61.6% at placement
     - r30
   * - stripe utilization
     - planned 55% at placement
     - 54.7%
     - r30
   * - core clock, setup at slow
     - 6.25 ns (160 MHz)
     - +0.316 / +0.136 ns partition, +0.121 ns top (all three tops)
     - r30
   * - hold, every mode and corner
     - no negative slack
     - +0.103 / +0.102 ns partition, +0.091 ns top (all three tops)
     - r30
   * - flat timing, sign-off's parasitics
     - no negative slack
     - setup +0.120 / +0.120 / +0.120 ns, hold +0.084 / +0.084 / +0.084 ns
     - r30
   * - power, workload at typical
     - at most 67.6 mW partition, 337.6 mW top
     - 44.96 / 45.22 mW partition, 233.77 / 234.83 / 234.83 mW top
     - r30
   * - static IR drop, worst rail
     - 1.5% per rail in each level
     - 0.064% / 0.066% partition, 0.300% top (VDD)
     - r30
   * - partition ECO
     - under 2% of cells
     - 495 added, 30 removed: 1.99%
     - r28, r30
   * - top metal-only ECO
     - spares only, Metal1 to Metal3
     - 4 spares, 16 nets, 0 of 330,596 held elements differ
     - r30
   * - pins
     - each pin's edge and order as v1.2's
     - v1.2's plan moved onto the new edges, 0 differ
     - check_floorplan, pin-plan
   * - channels between partitions
     - at most 30 um
     - 20.16 um
     - check_floorplan
   * - spare flops
     - within their clusters
     - median 19.5 um, at most 41.9 um (partition)
     - r29
   * - DRC with the kit's extra rules
     - no marker
     - sign-off's drc passes on all four hand-off GDS files
     - r30, r32
   * - strict antenna deck
     - ratio at most 10% over the limit
     - 0 markers on all four hand-off GDS files
     - r30
   * - sign-off
     - SIGNOFF PASS
     - PASS at all five configurations
     - r30

Notes:

- The top's reports of the full-deck DRC hold one M2.d and one M3.d marker
  inside two partition instances. Sign-off leaves the inside of a partition
  to the partition's own run, which gives no marker, and the merged shapes
  meet the rules' 0.144 um2 (r32).
- The top's setup margin is set by the write data of the SRAM that stages
  partition 0's readout. The cure of release 1.2's ``req_ready`` path
  disturbed the new input ports and was taken back (r28).
- Two stripe nets end at 0.74 ns of slew against the flow's own 0.6 ns
  bound, and stand in signoff/pending as a project row.
- ``.ci/run`` passed 15 of 15 steps on a clean clone of 3f75c3c in 17
  minutes, and ``make handoff`` wrote the three sets in 12 minutes (r30).

Release 1.2
-----------

Both levels carry spare cells in their base layers, and the top takes a
metal-only ECO on four of them, which lets rate control switch dual-prime
off with a ``BIAS_DP`` of 255. Pins, outlines and targets are v1.1's.
Figures come from the layouts of cef43a0 (r24 to r27), repeated by the
release runs.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - v1.2
     - run
   * - outline
     - 2:1, at most 7 mm2
     - 3739.20 x 1869.60 um (6.991 mm2), partition 909.60 x 1360.80 um
     - r27
   * - partition utilization
     - 62%
     - 61.0% at placement, 60.2% without the spares
     - check_floorplan
   * - core clock, setup at slow
     - 6.25 ns (160 MHz)
     - +0.295 / +0.134 ns partition, +0.125 / +0.125 / +0.125 ns top
     - r27
   * - hold, every mode and corner
     - no negative slack
     - +0.110 / +0.109 ns partition, +0.095 / +0.095 / +0.095 ns top
     - r27
   * - flat timing, sign-off's parasitics
     - no negative slack
     - setup +0.296 / +0.132 / +0.132 ns, hold +0.095 / +0.095 / +0.095 ns
     - r27
   * - ring clock and scan shift
     - 25 ns and 40 ns
     - shift setup +2.233 ns (the reset's bound), hold +0.095 ns (top)
     - r27
   * - power, workload at typical
     - 12% under v1.0: at most 67.6 mW partition, 337.6 mW top
     - 43.97 / 44.25 mW partition, 225.92 / 227.05 / 227.05 mW top
     - r27
   * - static IR drop
     - 1.5% per rail in each level
     - 0.060% partition, 0.231% / 0.299% / 0.299% top
     - r27
   * - throughput
     - 1,280 cycles per macroblock
     - 1,192 (workload), 1,208 (one 1080i field)
     - bench, r26
   * - partition cells
     - about 27,000
     - 26,443 / 26,998 synthesized, and 440 spares
     - r24, r27
   * - top cells
     - about 22,000
     - 20,844 synthesized (20,941 with the top's patch), and 902 spares
     - r24, r27
   * - partition ECO
     - under 2% of cells
     - 476 added, 2 removed: 1.81%
     - r24, r27
   * - top metal-only ECO
     - spares only, Metal1 to Metal3
     - 4 spares, 16 nets, 0 of 223,970 held elements differ
     - r25
   * - pins
     - v1.0's pin plan
     - every pin from flow/pin_plan.tsv, 0 differ
     - check_floorplan, handoff
   * - channels between partitions
     - at most 30 um
     - 20.16 um
     - check_floorplan
   * - spare flops
     - none yet
     - a median of 313 um from their clusters
     - r29
   * - DRC with the kit's extra rules
     - no marker
     - not run
     - \-
   * - sign-off
     - SIGNOFF PASS
     - PASS at all five configurations
     - r27

Notes:

- Spare cells (r24): 20 clusters of 22 cells in the partition (440 cells,
  6,133 um2) and 41 in the top (902 cells, 12,572 um2). The top's ECO used
  four spares of one cluster and changed the masks Metal1, Via1, Metal2,
  Via2 and Metal3 alone (r25).
- On one 1080i field of the workload's content (``field_1080i``) the
  flow's own estimate at the final stage gives the partition 156.83 mW
  (v1.0 164.94 mW, v1.1 159.08 mW) and the top's own cells 49.92 mW (v1.0
  69.63 mW, v1.1 49.82 mW). That estimate reads far more logic power than
  sign-off's, so only its ratios count (r26).
- The top's setup margin fell to 0.125 ns on the input path from
  ``req_ready``, where hold repair had put a 0.62 ns delay cell.
- The partition's last incremental global route left 35 gcell edges short
  of free tracks beside the upper bank pair, and routed with no violation.
- Neither the kit's extra DRC rules nor the strict antenna deck ran, and
  CI was not rehearsed on a clean clone, though each of its steps passed
  in the work tree.

Release 1.1
-----------

Power falls by at least 12% at each level against v1.0, held by a
``power_mw`` goal in all four configurations. The partition's search
positions outside the field read no bank and load no column register, its
fill input register loads only with a beat, and 26 clock gates stop the
top's idle register groups. Every pin stands where v1.0's final DEFs put
it. Figures come from ``make signoff`` at 2c49144 (r19 to r21), repeated by
the release runs of 31aab2b (r22).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - v1.1, frozen / after the ECO
     - run
   * - outline
     - 2:1, at most 7 mm2
     - 3739.20 x 1869.60 um (6.991 mm2), partition 909.60 x 1360.80 um
     - r20, r21
   * - partition utilization
     - 62%
     - 60.2% at placement
     - check_floorplan
   * - core clock, setup at slow
     - 6.25 ns (160 MHz)
     - +0.314 / +0.121 ns partition, +0.223 / +0.214 ns top
     - r19, r20, r21
   * - hold, every mode and corner
     - no negative slack
     - +0.114 / +0.114 ns partition, +0.044 / +0.044 ns top
     - r19, r20, r21
   * - flat timing, sign-off's parasitics
     - no negative slack
     - setup +0.202 / +0.121 ns, hold +0.044 / +0.044 ns
     - r20, r21
   * - ring clock and scan shift
     - 25 ns and 40 ns
     - shift setup +0.522 ns (the reset's 6.25 ns bound), hold +0.044 ns
       (top)
     - r20
   * - power, workload at typical
     - 12% under v1.0: at most 67.6 mW partition, 337.6 mW top
     - 44.27 / 44.55 mW partition, 226.67 / 227.77 mW top
     - r19, r20, r21
   * - static IR drop
     - 1.5% per rail in each level
     - 0.058% partition, 0.287% top
     - r19, r20
   * - throughput
     - 1,280 cycles per macroblock
     - 1,192 (workload)
     - bench
   * - partition cells
     - about 27,000
     - 26,443 / 26,998 synthesized
     - r19, r21
   * - top cells
     - about 22,000
     - 20,839 synthesized
     - r20
   * - partition ECO
     - under 2% of cells
     - 519 added, 1 removed: 1.97%
     - r21
   * - pins
     - v1.0's pin plan
     - every pin from flow/pin_plan.tsv, 0 differ
     - check_floorplan, r20
   * - channels between partitions
     - at most 30 um
     - 20.16 um
     - check_floorplan
   * - sign-off
     - SIGNOFF PASS
     - PASS at all four configurations
     - r22

Notes:

- By a count of the bank accesses the partition takes about 51.8 mW
  against 79.4 mW in v1.0 (r19). The saving is this large because the
  workload's picture of 8 by 3 macroblocks puts 41% of partition 0's search
  positions outside the field, where a 1080i field puts about 4%.
- The top's hold margin fell to 0.044 ns, in shift mode at the fast
  corner, and its shift setup to 0.522 ns on the reset's bound.
- The partition's last incremental global route had 6 gcell edges over the
  adjusted capacity by 6 tracks, at the band's lower edge, and routed with
  no violation.
- ``.ci/run`` passed its 14 steps on a clean clone of 31aab2b in 31
  minutes. The kit's extra DRC rules and the strict antenna deck did not
  run.

Release 1.0
-----------

The first release signs off both levels and the partition's ECO, in which
the best-candidate compare prefers the smaller vector on equal cost. The
top's pins are placed by the pin placer within their edges. Figures come
from runs r14 (partition, ec60e95), r15 (top, c3ca5e3) and r16 (the ECO),
and r17 repeats all four configurations as release runs. The power figures
are sign-off's, read again by component in r18.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - v1.0, frozen / after the ECO
     - run
   * - outline
     - 2:1, at most 7 mm2
     - 3739.20 x 1869.60 um (6.991 mm2), partition 909.60 x 1360.80 um
     - r15, r16
   * - partition utilization
     - 62%
     - 60.3% at placement, 65.4% routed
     - check_floorplan, r14
   * - core clock, setup at slow
     - 6.25 ns (160 MHz)
     - +0.329 / +0.116 ns partition, +0.186 / +0.186 ns top
     - r14, r15, r16
   * - hold, every mode and corner
     - no negative slack
     - +0.094 / +0.094 ns partition, +0.107 / +0.107 ns top
     - r14, r15, r16
   * - flat timing, sign-off's parasitics
     - no negative slack
     - setup +0.328 / +0.115 ns, hold +0.105 / +0.105 ns
     - r15, r16
   * - ring clock and scan shift
     - 25 ns and 40 ns
     - shift setup +2.92 ns, hold +0.107 ns (top)
     - r15
   * - power, workload at typical
     - none
     - 76.83 / 76.97 mW partition, 383.65 / 384.22 mW top
     - r18
   * - static IR drop
     - 1.5% per rail in each level
     - 0.084% partition, 0.440% top
     - r14, r15
   * - throughput
     - 1,280 cycles per macroblock
     - 1,192 (workload), 1,220 (every beat alone)
     - bench
   * - partition cells
     - about 27,000
     - 26,300 / 26,757 synthesized at C = 10
     - r14, r16
   * - top cells
     - about 22,000
     - 23,243 synthesized
     - r15
   * - partition ECO
     - under 2% of cells
     - 486 added, 5 removed, 0 resized: 1.87%
     - r16
   * - channels between partitions
     - at most 30 um
     - 20.16 um
     - check_floorplan
   * - sign-off
     - SIGNOFF PASS
     - PASS at all four configurations
     - r17

Notes:

- The partition's first global route had 470 gcell edges over the adjusted
  capacity by 936 tracks and the last incremental route 38 by 55, along the
  band's lower edge against the 15% reserve of Metal4 and Metal5, with no
  edge short of raw tracks and no router violation (r14).
- The ECO left the partition 0.116 ns of setup at slow, on the new compare.
- Six mutants of the top survived, each with its reason in
  doc/testbench.rst (r11).
- The kit's extra DRC rules did not run. The strict antenna deck ran on
  the earlier layouts of r05 and found no marker (r08), and was not
  repeated on v1.0's.
