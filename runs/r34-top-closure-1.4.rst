r34: release 1.4, the top closed by last repairs on its routes
==============================================================

Release 1.3's top closed in the flow's routed repair rounds; release 1.4's
(r33) ended with one scan input path 0.577 ns short of setup at sign-off
and 19 buffers of the memory test stages' groups inside the exclusive
pass-through fences. This record covers what was tried, the stage that
closed both, the top's sign-off, the metal-only ECO, the memory test's
paths and power at the top, and the release run. The partition and the
partition's ECO are r33's and did not change.

Causes
------

``scan_in[17]``'s path crossed 5 mm of the rows below the partitions
through 17 buffers before it climbed the channel between partitions 1
and 2 to its first flop. Those rows are three rows high, open only in
windows beside the partitions' south pins, and the foot of that channel,
where the top's own scan and ring ports stand, lay between two windows.
The port buffer found no room there and was legalized 850 um away, and
each routed repair round added buffers wherever a window had room
(``load_slew47128`` at x = 891 um drove 327 fF up the channel between
partitions 0 and 1). Partition 2's ``scan_in[0]`` took seven buffers over
3.5 mm for a 25 um connection (0.04 ns short): the antenna diode of every
partition input stood 6.5 um above the partition's north edge, also for
pins on the south edge, so that net reached 1.4 mm up a channel.

The stage regions: the dual-prime and current-buffer test stages' regions
(r33) reach 45 um over the third and the first pass-through fence, which
are exclusive. The hold repair's buffers join the group of the register
they serve, and legalization put 19 of them in the overlap. Sign-off's
placement check also fails a stage register there.

Attempts not kept
-----------------

Each was judged at the routed top, four threads for the stages and eight
for routing:

.. list-table::
   :header-rows: 1

   * - change
     - measured at the start of the routed rounds 1 to 4 (ns)
     - top, final, flow's timing (ns)
   * - none (r33)
     - -0.384, -0.244, +0.063, -0.483
     - -0.507
   * - port buffers of the channel's ports held at its foot and mouth in
       placement, south pins' diodes below the partitions, stage regions
       moved off the fences
     - -0.488, -0.617, -0.974, -1.289
     - -1.236
   * - the same with r33's stage regions
     - -0.460, -0.433, -0.438, -0.623
     - -1.949
   * - the same with the fences ending below the stage regions
     - global route stopped on congestion in the die's east third
     - \-

Every change before routing drew the routed repair anew, and its rounds
went the wrong way: the detailed routes read 0.5 ns worse than the global
routes (+0.123 to -0.460 ns in the second run), and each round's slew
repair strung buffers where detours had lengthened nets (a fill input
through 18 cells, 12 of them ``buf_16`` on nets of 20 to 35 fF). The first
run's placement held the stripe at 54.3%, under the planned 55%, but was
not kept for its timing.

Last repairs on the routes
--------------------------

So the flow keeps r33's placement and routing, which repeat exactly at
these thread counts (the route stage's figures equal r33's to the
picosecond), and mends both faults on the routed database in a scripted
stage at the end of the route (``flow/ganges_me/5_route_eco.tcl``), with
every other cell locked and only the changed nets routed again:

- Each south input port whose path misses setup at slow loses its chain of
  buffers and inverter pairs up to its first real load. The blockage over
  the channel's foot (8.5 um) is opened, a ``buf_8`` stands beside the pin,
  and for a load in the stripe a second ``buf_8`` at the channel's mouth
  east of the second fence drives a delay cell beside the load: without it
  flat timing read the new path 0.030 ns short of hold at fast, since it
  takes the top's inputs about 0.12 ns earlier than the top's own timing.
  A partition pin gets its diode beside it.
- Each inclusive region over an exclusive fence is clipped off it and
  grows downward by a row to keep its area, and its cells outside are
  legalized into it.

The stage mends only paths that miss setup. The diodes of the partitions'
other south inputs (``scan_en`` and the other scan inputs among them)
still stand above the partitions' north edge, so those nets still climb a
channel. They meet timing, and moving the diodes in the floorplan redraws
the whole routed repair (the attempts above).

::

    ROUTE ECO scan_in[17] took 17 cells and 0 diodes off its path to u_thru.stage_middle\[138\]$_DFF_P_/SCD (-0.507 ns)
    ROUTE ECO scan_in[8] took 12 cells and 1 diodes off its path to u_search2/scan_in[0] (-0.040 ns)
    ROUTE ECO region u_current_u_mbist_stage clipped to (672.96, 1671.90) to (871.44, 1690.80) um
    ROUTE ECO region u_dual_prime_u_mbist_stage clipped to (2753.04, 1671.90) to (2951.52, 1690.80) um
    ROUTE ECO 19 cells moved into their clipped regions
    ROUTE ECO 63 nets routed again
    ROUTE after the last repairs: 5 slew or capacitance violations, setup 0.033 ns
    6_FINAL slow  setup_wns 0.033 setup_tns 0.000 hold_wns 0.376
    fast  setup_wns 1.679 setup_tns 0.000 hold_wns 0.134

