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
Both levels carry spare cells in their base layers. Two late ECOs follow
the signed-off design: the partition's best-candidate compare prefers the
smaller vector on equal cost, and a metal-only ECO of the top, on its spare
cells, lets rate control switch dual-prime off with a `BIAS_DP` of 255.

![Routed top level](runs/img/ganges_me_route.png)

The specification is doc/spec.rst, the port contract doc/interface.rst,
the partition port budgets doc/budgets.rst, the pin plan doc/pin_plan.rst,
the testbench doc/testbench.rst and the notes for chip integration
doc/integration.rst.

## Targets

Measured by sign-off unless the row says otherwise. Release 1.2's figures
come from the layouts built at commit cef43a0 (runs r24 to r27, recorded
in runs/signoff.csv) and the release runs of r27 repeated them from a clean
clone of 6f87287 (pulled to 1aa501e for the tops' record rows). Release 1.1's come from runs r19 to r22 (tag
v1.1), and v1.0's from r14 to r17 (tag v1.0). Three figures are given for
v1.2: the frozen design, after the partition's ECO, and after both ECOs
(`ganges_me-eco2`, top rows only).

| target | limit | v1.1, frozen / ECO | v1.2, frozen / partition ECO / both ECOs | run |
|---|---|---|---|---|
| power, workload run at the typical corner | 12% under v1.0: at most 67.6 mW partition and 337.6 mW top | 44.27 / 44.55 mW partition, 226.67 / 227.77 mW top | 43.97 / 44.25 mW partition, 225.92 / 227.05 / 227.05 mW top | r27 |
| core clock, setup at the slow corner | 6.25 ns (160 MHz) | +0.314 / +0.121 ns partition, +0.223 / +0.214 ns top | +0.295 / +0.134 ns partition, +0.125 / +0.125 / +0.125 ns top | r27 |
| hold, every mode and corner | no negative slack | +0.114 / +0.114 ns partition, +0.044 / +0.044 ns top | +0.110 / +0.109 ns partition, +0.095 / +0.095 / +0.095 ns top | r27 |
| flat timing over both levels, sign-off's parasitics | no negative slack | setup +0.202 / +0.121 ns, hold +0.044 / +0.044 ns | setup +0.296 / +0.132 / +0.132 ns, hold +0.095 / +0.095 / +0.095 ns | r27 |
| ring clock and scan shift | 25 ns and 40 ns | shift setup +0.522 ns (the reset's 6.25 ns bound), hold +0.044 ns (top) | shift setup +2.233 ns (the reset's bound), hold +0.095 ns (top) | r27 |
| throughput | 1,280 cycles per macroblock | 1,192 (workload) | 1,192 (workload), 1,208 (one 1080i field) | bench, r26 |
| partition cells | about 27,000 | 26,443 / 26,998 synthesized | 26,443 / 26,998 synthesized, and 440 spares | r24, r27 |
| top cells | about 22,000 | 20,839 synthesized | 20,844 synthesized (20,941 with the top's patch), and 902 spares | r24, r27 |
| partition ECO | under 2% of the partition's cells | 519 added, 1 removed: 1.97% | 476 added, 2 removed: 1.81% | r24, r27 |
| top ECO | spares only, Metal1 to Metal3 | \- | 4 spares, 16 nets, masks Metal1, Via1, Metal2, Via2, Metal3; 0 held elements differ | r25 |
| partition utilization | 62% | 60.2% at placement | 61.0% at placement, 60.2% without the spares | check_floorplan |
| channels between partitions | at most 30 um | 20.16 um | 20.16 um | check_floorplan |
| outline | 2:1, at most 7 mm2 | 3739.20 x 1869.60 um (6.991 mm2), partition 909.60 x 1360.80 um | unchanged | r27 |
| pins | v1.0's pin plan | every pin from flow/pin_plan.tsv, 0 differ | every pin from flow/pin_plan.tsv, 0 differ | check_floorplan, handoff |
| static IR drop | 1.5% per rail in each level | 0.058% partition, 0.287% top | 0.060% partition, 0.231% / 0.299% / 0.299% top | r27 |
| sign-off | SIGNOFF PASS | PASS at all four (release runs, r22) | PASS at all five as release runs from a clean clone | r27 |

The power rows count the banks as sign-off does, from the duty of each SRAM
enable, on the workload run. Its picture of 8 by 3 macroblocks puts 41% of
partition 0's search positions outside the field, where a 1080i field puts
3.7% (r26). On one 1080i field of the same content (`field_1080i`) the
flow's own estimate at the final stage gives the partition 156.83 mW
(v1.0 164.94 mW, v1.1 159.08 mW) and the top's own cells 49.92 mW (v1.0
69.63 mW, v1.1 49.82 mW). That estimate reads far more logic power than
sign-off's, so only its ratios count.

Spare cells (r24): 20 clusters of 22 cells in the partition (440 cells,
6,133 um2) and 41 in the top (902 cells, 12,572 um2), counted apart from
the function's cells in every stage's spare report and in the floorplan
check. The top's ECO used four spares of one cluster and changed the masks
Metal1, Via1, Metal2, Via2 and Metal3 alone (r25).

## Test

    make ci

This runs the testbench with the bank-read check, the ECO's testbench on
the patched copy, the testbench on a second copy that also takes the top's
dual-prime patch (`make eco2-bench`), the sign-off front checks of both
levels (lock, design and bench, and mutants), the flow of both levels at
full size through detailed routing to the final database, the early
sign-off on each placed layout, scripts/check_floorplan.py, the
equivalence of each level's last netlist with its RTL, the four-state
simulation, the scan flush through every chain and flat timing over both
levels on the flow's per-corner extraction. The final stage of each level
stops on an unconstrained endpoint, an illegal placement, an open supply,
an unrouted net, a router violation, a slew or capacitance violation, a
spare cell that moved, changed or went, or negative slack that
signoff/pending does not list. `.ci/run` installs the Debian packages and
runs it. It was not rehearsed on a clean clone for release 1.2, but each
of its steps passed in the work tree (r27).

`make power-<level> STAGE=<stage> POWER_RUN=<run>` gives the flow's own
power estimate of a stage on the activity of one bench run (SAIF from the
RTL, the workload by default, `field_1080i` for one 1080i field). It serves
to compare layouts. Its logic and flop figures are far above sign-off's,
because only register outputs carry simulated activity.

`make signoff` rebuilds every level to GDS, applies the partition's ECO to
the frozen partition's final database and the top's metal-only ECO to the
top as the ECO partition sees it, runs `signoff run` on all five
configurations (`me_search`, `ganges_me`, `me_search-eco`, `ganges_me-eco`,
`ganges_me-eco2`), flat timing on the frozen design, after the partition's
ECO and after both, on sign-off's parasitics, and the own checks.
`make signoff SIGNOFF_FLAGS=--release` makes each sign-off run a release.
`make handoff` gathers the hand-off views.

## Hand-off

`make handoff` writes build/handoff/frozen/, build/handoff/eco/ and
build/handoff/eco2/, each with one folder for `me_search` and one for
`ganges_me`:

- GDS and LEF
- Liberty at slow, typical and fast
- the final netlist
- SPEF at slow (maximum RC) and fast (minimum RC)
- SDCs for the functional and shift modes, with resolved numbers, which
  stand alone
- the pin plan and the timing of each SDC read alone beside sign-off's

Neither ECO changes a pin. The eco set replaces the partition's views and
the top's GDS and Liberty, and the eco2 set also the top's GDS, netlist,
SPEF and views. doc/integration.rst lists them and gives the top ECO's
spares, nets and masks.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
OpenSTA, Yosys, Verilator, KLayout, ImageMagick, Python 3 with NumPy and
pytest, and the team's synthesis, place and route, simulation and
equivalence tools. tools/README.rst lists them with their versions and the
steps that each runs.

## Status

Release 1.2 adds spare cells to both levels and the top's metal-only ECO,
with v1.1's pins, outlines and targets held. All five configurations pass
sign-off as release runs from a clean clone (SIGNOFF PASS, run r27), with
flat timing on the frozen design, after the partition's ECO and after both,
and the own checks, and reproduce the figures of runs/signoff.csv and the
work tree's layouts byte for byte. signoff/pending is empty. v1.2 is tagged
on 1aa501e, v1.1 on 31aab2b and v1.0 on 66b4ad5.

Closed:

- Spare cells in the base of both levels, by region of registers, with
  inputs tied, outputs free and flops on their region's clock and reset,
  held through repair, the tree and the partition's ECO (r24). The
  partition's placement utilization is 61.0% with them (62% allowed).
- The top's metal-only ECO on four spares of one cluster: no cell added,
  removed, moved or resized, fill kept, only Metal1 to Metal3 and Via1 and
  Via2 changed, 0 of 223,970 held elements differ, equivalent to the
  patched RTL, sign-off PASS as `ganges_me-eco2` with a frozen check and
  faults of its own (r25, r27).
- The dual-prime switch at `BIAS_DP` 255 on the patched tree's bench, with
  a change from 0 to 255 and back through `COMMIT` in mid-run and 254
  still a bias (r23).
- Two of the partition's surviving mutants killed by new stimuli, and the
  bank enables held to the specification's skip rule by `make bench`
  (r26).
- Power on one 1080i field of the workload's content, against v1.0 and
  v1.1 with the flow's own estimate (r26).
- The shift SDC's reset exception has the reason that holds in test mode,
  which the specification and the integration notes now require of the
  test program.
- Every v1.1 target at both levels on the new base and after both ECOs:
  timing in both modes at every corner, flat timing, the power goals, the
  pin plan (0 pins differ), outlines, channels, IR drop, the partition's
  ECO under 2% (1.81%), mutants and coverage.

Open:

- The partition's last incremental global route is more crowded than
  v1.1's, in the west strip beside the upper bank pair (35 gcell edges
  short of free tracks), and routed with no violation (r24).
