r07: make signoff on a clean clone
==================================

In the clone of r06, brought to commit 6918970, we ran ``make signoff`` with
twelve sign-off cores. The clone's layouts had been built there by make
from the checkout alone (r06 and ``make gds-me_search views gds-ganges_me
handoff``), so this run rebuilt nothing and went straight to sign-off and
the own checks. It took 37 minutes::

    SIGNOFF PASS me_search: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS ganges_me: 31 passed; not applicable: frozen, rebuilt, faults
    FLAT TIMING PASS
    FOURSTATE PASS
    check_floorplan: 17 of 17 checks passed

The equivalence check proved each level's final netlist equal to its RTL
(19 s for the partition, 5 s for the top, with the partitions compared at
their pins).

The record check now compared the figures with runs/signoff.csv and
passed at both levels. Setup and hold slack, IR drop, power, cell counts
and the throughput figure came out equal to those of r05 to the last digit
shown, so the layouts that r05 signed off are what the committed flow
builds.

The scan flush shifted a pattern intact through every chain of the routed
netlists: four partition chains of 835 or 836 flops, and at the top 20
chains holding all 18,577 scan flops (16 through the partitions, three of
1,707 or 1,708 flops on ``clk`` and one of 91 on ``ring_clk``)::

    SCANFLUSH me_search pass
    FLOPS 18577 scan, 18577 on chains, 0 without scan