Sign-off's placement and slack alone on that layout (``--only
placement,slack``, own output folder)::

    PASS  placement    3 of 3 items passed
    figures: ... setup_slack_ns=0.048688 hold_slack_ns=0.074605

Flat timing on the flow's parasitics: setup +0.046 ns (func, slow), hold
+0.046 ns (fast).

The five stripe nets over the flow's 0.6 ns slew bound are r33's (0.60 to
0.97 ns, Liberty 2.5 ns). Each joins cells 107 to 316 um apart in the
stripe's lowest rows across the mouth of the channel between partitions 2
and 3, and the router took 1.2 to 2.3 mm of wire for each (``net17707``,
128 um apart, 2,346 um routed). The detour's cause there was not traced;
the row stays.

Metal-only ECO
--------------

The patch and trim steps ran on the new base; the route in the scratch
session left markers on changed nets every time:

================================================  =====================================
route                                             markers on changed nets
================================================  =====================================
least new wire (``spare_u_dual_prime_4``)         Metal Spacing net3301 / branch of bias
                                                  bit 5; Short eco_dual_on / a branch
other router seeds (1), wires off the track grid  the same two
Metal1 opened to the route                        the Spacing alone
next cluster (``spare_u_fill_2``)                 664
third cluster (``spare_u_mode_3``), Metal1 open    the same Spacing
branch of bit 5 moved 10 um along its net         three Shorts between branches
NAND inputs in the order of their taps            the same two
net3301 a kept net in place of held wire          two Shorts net3301 / branch of bit 5
obstruction over the marker, branch routed again  two Shorts with other held nets
================================================  =====================================

The Spacing lies between the Metal2 pad of the branch's Via2 at (1685.28,
1695.96) um and net3301's Via1-Via2 stack at (1685.64, 1696.38) um, 0.16 um
apart in x and 0.13 um in y. None of these changes was kept, so
``ganges_me-eco2`` has no layout and the row
``ganges_me_eco2_flow_routing`` stays.

Sign-off
--------

A clean clone of f2bf47d ran ``make signoff SIGNOFF_FLAGS=--record``: the
layout steps passed but the top's metal-only ECO, and sign-off gave::

    SIGNOFF PASS me_search: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS me_search-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ganges_me: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS ganges_me-eco: 32 passed; not applicable: rebuilt, record

The partitions' figures equalled the committed ones; the tops' were
committed (4252892). The same clone, pulled to 4252892, then ran ``make
signoff SIGNOFF_FLAGS=--release`` (the layout steps found their inputs
unchanged)::

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ganges_me: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS ganges_me-eco: 33 passed; not applicable: rebuilt
    SIGNOFF FAIL ganges_me-eco2 (not signed off): 7 passed; failed: gatesim, equiv, rtl, ...
        error run: files.def: there is no file build/eco2/ganges_me/6_final.def

    gds-me_search pass, views pass, gds-ganges_me pass, eco-layout pass, eco2-layout fail,
    signoff-partitions pass, signoff-tops fail (ganges_me-eco2), flat-timing-frozen pass,
    flat-timing-eco pass, flat-timing-eco2 fail (no layout), own-checks pass

