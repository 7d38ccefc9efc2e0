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

![Routed top level](runs/img/ganges_me_route.png)

The specification is doc/spec.rst, the port contract doc/interface.rst,
the partition port budgets doc/budgets.rst, the testbench doc/testbench.rst
and the notes for chip integration doc/integration.rst.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 6.25 ns (160 MHz) | +0.055 ns partition, +0.319 ns top, +0.179 ns flat | r05, flat timing |
| hold, slow and fast corners, both modes | no negative slack | +0.106 ns partition, +0.029 ns top, +0.046 ns flat | r05, flat timing |
| ring clock and scan shift | 25 ns and 40 ns | shift setup +1.76 ns, hold +0.029 ns (top) | r05 |
| throughput | 1,280 cycles per macroblock | 1,192 (workload), 1,220 (every beat alone) | bench |
| partition cells | about 27,000 | 26,300 at C = 10 | r01, r05 |
| top cells | about 22,000 | 23,155 (126,313 with the partitions) | r05 |
| partition utilization | 62% | 60.0% at placement, 63.7% routed (cells over the core less banks and halos) | check_floorplan, r04 |
| channels between partitions | at most 30 um | 20.16 um | check_floorplan |
| outline | 2:1, at most 7 mm2 | 3739.20 x 1869.60 um, 6.991 mm2 | check_floorplan |
| static IR drop | 1.5% per rail in each level | 0.083% partition, 0.427% top | r05 |
| sign-off | SIGNOFF PASS at both levels | PASS, PASS | r05, r07 |
| ECO | under 2% of the partition's cells | not started | |

The figures come from `make signoff` on a clean clone at commit 6918970
(run r07), which rebuilt both levels from the checkout and gave the same
figures as the first passing runs (r05) recorded in runs/signoff.csv. The
RTL is that of commit 433045e.

## Test

    make ci

This runs the testbench, the sign-off front checks of both levels (lock,
design and bench, and mutants once the bench passes), the flow of both
levels at full size through detailed routing to the final database (whose
last stage stops on an unconstrained endpoint, an illegal placement, an
open supply, an unrouted net, a router violation or negative slack that
signoff/pending does not list), the early sign-off on each placed layout,
scripts/check_floorplan.py, the equivalence of each level's last netlist
with its RTL, the four-state simulation, the scan flush through every chain
and flat timing over both levels. `.ci/run` installs the Debian packages
and runs it; it took 29 minutes on a clean clone here.

`make signoff` rebuilds every level to GDS, runs `signoff run` on the
partition and then the top, and the own checks. `make handoff` gathers
each level's GDS, LEF, Liberty per corner, netlist, SPEF and SDC into
build/handoff/.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
Yosys, Verilator, KLayout, Python 3 with NumPy and pytest, and the team's
synthesis, place and route, simulation and equivalence tools, which
tools/README.rst lists with their versions and the steps they run.

## Status

Both levels pass sign-off (SIGNOFF PASS), and signoff/pending is empty.

Closed: function against the reference model in eleven testbench runs,
coverage and mutants, equivalence, crossings, timing in both modes at every
corner with extracted parasitics, port budgets, clocks, electrical rules,
placement, routing, antennas, power grid, static IR drop, DRC (the kit's
main rules) and LVS, at both levels; flat timing over both levels; the
floorplan and scan targets. The RTL is frozen at commit 433045e.

Open:

- The late ECO of the best-candidate compare has not started.
- The kit's extra DRC rules were not run. A stricter antenna deck found no
  marker on either GDS (r08), but it runs by hand only.
- Flat timing uses the router's nominal extraction, not sign-off's.
- Six mutants of the top survive; doc/testbench.rst gives the reason for
  each.
