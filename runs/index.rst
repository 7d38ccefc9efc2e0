Runs
====

Each row is a run that decided something. Figures are at the slow corner
unless the record says otherwise. A dash means the stage did not produce
the figure.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS ns
     - TNS ns
     - hold ns
     - overflow
     - DRC
     - cell area um2
     - record
   * - r01
     - d521fbe
     - me_search
     - synthesis, C = 9 to 12
     - \-
     - \-
     - \-
     - \-
     - \-
     - 390,763 at C = 10
     - r01-columns.rst
   * - r02
     - 764db75
     - ganges_me
     - detailed route and fill, partitions by placement views
     - 0.370
     - 0
     - 0.055 (fast)
     - 0
     - 0
     - 564,750
     - r02-top-route.rst
   * - r03
     - 0426a5f
     - ganges_me
     - detailed route and fill, final partition views, sign-off layout and timing checks
     - 0.319
     - 0
     - 0.029 (shift)
     - 0
     - 0
     - 646,429
     - r03-top-signoff-timing.rst
   * - r04
     - 433045e
     - me_search
     - GDS, sign-off timing and layout
     - 0.055
     - 0
     - 0.106 (fast)
     - 0 (5,564 over the adjusted capacity)
     - 0
     - 520,372
     - r04-partition-route.rst
   * - r05
     - 82eadd8
     - both
     - full sign-off, PASS at both levels
     - 0.055 / 0.319
     - 0
     - 0.106 / 0.029
     - 0
     - 0
     - 520,372 / 646,429
     - r05-signoff.rst
   * - r06
     - 850aa59
     - both
     - CI from a clean clone, flat timing
     - 0.179 (flat)
     - 0
     - 0.046 (flat)
     - 0
     - 0
     - \-
     - r06-clean-build.rst
   * - r07
     - 6918970
     - both
     - make signoff on a clean clone, PASS at both levels
     - 0.055 / 0.319
     - 0
     - 0.106 / 0.029
     - 0
     - 0
     - 520,372 / 646,429
     - r07-make-signoff-clean.rst
   * - r08
     - 6918970
     - both
     - stricter antenna deck on both GDS files
     - \-
     - \-
     - \-
     - \-
     - 0 antenna markers
     - \-
     - r08-strict-antenna.rst
   * - r09
     - 8406e3f
     - me_search
     - ECO bench on the patched RTL, directed tie case on frozen and patched RTL
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r09-eco-rule.rst
   * - r10
     - 3cf5a21
     - both
     - each own check failed on a planted fault and passed on a clean copy,
       by hand and in sign-off's faults check
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r10-own-check-faults.rst
   * - r11
     - 3cf5a21
     - ganges_me
     - mutants check before and after, the six survivors driven at the
       edges on mutant copies
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r11-mutants.rst
   * - r12
     - 82e0911
     - both
     - flat timing on sign-off's parasitics, both modes at slow and fast
     - 0.055 (flat)
     - 0
     - 0.014 (flat, fast)
     - \-
     - \-
     - \-
     - r12-flat-timing-spef.rst
   * - r13
     - cef63d0
     - both
     - hand-off of the signed-off layouts, stand-alone SDCs timed against sign-off
     - 0.055 / 0.319
     - 0
     - 0.106 / 0.029
     - \-
     - \-
     - \-
     - r13-handoff.rst
   * - r14
     - ec60e95
     - me_search
     - floorplan to GDS, full sign-off, PASS
     - 0.329
     - 0
     - 0.094 (fast)
     - 0 (38 edges over the adjusted capacity by 55 tracks)
     - 0
     - 534,248
     - r14-partition-closure.rst
   * - r15
     - c3ca5e3
     - ganges_me
     - synthesis to GDS on the r14 views, full sign-off, PASS, flat timing on sign-off's parasitics
     - 0.186 / 0.328 (flat)
     - 0
     - 0.107 / 0.105 (flat)
     - 0
     - 0
     - 725,340
     - r15-top-closure.rst
   * - r16
     - f380f6b
     - both, after the ECO
     - ECO on the r14 database, full sign-off of both ECO configurations, flat timing after the ECO
     - 0.116 / 0.115 (flat)
     - 0
     - 0.094 / 0.105 (flat)
     - 0
     - 0
     - 539,608
     - r16-eco-layout.rst
   * - r17
     - 3184c0a
     - all four configurations
     - make signoff as release runs from a clean clone: PASS at three, ganges_me-eco failed its record only
     - 0.329 / 0.186 / 0.116 / 0.186
     - 0
     - 0.094 / 0.107 / 0.094 / 0.107
     - 0
     - 0
     - \-
     - r17-release.rst
   * - r18
     - 352ad29
     - both
     - v1.0's sign-off power read by component, unit and cell class
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r18-power-v10.rst
   * - r19
     - 2c49144
     - me_search
     - GDS and full sign-off, the bank-read skip and the fill input gate, power 44.27 mW
     - 0.314
     - 0
     - 0.114
     - 6 edges by 6 tracks (last incremental route), 0 at the first
     - 0
     - 531,501
     - r19-partition-power.rst
   * - r20
     - 2c49144
     - ganges_me
     - GDS and full sign-off on the pin plan with 26 clock gates, power 226.67 mW
     - 0.223
     - 0
     - 0.044 (shift, fast)
     - 0
     - 0
     - 726,257
     - r20-top-power.rst
   * - r21
     - 2c49144
     - both ECO configurations
     - the late ECO on r19's database, sign-off PASS at both
     - 0.121 / 0.214
     - 0
     - 0.114 / 0.044
     - 0
     - 0
     - 536,534 / 726,257
     - r21-eco-new-base.rst
   * - r22
     - 31aab2b
     - all four configurations
     - make signoff as release runs from a clean clone: PASS at all four, flat timing and own checks pass
     - 0.314 / 0.223 / 0.121 / 0.214
     - 0
     - 0.114 / 0.044 / 0.114 / 0.044
     - 0
     - 0
     - \-
     - r22-release-1.1.rst
   * - r23
     - f89b8a2
     - ganges_me, top's ECO
     - bench of the tree with the top's dual-prime patch, its run on the frozen top, sign-off's design, bench, coverage and mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r23-dual-prime-off.rst
   * - r24
     - cef43a0
     - me_search, ganges_me
     - spare cells in both levels, top variants by clearance, final gate PASS at both levels
     - 0.221 / 0.114 (flow)
     - 0
     - 0.093 / 0.170 (flow)
     - 0 (35 gcell edges short of free tracks in the partition)
     - 0
     - \-
     - r24-spare-base.rst
   * - r25
     - cef43a0
     - ganges_me, top's ECO
     - metal-only ECO on spares, held layers unchanged, equivalence
     - 0.114 (stage)
     - 0
     - 0.098 (stage, shift fast)
     - \-
     - 0
     - \-
     - r25-top-metal-eco.rst
   * - r26
     - cef43a0
     - bench
     - mutant tests, bank-read check, power on one 1080i field
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - r26-tests-and-content.rst
   * - r27
     - cef43a0
     - all five configurations
     - sign-off of all five configurations in the work tree and as release runs from a clean clone
     - 0.295 / 0.134 / 0.125 / 0.125 / 0.125
     - 0
     - 0.110 / 0.109 / 0.095 / 0.095 / 0.095
     - 0
     - 0
     - \-
     - r27-release-1.2.rst
   * - r29
     - 84bf215
     - me_search
     - final stage, spare flops clocked inside their clusters
     - 0.241
     - 0
     - 0.094 (fast)
     - \-
     - 0
     - 544,786
     - r29-spare-flops.rst
   * - r29
     - 84bf215
     - ganges_me
     - final stage on the release's partition views, gate fails on 3 slew violations
     - 0.150
     - 0
     - 0.091 (fast)
     - \-
     - 0
     - 726,043
     - r29-spare-flops.rst
   * - r28
     - 716463d
     - me_search
     - sign-off on release 1.3's outline, SIGNOFF PASS (and me_search-eco)
     - 0.316 / 0.136
     - 0
     - 0.103 / 0.102
     - 80 to 290 gcell edges at global route, 0 after detailed routing
     - 0
     - 544,251
     - r28-outline-1.3.rst
   * - r28
     - 716463d
     - ganges_me
     - final stage and sign-off, 29 checks passed, 2 mended and passed alone
     - 0.121
     - 0
     - 0.091
     - 0
     - 0
     - 742,218
     - r28-outline-1.3.rst
   * - r30
     - b61fbad
     - ganges_me-eco2
     - the top's metal-only ECO on release 1.3's base, SIGNOFF PASS (and ganges_me-eco)
     - 0.121
     - 0
     - 0.091
     - \-
     - 0 router violations, 0 wiring faults
     - 742,218
     - r30-release-1.3.rst
   * - r30
     - 3f75c3c
     - all five configurations
     - release runs from a clean clone, SIGNOFF PASS at all five
     - 0.316 / 0.136 / 0.121 / 0.121 / 0.121
     - 0
     - 0.103 / 0.102 / 0.091 / 0.091 / 0.091
     - 0
     - 0 (sign-off); 2 full-deck markers on each top, listed
     - \-
     - r30-release-1.3.rst
   * - r31
     - 146a207
     - me_search
     - GDS on the memory test RTL, both SRAM clock pins on one net
     - 0.159
     - 0
     - 0.093 (fast)
     - 0
     - 0
     - 555,250
     - r31-sram-test-clock.rst
   * - r31
     - 146a207
     - ganges_me
     - clock tree on the memory test RTL, route stopped at 3,542 router violations
     - 0.308
     - 0
     - 0.085 (fast)
     - 0
     - 3,542
     - 648,379
     - r31-sram-test-clock.rst
   * - r32
     - 7c79133
     - all four hand-off GDS files
     - full-deck DRC judged by sign-off's drc alone, PASS at all four; the
       tops' two markers explained
     - \-
     - \-
     - \-
     - \-
     - 0 (sign-off); the tops' 2 markers lie inside partitions, shapes
       within their rules
     - \-
     - r32-drc-markers.rst
   * - r33
     - 5a5a63e
     - me_search
     - sign-off on the memory test RTL, release clone; record runs SIGNOFF PASS
     - 0.141
     - 0
     - 0.094
     - 0
     - 0 (full deck)
     - 555,361
     - r33-release-1.4.rst
   * - r33
     - 5a5a63e
     - ganges_me
     - sign-off on the memory test RTL, release clone; not signed off
     - -0.577
     - -0.615
     - 0.079
     - 0
     - 0 (router)
     - 734,670
     - r33-release-1.4.rst
   * - r34
     - f2bf47d
     - ganges_me
     - the route's last repairs; record and release runs on the release clone, SIGNOFF PASS
     - 0.049
     - 0
     - 0.075
     - 0
     - 0 (full deck)
     - 734,126
     - r34-top-closure-1.4.rst
   * - r35
     - a501c37
     - ganges_me-eco2
     - the top's metal-only ECO with the nets of its area routed again; record and release runs on a clean clone, SIGNOFF PASS
     - 0.049
     - 0
     - 0.075
     - 0
     - 0 (router, sign-off)
     - 734,126
     - r35-top-metal-eco-1.4.rst
   * - r36
     - cbc2eea
     - ganges_me
     - new run of the repaired RTL, global route after repair (12 gcell edges over), routed rounds to -20.269 ns with it let through; not kept
     - -20.269
     - \-
     - \-
     - 12
     - \-
     - \-
     - r36-row-count-gate-1.5.rst
   * - r36
     - 00433c1
     - ganges_me, ganges_me-eco2
     - the row-count gate's repair on release 1.4's routed top, the metal-only ECO on it; record and release runs on a clean clone
     - 0.040
     - 0
     - 0.075
     - 0
     - 0 (router, sign-off)
     - 734,366
     - r36-row-count-gate-1.5.rst
   * - r37
     - 49765e6
     - ganges_me, ganges_me-eco2
     - release 1.5's layouts: full-deck DRC of the repaired tops, release runs with the new ties case, SIGNOFF PASS
     - 0.040
     - 0
     - 0.075
     - 0
     - 0 (full deck)
     - 734,366
     - r37-ties-full-drc-1.5.1.rst
