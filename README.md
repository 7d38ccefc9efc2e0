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

Measured by sign-off unless the row says otherwise. The frozen design's
figures come from runs r14 (partition, commit ec60e95) and r15 (top,
commit c3ca5e3), the ECO's from run r16; run r17 repeats all four
configurations from a clean clone as release runs (see Status).

| target | limit | frozen design | after the ECO | run |
|---|---|---|---|---|
| core clock, setup at the slow corner | 6.25 ns (160 MHz) | +0.329 ns partition, +0.186 ns top | +0.116 ns partition, +0.186 ns top | r14, r15, r16 |
| hold, every mode and corner | no negative slack | +0.094 ns partition, +0.107 ns top | +0.094 ns partition, +0.107 ns top | r14, r15, r16 |
| flat timing over both levels, sign-off's parasitics | no negative slack | setup +0.328 ns, hold +0.105 ns | setup +0.115 ns, hold +0.105 ns | r15, r16 |
| ring clock and scan shift | 25 ns and 40 ns | shift setup +2.92 ns, hold +0.107 ns (top) | as before | r15 |
| throughput | 1,280 cycles per macroblock | 1,192 (workload), 1,220 (every beat alone) | 1,192 (workload) | bench, eco-bench |
| partition cells | about 27,000 | 26,300 synthesized at C = 10 | 26,757 synthesized from the patched RTL | r14, r16 |
| top cells | about 22,000 | 23,243 synthesized | unchanged | r15 |
| ECO | under 2% of the partition's cells | | 486 added, 5 removed, 0 resized: 1.87% | r16 |
| partition utilization | 62% | 60.3% at placement, 65.4% routed | 65.4% routed | check_floorplan, r14 |
| channels between partitions | at most 30 um | 20.16 um | unchanged | check_floorplan |
| outline | 2:1, at most 7 mm2 | 3739.20 x 1869.60 um (6.991 mm2), partition 909.60 x 1360.80 um | unchanged (frozen check) | r15, r16 |
| static IR drop | 1.5% per rail in each level | 0.084% partition, 0.440% top | 0.084% partition; top passed (r17) | r14, r15, r16, r17 |
| sign-off | SIGNOFF PASS | PASS, PASS (release runs) | PASS, PASS (release runs) | r14 to r17 |

## Test

    make ci

This runs the testbench, the ECO's testbench on the patched copy, the
sign-off front checks of both levels (lock, design and bench, and mutants),
the flow of both levels at full size through detailed routing to the final
database, the early sign-off on each placed layout,
scripts/check_floorplan.py, the equivalence of each level's last netlist
with its RTL, the four-state simulation, the scan flush through every chain
and flat timing over both levels on the flow's per-corner extraction. The
final stage of each level stops on an unconstrained endpoint, an illegal
placement, an open supply, an unrouted net, a router violation, a slew or
capacitance violation or negative slack that signoff/pending does not list.
`.ci/run` installs the Debian packages and runs it; it took 24 minutes on
a clean clone here.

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

The ECO changes nothing at the pins; doc/integration.rst lists the views
that it replaces.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the team's synthesis, place and route, simulation and
equivalence tools. tools/README.rst lists them with their versions and the
steps that each runs.

## Status

All four configurations pass sign-off as release runs from a clean clone
(SIGNOFF PASS, run r17): `me_search`, `ganges_me` and `me_search-eco` at
commit 3184c0a, and `ganges_me-eco` at commit 66b4ad5, after its power
record, first taken from a run that had not counted the partitions, was
renewed by sign-off. Flat timing before and after the ECO and the own
checks passed in the same run. signoff/pending is empty. v1.0 is tagged on
66b4ad5.

Closed:

- Function against the reference model in the testbench's runs, coverage
  and mutants, equivalence, crossings, timing in both modes at every corner
  with extracted parasitics, port budgets, clocks, electrical rules,
  placement, routing, antennas, power grid, static IR drop, DRC (the kit's
  main rules) and LVS, at both levels, before and after the ECO.
- The outline goals of RTL freeze at both levels, held by sign-off and by
  the floorplan check.
- Flat timing over both levels on sign-off's per-corner parasitics, both
  modes at slow and fast, before and after the ECO (CI runs it on the
  flow's own per-corner extraction).
- Both levels read the kit's SRAM Liberty, and the flow's wire estimates
  and extraction follow sign-off's rules (r14).
- The ECO: the directed tie case fails on the frozen RTL and passes on the
  patched one (r09), the ECO netlist is proved equal to the patched RTL's,
  and outline, pins, pin order and placement of the signed-off partition
  are kept (r16).
- Every own check was seen to fail on a planted fault (r10); the fast
  faults run in every sign-off run and the slow ones at a release.
- Hand-off views of the frozen design and of the ECO partition with its
  top, with SDCs that stand alone (r13) and the pin plan (doc/pin_plan.rst).

Open:

- The partition's global route is not yet free of overflow against its
  reserves: the first route has 470 gcell edges over the adjusted capacity
  by 936 tracks and the last incremental route 38 by 55 (from 2,386 by
  5,564 in r04). All of it lies along the band's lower edge, against the
  15% reserve of Metal4 and Metal5, with no edge short of raw tracks and no
  router violation (r14).
- The ECO leaves the partition 0.116 ns of setup at slow, on the new
  compare. Its repair margin is held to 0.02 ns by the 2% bound.
- The kit's extra DRC rules were not run (main rules only, as a release of
  this size does). The stricter antenna deck (r08) ran by hand on the
  earlier layouts and was not repeated on these.
- Six mutants of the top survive. Each was driven at the picture edges,
  across field boundaries and with results held back, and none is killed;
  doc/testbench.rst gives the reason for each (r11).
- The ECO configurations plant no faults of their own; the ECO stage's cone
  proof and layout comparison were seen to fail by hand only.
- The top's pins are placed by the pin placer within their edges, so the
  pin plan is written again from each build; it is the plan of this
  release.
