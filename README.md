# ganges-me

ganges-me is the second-field motion estimator of a 1080i MPEG-2 4:2:2
contribution encoder, on IHP SG13G2 at 160 MHz. For each macroblock of the
second field it searches the first field of the same frame and the previous
frame's same-parity field, refines the best vectors to half-pel, evaluates
dual-prime and picks the prediction mode. Four instances of one hardened
search partition (`me_search`) each cover half of one field's horizontal
range, and the top (`ganges_me`) holds them, the current-macroblock and
dual-prime SRAMs, the window fetch and fill, the mode decision, the
pass-through of the first-field encoder's write bus and the register ring.
One late ECO changes the partition's best-candidate compare: on equal cost
the smaller vector now wins.

![Routed top level](runs/img/ganges_me_route.png)

The specification is doc/spec.rst, the port contract doc/interface.rst,
the partition port budgets doc/budgets.rst, the pin plan doc/pin_plan.rst,
the testbench doc/testbench.rst and the notes for chip integration
doc/integration.rst.

## Targets

Measured by sign-off unless the row says otherwise. v1.0 builds from commit
66b4ad5 (tag v1.0), and its figures come from runs r14 to r17. Release
1.1's figures come from `make signoff` at commit 2c49144 (runs r19 to r21,
recorded in runs/signoff.csv).