Figures of the top (frozen / after the partition's ECO)::

    setup/func/slow_1p08V_125C  0.048688 ns, res_ready to u_mode.results_left[3]$_DFFE_PP0P_/D
    hold_slack_ns=0.074605 / 0.074605
    power  236.7 mW / 237.8 mW on the workload, typical corner, 100% of 132566 pins annotated
    drop/VDD  0.29833 % / 0.29867 %, drop/VSS 0.27933 % / 0.27967 %
    drc  ran 590 KLayout rules (main deck; the extra rules in make drc-full)

Flat timing on sign-off's parasitics (ns)::

    frozen           setup +0.119 (func, slow)  hold +0.034 (fast)
    partition's ECO  setup +0.086 (func, slow)  hold +0.035 (fast)

The worst setup path is now an input (``res_ready``, +0.049 ns; +0.098 ns
in r33, before the last repairs routed 63 nets again); why it lost
0.049 ns was not traced.

Memory test paths
-----------------

``make test-paths`` on the final layouts with the flow's own extraction
(the same rules and corner scaling as sign-off's), func mode. The write
side ends at the SRAMs' ``A_BIST_*`` pins (``A_BIST_EN`` under its
5.25 ns bound), the read side at the compare registers behind the flops
that capture ``A_DOUT``:

::

    level  corner side  endpoints     slack  worst
    me_search slow  write       560     1.437  u_test.select$_DFFE_PN0P_/Q -> u_banks.g_bank[0].u_bank.u_sram/A_BIST_EN
    me_search slow  read         28     1.362  u_banks.bank_data[215]$_DFF_P_/Q -> u_banks.g_bank[3].u_check.fail$_DFFE_PN0P_/D
    me_search fast  write       560     0.137  u_test.address[0]$_DFFE_PN0P_/Q -> u_banks.g_bank[3].u_bank.u_sram/A_BIST_DIN[31]
    me_search fast  read         28     0.164  u_banks.g_bank[1].u_check.pattern_1[0]$_DFF_PN0_/Q -> u_banks.g_bank[1].u_check.pattern_2[0]$_DFF_PN0_/D
    ganges_me slow  write       552     0.679  u_current.u_mbist_stage.bist_select$_DFF_PP0_/Q -> u_current.u_left.u_sram/A_BIST_EN
    ganges_me slow  read         28     1.465  u_current.row_data[34]$_DFFE_PP_/Q -> u_current.u_mbist_stage.u_check_0.fail$_DFFE_PP0P_/D
    ganges_me fast  write       552     0.214  u_dual_prime.u_mbist_stage.bist_address[0]$_DFF_P_/Q -> u_dual_prime.u_region_a.u_sram/A_BIST_ADDR[0]
    ganges_me fast  read         28     0.227  u_current.u_mbist_stage.u_check_0.read_1$_DFF_PP0_/Q -> u_current.u_mbist_stage.u_check_0.read_2$_DFF_PP0_/D

Power and static IR drop during a memory test at the top
--------------------------------------------------------

``make power-test-ganges_me TEST_WINDOW=test`` on the final netlist's
activity over the run's first test, each partition at its own figure for
the same window (own check, OpenROAD; sign-off measures the workload):

::

    pins annotated from the SAIF 134001 of 134001 (100.00%)
    cells of this level          38.531
    4 x me_search               188.258
    total                       226.789
    VDD          60     3.0730     0.2561  clkbuf_0_ring_clk (1864.0800, 14.6120)
    VSS          62     3.0150     0.2512  u_search1 (1380.4100, 723.8700)

Over the whole run (``TEST_WINDOW=run``, idle cycles after the test
included) the top reads 161.70 mW, VDD 0.248%, VSS 0.235%. Sign-off's
workload figure is 236.66 mW.

Own checks on the new top
-------------------------

These ran on the work tree's layouts, whose final DEFs equal the release
clone's (``ganges_me`` sha256 d1019189...), and whose GDS files compare
equal to the clone's in KLayout's layout diff (their bytes differ).

- Full-deck DRC, sign-off's drc with the kit's extra rules (``make
  drc-full``): ``PASS drc 3 of 3`` on the top (3,741 s) and on the ECO
  partition (842 s); the frozen partition passed in r33 and its GDS did
  not change. Sign-off's notes on the top's run: the partition and the
  SRAMs are black boxes there, and density was not checked. The eco set's
  top GDS was not run; it differs from the frozen top's only inside the
  partition's black box.
- Strict antenna deck (``make antenna-strict``): 0 markers on the frozen
  partition (503 s), the ECO partition (499 s) and the top (1,855 s).
- Flat timing on the flow's parasitics: setup +0.046 ns, hold +0.046 ns.

Hand-off
--------

``make handoff-frozen handoff-eco`` on the release clone wrote the frozen
and eco sets in 6 min 56 s, each with its SHA256SUMS, sources and timing
table; the pin plan written from each set's DEFs equals the committed one.
The eco2 set was not written (no layout). The eco set's timing of each
hand-off SDC read alone, on the flow's extraction, beside sign-off's
(ns)::

    level      mode   corner     setup_ns   signoff_ns      hold_ns   signoff_ns
    me_search  func   slow        0.0462      0.14091       0.2713     0.280779
    me_search  func   fast        2.5527     2.561214       0.0923     0.093909
    ganges_me  func   slow        0.0158     0.048688       0.3759     0.351678
    ganges_me  func   fast        1.6615     1.666641       0.1342     0.137955
    ganges_me  shift  fast        3.8971     3.885662       0.0562     0.074605

As in release 1.3 (r30), the flow's extraction reads the partition's
setup about 0.09 ns under sign-off's.

CI
--

``.ci/run`` on a clean clone of 4252892 with an empty HOME and six
sign-off jobs, beside the release clone's runs: 15 passed, 0 failed, in
27 minutes. Again on a clean clone of 1e5a447, after the route stage's
cleanup, with twelve sign-off jobs: 15 passed, 0 failed, in 19 minutes.

After the release run, the route stage lost an unused procedure and some
comment lines (6521d5c). Run again in the work tree, it gave
the same final DEF (sha256 d1019189...).
