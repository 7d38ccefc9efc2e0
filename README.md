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
Both levels carry spare cells in their base layers. Release 1.4 adds a
built-in self-test of all 20 SRAMs through their test port: March C- with
a solid and a checkerboard background over every address, one controller
in each partition and a stage beside each of the top's SRAM pairs,
started and read over the register ring (registers `MBIST_CTRL` to
`MBIST_FAIL2`). Two late ECOs follow the frozen design: the partition's
best-candidate compare prefers the smaller vector on equal cost, and a
metal-only ECO of the top, on its spare cells, lets rate control switch
dual-prime off with a `BIAS_DP` of 255.

![Routed top level](runs/img/ganges_me_route.png)

The specification is doc/spec.rst, the port contract doc/interface.rst,
the partition port budgets doc/budgets.rst, the pin plan doc/pin_plan.rst,
the testbench doc/testbench.rst, the notes for chip integration
doc/integration.rst and the figures of every release doc/releases.rst.

## Targets

The figures are release 1.4's, measured by sign-off unless the row says
otherwise. The partitions, the frozen top and the partition's ECO are the
layouts of commit f2bf47d (r34); the top's metal-only ECO is that of
a501c37, whose layouts of the other four equal f2bf47d's byte for byte.
Sign-off's figures come from `make signoff SIGNOFF_FLAGS=--record` on a
clean clone of a501c37 and the release run in that clone at 620ba60, which
adds only the ECO's figures to runs/signoff.csv (r35). The commits after it
change documents and records. Figures split by slashes are those of the
frozen design, after the partition's ECO and, where a third is given,
after both ECOs. Release 1.3's figures
and how to rebuild it (`git checkout 3f75c3c && make signoff`) are in
doc/releases.rst.