| target | limit | v1.0, frozen / after the ECO | v1.1, frozen / after the ECO | run |
|---|---|---|---|---|
| power, workload run at the typical corner | v1.1: 12% under v1.0, at most 67.6 mW partition and 337.6 mW top | 76.83 / 76.97 mW partition, 383.65 / 384.22 mW top | 44.27 / 44.55 mW partition, 226.67 / 227.77 mW top | r18, r19, r20, r21 |
| core clock, setup at the slow corner | 6.25 ns (160 MHz) | +0.329 / +0.116 ns partition, +0.186 / +0.186 ns top | +0.314 / +0.121 ns partition, +0.223 / +0.214 ns top | r19, r20, r21 |
| hold, every mode and corner | no negative slack | +0.094 / +0.094 ns partition, +0.107 / +0.107 ns top | +0.114 / +0.114 ns partition, +0.044 / +0.044 ns top | r19, r20, r21 |
| flat timing over both levels, sign-off's parasitics | no negative slack | setup +0.328 / +0.115 ns, hold +0.105 / +0.105 ns | setup +0.202 / +0.121 ns, hold +0.044 / +0.044 ns | r20, r21 |
| ring clock and scan shift | 25 ns and 40 ns | shift setup +2.92 ns, hold +0.107 ns (top) | shift setup +0.522 ns (the reset's 6.25 ns bound), hold +0.044 ns (top) | r20 |
| throughput | 1,280 cycles per macroblock | 1,192 (workload) | 1,192 (workload) | bench |
| partition cells | about 27,000 | 26,300 / 26,757 synthesized | 26,443 / 26,998 synthesized | r19, r21 |
| top cells | about 22,000 | 23,243 synthesized | 20,839 synthesized | r20 |
| ECO | under 2% of the partition's cells | 486 added, 5 removed: 1.87% | 519 added, 1 removed: 1.97% | r21 |
| partition utilization | 62% | 60.3% at placement | 60.2% at placement | check_floorplan |
| channels between partitions | at most 30 um | 20.16 um | 20.16 um | check_floorplan |
| outline | 2:1, at most 7 mm2 | 3739.20 x 1869.60 um (6.991 mm2), partition 909.60 x 1360.80 um | unchanged | r20, r21 |
| pins | v1.1: v1.0's pin plan | placed by the pin placer | every pin from flow/pin_plan.tsv, 0 differ | check_floorplan, r20 |
| static IR drop | 1.5% per rail in each level | 0.084% partition, 0.440% top | 0.058% partition, 0.287% top | r19, r20 |
| sign-off | SIGNOFF PASS | PASS at all four (release runs, r17) | PASS at all four (release runs, r22) | r19 to r22 |

The power rows count the banks as sign-off does, from the duty of each SRAM
enable. By a count of the bank accesses the partition takes about 51.8 mW
against 79.4 mW in v1.0 (r19). The saving is this large because in the
workload's picture of 8 by 3 macroblocks 17 of the 24 macroblocks lie at a
field edge that puts whole search positions of partition 0 outside the
field, so 41% of its search positions are no longer read. On a 1080i field
only about 4% are.

## Test

    make ci

This runs the testbench, the ECO's testbench on the patched copy, the
testbench on a second copy that also takes the top's dual-prime patch
(`make eco2-bench`), the sign-off front checks of both levels (lock, design and bench, and mutants),
the flow of both levels at full size through detailed routing to the final
database, the early sign-off on each placed layout,
scripts/check_floorplan.py, the equivalence of each level's last netlist
with its RTL, the four-state simulation, the scan flush through every chain
and flat timing over both levels on the flow's per-corner extraction. The
final stage of each level stops on an unconstrained endpoint, an illegal
placement, an open supply, an unrouted net, a router violation, a slew or
capacitance violation or negative slack that signoff/pending does not list.
`.ci/run` installs the Debian packages and runs it. On a clean clone of
commit 31aab2b its 14 steps passed in 31 minutes, with sign-off's front
checks on 4 cores while a release run shared the machine.

`make power-<level> STAGE=<stage>` gives the flow's own power estimate of a
stage on the workload run's activity (SAIF from the RTL). It serves to
compare bank, gating and tree changes between layouts. Its logic and flop
figures are far above sign-off's, because only register outputs carry
simulated activity.

`make signoff` rebuilds every level to GDS, applies the ECO to the frozen
partition's final database, runs `signoff run` on all four configurations
(`me_search`, `ganges_me`, `me_search-eco`, `ganges_me-eco`), flat timing
before and after the ECO on sign-off's parasitics, and the own checks.
`make signoff SIGNOFF_FLAGS=--release` makes each sign-off run a release.
`make handoff` gathers the hand-off views.

## Hand-off

`make handoff` writes build/handoff/frozen/ and build/handoff/eco/, each
with one folder for `me_search` and one for `ganges_me`:

- GDS and LEF
- Liberty at slow, typical and fast
- the final netlist
- SPEF at slow (maximum RC) and fast (minimum RC)
- SDCs for the functional and shift modes, with resolved numbers, which
  stand alone
- the pin plan and the timing of each SDC read alone beside sign-off's

The ECO changes nothing at the pins, and doc/integration.rst lists the views
that it replaces.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the team's synthesis, place and route, simulation and
equivalence tools. tools/README.rst lists them with their versions and the
steps that each runs.

## Status

Release 1.1 lowers power at both levels with v1.0's pins, outlines and
targets held. All four configurations pass sign-off as release runs from a
clean clone of commit 31aab2b (SIGNOFF PASS, run r22), with flat timing
before and after the ECO and the own checks, and reproduce the figures of
runs/signoff.csv. signoff/pending is empty. v1.1 is tagged on 31aab2b, and
v1.0 on 66b4ad5.

Closed:

- Power at least 12% under v1.0 at each level, held by a `power_mw` goal
  in all four configurations: the partition's search positions outside the
  field read no bank and load no column register, its fill input register
  loads only with a beat, and 26 clock gates stop the top's idle register
  groups (r19, r20). Where v1.0's power went is in r18.
- The pin plan is an input: every pin of both levels stands where v1.0's
  final DEFs put it, and the floorplans and scripts/check_floorplan.py fail
  on a pin that differs. The step alone left v1.0's layouts and sign-off
  slack as they were (r20).
- Function against the reference model in the testbench's runs, coverage
  and mutants, equivalence, crossings, timing in both modes at every corner
  with extracted parasitics, port budgets, clocks, electrical rules,
  placement, routing, antennas, power grid, static IR drop, DRC (the kit's
  main rules) and LVS, at both levels, before and after the ECO.
- The ECO on the new base: 1.97% of the start's cells, no cell left without
  a load, frozen exceptions written by the stage, and faults planted in both
  ECO configurations (r21).
- Every own check was seen to fail on a planted fault (r10, r20, r21).

Open:

- The partition's last incremental global route has 6 gcell edges over the
  adjusted capacity by 6 tracks (v1.0: 38 by 55), at the band's lower edge
  against the 15% reserve of Metal4 and Metal5. The first route has none,
  no edge is short of raw tracks and the router finished clean (r19).
- The top's hold margin is 0.044 ns, in shift mode at the fast corner
  (v1.0: 0.107 ns), and its shift setup 0.522 ns, on the reset's 6.25 ns
  bound. The ECO leaves the partition 0.121 ns of setup and uses 1.97% of
  the 2% bound.
- Mutants that survive in the draw: three of the top and nine of the
  partition, five of them new in 1.1, listed with their arguments in
  doc/testbench.rst. Two of the partition's (`ms_mask.sv:30` and
  `ms_best.sv:63`) need a better test, which the locked testbench does
  not give.
- The power figures rest on sign-off's treatment of the SRAM enables as
  independent, which counts the banks lower than their accesses do (r19),
  and on a workload whose small picture favours the bank-read skip.
- The top's current buffer still reads a row for search positions that
  every partition skips (r18). Skipping those reads is left for a later
  release.
- The kit's extra DRC rules were not run (main rules only, as a release of
  this size does), and the stricter antenna deck (r08) was not repeated.
