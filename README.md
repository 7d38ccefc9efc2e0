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

![Placed top level](runs/img/ganges_me_place.png)

The specification is doc/spec.rst, the port contract doc/interface.rst and
the partition port budgets doc/budgets.rst.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at the slow corner | 6.25 ns (160 MHz) | not measured yet | |
| hold, slow and fast corners | no negative slack | not measured yet | |
| ring clock and scan shift | 25 ns and 40 ns | not measured yet | |
| throughput | 1,280 cycles per macroblock | not measured yet | |
| partition cells | about 27,000 | not measured yet | |
| top cells | about 22,000 | not measured yet | |
| partition utilization | 62% | not measured yet | |
| channels between partitions | at most 30 um | not measured yet | |
| outline | 2:1, at most 7 mm2 | not measured yet | |
| static IR drop | 1.5% per rail in each level | not measured yet | |
| ECO | under 2% of the partition's cells | not measured yet | |

## Test

    make ci

This runs the testbench, the sign-off front checks of both levels (lock,
design and bench, and mutants once the bench passes), synthesis and
placement of both levels, the early sign-off on each placed layout and
scripts/check_floorplan.py, which holds the placed layouts and the flow's
settings to the floorplan and scan targets. `.ci/run` installs the Debian
packages and runs it.

## Tools

The project needs the installed sign-off command `signoff`, OpenROAD,
Yosys, Verilator and KLayout, Python 3 with NumPy and pytest, and the team's
synthesis, place and route, simulation and equivalence tools, which
tools/README.rst lists with their versions and steps.

## Status

The design is not signed off. signoff/pending lists every open item with
its figure.

Closed: not yet.

Open: every target above.

The figures above come from commit (not yet recorded).