- The spare flops are clocked inside their clusters (r29). The partition
  closes with them, but the top does not yet: its dual-prime clusters
  arrive up to 0.08 ns after its latest register, and its routed slew
  repair leaves 3 violations on a partition's scan outputs. The bank
  registers of the partition have no cluster in their channels (R19). A
  hold check of a change that uses a spare flop is left to that change
  (R23).
- The bank-read check runs in `make bench` only, because sign-off's design
  check refuses a bench that binds inside the design, so sign-off's draw
  still keeps the three skip-test mutants of `ms_token.sv:177`. Survivors
  with their arguments are in doc/testbench.rst.
- The 1080i case is written by make into build/cases rather than kept in
  tests/cases, because of its size (9.5 MB). Its generator settings and the
  checksums that make holds it to are kept in tests/cases/field_1080i.
- The top's setup margin fell to 0.125 ns (v1.1: 0.223 ns), on the input
  path from `req_ready`, while its hold rose to 0.095 ns. The partition's
  ECO leaves 0.134 ns of setup. The power figures rest on
  sign-off's treatment of the SRAM enables as independent (r19).
- The kit's extra DRC rules were not run (main rules only, as a release of
  this size does), and the stricter antenna deck (r08) was not repeated.
  `make drc-full` and `make antenna-strict` run them on the four GDS files,
  for well over an hour.
