r22: release runs of release 1.1 from a clean clone
====================================================

A clean clone of commit 31aab2b under /var/cache, with an empty build
folder, was taken through ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=7``. Make rebuilt both levels to GDS, the partition's views,
the ECO and the ECO top from the committed files, then ran each of the four
configurations as a release (every check, the release faults planted,
nothing allowed to stay open), flat timing before and after the ECO, and
the own checks. The final DEFs of the partition, the top and the ECO
partition came out byte for byte as in the work tree of r19 to r21.

::

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ganges_me: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS ganges_me-eco: 33 passed; not applicable: rebuilt

    signoff-partitions pass 923
    signoff-tops pass 1445
    flat-timing-frozen pass 25
    flat-timing-eco pass 26
    own-checks pass 41

From the top's report::

    PASS  power        4 of 4 items passed, 340 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 204 s
    PASS  record       16 of 16 items passed, 0 s

.. list-table::
   :header-rows: 1

   * - configuration
     - power_mw
     - setup at slow ns
     - hold ns
     - record
   * - me_search
     - 44.27
     - 0.314
     - 0.114
     - 15 of 15 within 2%
   * - me_search-eco
     - 44.55
     - 0.121
     - 0.114
     - 16 of 16 within 2%
   * - ganges_me
     - 226.67
     - 0.223
     - 0.044
     - 16 of 16 within 2%
   * - ganges_me-eco
     - 227.77
     - 0.214
     - 0.044
     - 16 of 16 within 2%

Flat timing on sign-off's parasitics gave setup 0.202 ns and hold 0.044 ns
before the ECO and 0.121 ns and 0.044 ns after it, as in r20 and r21. The
four-state run, the scan flush of every chain at both levels, equivalence
and the floorplan check (20 of 20, the pin plan of both levels among them)
passed.

A second clean clone of the same commit ran ``.ci/run`` at the same time,
with sign-off's front checks on 4 cores, and passed its 14 steps in 31
minutes.

``make handoff`` in the work tree wrote both hand-off sets again. Read
alone, each stand-alone SDC times within 0.08 ns of sign-off's slack on the
flow's own extraction, which reads more capacitance than sign-off's, and
``make pin-plan`` found the table and the plan file equal to those written
from the final DEFs::

    level      mode   corner     setup_ns   signoff_ns      hold_ns   signoff_ns
    me_search  func   slow        0.2405     0.313594       0.3394     0.358223
    ganges_me  func   slow        0.1867     0.222976       0.4903     0.487349
    ganges_me  shift  fast        3.9800     3.995653       0.0362     0.043661

Not checked: the kit's extra DRC rules, which a release of over 10,000
cells leaves out, and the strict antenna deck of r08. v1.1 is tagged on
31aab2b.
