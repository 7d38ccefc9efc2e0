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
dual-prime off with a `BIAS_DP` of 255. Release 1.5 repairs the top's
first-field row-count gate, which lost counts taken after a core reset
before the first field started, as a scripted stage on release 1.4's
routed top. Release 1.5.1 keeps those layouts and extends the bench.

![Routed top level](runs/img/ganges_me_route.png)

The specification is doc/spec.rst, the port contract doc/interface.rst,
the partition port budgets doc/budgets.rst, the pin plan doc/pin_plan.rst,
the testbench doc/testbench.rst, the notes for chip integration
doc/integration.rst and the figures of every release doc/releases.rst.

## Targets

The figures are release 1.5.1's, measured by sign-off unless the row says
otherwise. Its layouts are release 1.5's, and sign-off's figures come from
`make signoff SIGNOFF_FLAGS=--record` on a clean clone of 00433c1 and the
release run in that clone at 1752be0 (r36). Release 1.5.1's release run at
49765e6, on a copy of that clone whose layout stamps were unchanged, gave
the same figures but for the bench's coverage and mutants (r37). The
commits after it change documents and records. All layouts of
the release clone equal those of the work tree byte for byte (DEF). The
partitions and the partition's ECO are release 1.4's. Figures split by
slashes are those of the frozen design, after the partition's ECO and,
where a third is given, after both ECOs. Earlier releases' figures and how
to rebuild them (`git checkout 620ba60 && make signoff` for 1.4) are in
doc/releases.rst.