| target | limit | v1.4 | run |
|---|---|---|---|
| outline | 2:1, at most 7 mm2; release goal derived, 6.567 mm2 | 3624.00 x 1812.00 um (6.567 mm2), partition 888.48 x 1402.38 um (1.246 mm2, goal 1.270) | r33 |
| partition utilization | 62% | 61.4% at placement | check_floorplan (r34) |
| stripe utilization | planned 55% at placement | 55.7%, open (derivation 54.4%) | check_floorplan (r34) |
| core clock, setup at the slow corner | 6.25 ns (160 MHz) | +0.141 / +0.141 ns partition, +0.049 / +0.049 / +0.049 ns top | r34, r35 |
| hold, every mode and corner | no negative slack | +0.094 / +0.094 ns partition, +0.075 / +0.075 / +0.075 ns top | r34, r35 |
| flat timing on sign-off's parasitics | no negative slack | setup +0.119 / +0.086 / +0.086 ns, hold +0.034 / +0.035 / +0.035 ns | r35 |
| power, workload at the typical corner | at most 67.6 mW partition, 337.6 mW top | 45.76 / 46.04 mW partition, 236.66 / 237.79 / 237.80 mW top | r34, r35 |
| static IR drop, workload, worst rail | 1.5% per rail in each level | partition 0.133% / 0.134% (VDD); top 0.298% VDD, 0.279% VSS / 0.299%, 0.280% / 0.299%, 0.280% | r33, r34, r35 |
| power and static IR drop during a memory test (own check, first test's activity) | 1.5% per rail | partition 47.06 mW, VDD 0.120%, VSS 0.052%; top 226.79 mW, VDD 0.256%, VSS 0.251% | power-test (r33, r34) |
| memory test | every address of all 20 SRAMs, March C-, two backgrounds | 5,133 clk cycles (32.08 us) from the accepted start to done; stuck-at, transition, address-decoder and idempotent coupling faults flagged in the faulty SRAM alone at both levels | make bench (r33) |
| memory test paths, frozen design (flow's extraction) | no negative slack | setup at slow: write +1.437 ns partition, +0.679 ns top, read +1.362 and +1.465 ns; hold at fast: write +0.137 and +0.214 ns, read +0.164 and +0.227 ns | test-paths (r34) |
| partition ECO | under 2% of cells | 1.99% | r33 |
| top metal-only ECO | spares only, Metal1 to Metal3 | 4 spares; 272 nets changed on Metal1 to Metal3 (the change's nets and 269 nets of its area routed again), 0 of 365,642 held elements differ, equivalent to the patched RTL | r35 |
| pins | each pin's edge and order as v1.3's | 0 of 612 and 755 earlier pins differ, six new partition pins beside the token pins, 0 differ from the plan | check_floorplan, pin-plan |
| channels between partitions | at most 30 um | 20.16 um | check_floorplan |
| DRC with the kit's extra rules | no marker | sign-off's drc passes on the frozen partition (r33), the ECO partition and the top (r34) and the top after both ECOs (r35); the eco set's top GDS not run apart | drc-full |
| strict antenna deck (own count) | ratio at most 10% over the rule | 0 markers on the frozen partition, the ECO partition, the top and the top after both ECOs | antenna-strict (r34, r35) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` at all five: `me_search` (31 checks), `me_search-eco` (32), `ganges_me` (32), `ganges_me-eco` (33), `ganges_me-eco2` (33), record within 2% | r35 |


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
runs it. For release 1.4 it was rehearsed on a clean clone of commit
d6bb2c9 with an empty HOME: 15 steps passed, 0 failed, in 20 minutes
(r35); the commits after it change only documents and records.

Own checks outside `make ci`: `make drc-full` (sign-off's drc with the
kit's extra rules), `make antenna-strict` (the kit's antenna deck with a
diode counted only on its own net), `make power-test-<level>` (power and
static IR drop on a memory test's activity) and `make test-paths` (the
memory test's worst write and read paths).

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
`ganges_me`. For release 1.4 it wrote all three on the release clone in
11 minutes (r35):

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

Release 1.4 is signed off: `make signoff SIGNOFF_FLAGS=--release` on a
clean clone gave SIGNOFF PASS at all five configurations, flat timing
passed three times and every own check passed (r35, commit 620ba60, tag
v1.4). Two targets that the plan sets below sign-off's bars stay open
(below).

Closed:

- The memory test (specification, Memory test; interface, registers
  `MBIST_CTRL` to `MBIST_FAIL2` and ports `bist_*`), reviewed before the
  RTL (design review R32 to R42 and M1 to M4), with the ring's hold on a
  new start until the last result is loaded (R32).
- Testbench runs of the memory test: fault-free memories, the four fault
  classes in a bank of each partition and in each of the top's SRAMs, the
  fault at a bank's last address read in the first ring cycle that shows
  done at eight phases (M2), starts in mid-traffic (M3), each reset alone,
  and the exact test time. `make bench` passes 15 of 15; mutants pass at
  both levels (partition control 70%, on its bar).
- Both SRAM clock pins hang on one advanced net at both levels, and the
  flow stops when they are apart (M1, seen to fail on a planted fault).
- The outline derived again (M4): 888.48 um partitions, die 6.567 mm2.
- The pin plan with the six new pins, every earlier pin's edge and order
  kept.
- The top closes: the route's last repairs take the buffer chains off the
  south scan inputs that missed setup and clip the test stages' regions
  off the pass-through fences (r34). `ganges_me` and `ganges_me-eco`
  SIGNOFF PASS, setup +0.049 ns, hold +0.075 ns; flat timing passes
  before and after the partition's ECO.
- The partition: `me_search` and `me_search-eco` SIGNOFF PASS, the ECO at
  1.99%.
- Power and static IR drop during a memory test at both levels (own
  check): partition 47.06 mW, top 226.79 mW, at most 0.256% per rail.
- Full-deck DRC (sign-off's drc with the kit's extra rules) of the frozen
  and ECO partitions, of the top and of the top after both ECOs, and the
  strict antenna deck on all four, with no marker.
- The top's metal-only ECO on release 1.4's base (r35): Metal3 around the
  spare cluster is 60 to 88% used, so the route stage now routes the nets
  that lie wholly on Metal1 to Metal3 within 10 um of the change again
  with it. No held element, cell or section changed; equivalent to the
  patched RTL; `ganges_me-eco2` SIGNOFF PASS; flat timing after both ECOs
  passes. The stage's comparison report
  (build/eco2/ganges_me/reports/6_final.compare.txt) names all 272
  changed nets.

Open (signoff/pending lists the first two):

- The stripe holds 55.7% at placement against the planned 55%; a
  placement at 54.3% was not kept for its timing, and the next candidate
  outline (6.602 mm2) was not tried.
- Five stripe nets end between 0.60 and 0.97 ns of slew against the
  flow's own 0.6 ns bound (Liberty 2.5 ns): the router detoured each one
  by 1 to 2 mm at the mouth of the channel between partitions 2 and 3.
- The antenna diodes of the partitions' south inputs stand above their
  north edge, so those nets climb a channel; the route's last repairs
  mend only the paths that missed setup (r34).
- Full-deck DRC of the eco set's top GDS was not run apart (it differs
  from the frozen top's only inside the partition, which the top's drc
  takes as a black box), and the tops' full-deck runs did not check
  density.
- Earlier open items stand: the bank-read check runs in `make bench`
  only; mutant survivors with their arguments are in doc/testbench.rst.