| target | limit | v1.5.1 | run |
|---|---|---|---|
| outline | 2:1, at most 7 mm2; release goal derived, 6.567 mm2 | 3624.00 x 1812.00 um (6.567 mm2), partition 888.48 x 1402.38 um (1.246 mm2, goal 1.270) | r33 |
| partition utilization | 62% | 61.4% at placement | check_floorplan (r34) |
| stripe utilization | planned 55% at placement | 55.7%, open (release 1.4's placement; derivation 54.4%) | check_floorplan (r36) |
| core clock, setup at the slow corner | 6.25 ns (160 MHz) | +0.141 / +0.141 ns partition, +0.040 / +0.040 / +0.040 ns top | r36 |
| hold, every mode and corner | no negative slack | +0.094 / +0.094 ns partition, +0.075 / +0.075 / +0.075 ns top | r36 |
| flat timing on sign-off's parasitics | no negative slack | setup +0.115 / +0.082 / +0.082 ns, hold +0.038 / +0.039 / +0.039 ns | r36 |
| power, workload at the typical corner | at most 67.6 mW partition, 337.6 mW top | 45.76 / 46.04 mW partition, 236.68 / 237.82 / 237.82 mW top | r36 |
| static IR drop, workload, worst rail | 1.5% per rail in each level | partition 0.133% / 0.134% (VDD); top 0.298% VDD, 0.279% VSS / 0.299%, 0.280% / 0.299%, 0.280% | r36 |
| power and static IR drop during a memory test (own check, first test's activity) | 1.5% per rail | partition 47.06 mW, VDD 0.120%, VSS 0.052%; top 226.81 mW, VDD 0.256%, VSS 0.251% | power-test (r36) |
| memory test | every address of all 20 SRAMs, March C-, two backgrounds | 5,133 clk cycles (32.08 us) from the accepted start to done; stuck-at, transition, address-decoder and idempotent coupling faults flagged in the faulty SRAM alone at both levels | make bench (r33) |
| memory test paths, frozen design (flow's extraction) | no negative slack | setup at slow: write +1.437 ns partition, +0.677 ns top, read +1.362 and +1.463 ns; hold at fast: write +0.137 and +0.214 ns, read +0.164 and +0.227 ns | test-paths (r36) |
| partition ECO | under 2% of cells | 1.99% | r33 |
| row-count gate repair | on the routed top, no cell of it moved | 57 cells added, 39 removed, 0 moved, 205 nets routed again; frozen check passes; equivalent to the current RTL, not to the RTL before it | r36 |
| top metal-only ECO | spares only, Metal1 to Metal3 | 4 spares; 271 nets changed on Metal1 to Metal3 (the change's nets and 269 nets of its area routed again), 0 of 366,315 held elements differ, equivalent to the patched RTL | r36 |
| pins | each pin's edge and order as v1.3's | 0 of 612 and 755 earlier pins differ, six new partition pins beside the token pins, 0 differ from the plan | check_floorplan, pin-plan |
| channels between partitions | at most 30 um | 20.16 um | check_floorplan |
| DRC with the kit's extra rules | no marker | sign-off's drc passes on the frozen partition (r33), the ECO partition (r34), the repaired top and the top after both ECOs (r37); the eco set's top GDS not run apart | drc-full (r33, r34, r37) |
| strict antenna deck (own count) | ratio at most 10% over the rule | 0 markers on the frozen partition and the ECO partition (r34), the repaired top and the top after both ECOs (r36) | antenna-strict (r34, r36) |
| sign-off | SIGNOFF PASS | SIGNOFF PASS with `--release` at all five: `me_search` (31 checks), `me_search-eco` (32), `ganges_me` (33), `ganges_me-eco` (33), `ganges_me-eco2` (33), record within 2% | r36, r37 |


## Test

    make ci

This runs the model's own test (`model/test_model.py`, which also writes
the `field_1080i` case anew and checks it against its checksums), the
testbench with the bank-read check, the ECO's testbench on
the patched copy, the testbench on a second copy that also takes the top's
dual-prime patch (`make eco2-bench`), the flow of both levels at full size
through detailed routing and the top's row-count gate repair to the final
database, the sign-off front checks of both levels (lock, design and
bench, and mutants), the early sign-off on each placed layout, scripts/check_floorplan.py, the
equivalence of each level's last netlist with its RTL, the four-state
simulation, the scan flush through every chain and flat timing over both
levels on the flow's per-corner extraction. The final stage of each level
stops on an unconstrained endpoint, an illegal placement, an open supply,
an unrouted net, a router violation, a capacitance violation, a spare
cell that moved, changed or went, negative slack that signoff/pending does
not list, or nets over the flow's slew bound beyond the count and slew
that the pending row states. `.ci/run` installs the Debian packages and
runs it. For release 1.5.1 it was rehearsed on a clean clone of commit
49765e6 with an empty HOME: 16 steps passed, 0 failed, in 25 minutes
(r37).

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

`make signoff` rebuilds every level to GDS (the top from its RTL before
the row-count gate's repair, then the repair stage on its routed
database), applies the partition's ECO to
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
`ganges_me`. For release 1.5 it wrote all three on the release clone in
12 minutes (r36):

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

Release 1.5.1 is signed off: `make signoff SIGNOFF_FLAGS=--release` gave
SIGNOFF PASS at all five configurations, and flat timing and the own
checks that it runs passed (r37, commit 49765e6, tag v1.5.1, on release
1.5's layouts of r36, tag v1.5). Two targets that the plan sets below
sign-off's bars stay open (below).

Closed:

- The bench's `ties` case holds lower-half ties of partition 2 at cost 0
  in two 16x8 blocks, where the two tie rules give different vectors
  (r37). It catches `ms_best.sv:245` (a bit of the ECO's tie compare),
  which survived in release 1.5's `ganges_me-eco2` draw, and the draw now
  passes at 90%.
- The model's own test writes the `field_1080i` case anew and checks it
  against its checksums, and CI runs it (`make model-test`).
- Full-deck DRC (sign-off's drc with the kit's extra rules) of the
  repaired top and of the top after both ECOs, with no marker (r37).
- The row-count gate after a core reset (r36): counts taken before the
  first field starts count for that field (specification, First-field row
  count). Three bench runs failed before the repair and pass, and
  `core_config` also runs the one-row case after a second core reset. The
  repair is a scripted stage on release 1.4's routed top, which make
  rebuilds from the RTL before it (`eco/gate_before_repair.patch`): 57
  cells added and 39 removed, no cell of the start moved (sign-off's
  frozen check), equivalent to the current RTL. A new run of the top from
  the repaired RTL overflowed after its repairs and its routed repair
  diverged, and was not kept.
- Pending rows hold only their own figures: the final gate waives at most
  the 5 nets at up to 0.97 ns that the slew row states and never a
  capacitance violation, and the floorplan check holds the stripe row to
  its 55.7%. Each was seen to fail on a planted fault, which sign-off
  plants again.
- The memory test (specification, Memory test; interface, registers
  `MBIST_CTRL` to `MBIST_FAIL2` and ports `bist_*`), reviewed before the
  RTL (design review R32 to R42 and M1 to M4), with the ring's hold on a
  new start until the last result is loaded (R32).
- Testbench runs of the memory test: fault-free memories, the four fault
  classes in a bank of each partition and in each of the top's SRAMs, the
  fault at a bank's last address read in the first ring cycle that shows
  done at eight phases (M2), starts in mid-traffic (M3), each reset alone,
  and the exact test time. `make bench` passes 18 of 18; mutants pass at
  both levels (partition control 70%, on its bar).
- Both SRAM clock pins hang on one advanced net at both levels, and the
  flow stops when they are apart (M1, seen to fail on a planted fault).
- The outline derived again (M4): 888.48 um partitions, die 6.567 mm2.
- The pin plan with the six new pins, every earlier pin's edge and order
  kept.
- The top closes: the route's last repairs take the buffer chains off the
  south scan inputs that missed setup and clip the test stages' regions
  off the pass-through fences (r34). `ganges_me` and `ganges_me-eco`
  SIGNOFF PASS, setup +0.040 ns, hold +0.075 ns with the gate's repair;
  flat timing passes before and after the partition's ECO (r36).
- The partition: `me_search` and `me_search-eco` SIGNOFF PASS, the ECO at
  1.99%.
- Power and static IR drop during a memory test at both levels (own
  check): partition 47.06 mW, top 226.81 mW, at most 0.256% per rail
  (r36).
- Full-deck DRC (sign-off's drc with the kit's extra rules) of the frozen
  and ECO partitions (r33, r34), and the strict antenna deck on both
  partitions and on the repaired tops (r36), with no marker.
- The top's metal-only ECO on the repaired top (r35, r36): the route
  stage routes the nets that lie wholly on Metal1 to Metal3 within 10 um
  of the change again with it, and the splice cuts a branch back to its
  first point on its old wire. No held element, cell or section changed;
  equivalent to the patched RTL; `ganges_me-eco2` SIGNOFF PASS; flat
  timing after both ECOs passes. The stage's comparison report
  (build/eco2/ganges_me/reports/6_final.compare.txt) names all 271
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
- The three row-count runs stand in the bench script alone, since
  sign-off's bench takes twelve runs and the ECO configurations use all
  twelve; sign-off's bench reaches the one-row case only through
  `core_config`.
- In r37's draw of the frozen top, `me_sram_64x64.sv:23` (a read enable of
  a current-buffer SRAM stuck at 1) passes every run, and sign-off's proof
  that only unused reads change stopped unfinished, so it counts as a
  survivor (86.7%, bar 85%). Release 1.5's run had set it aside.
- Earlier open items stand: the bank-read check runs in `make bench`
  only; mutant survivors with their arguments are in doc/testbench.rst.
