r17: release runs of the four configurations from a clean clone
===============================================================

A clean clone of commit 3184c0a under /var/cache was built from its
committed files (``make gds-me_search``, ``views``, ``gds-ganges_me``,
``eco-layout``) and then taken through ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7``: each configuration's ``signoff
run`` was a release run, so every check ran, the faults marked for a
release were planted, and nothing could stay open. The partitions ran side
by side, then the tops, then flat timing before and after the ECO and the
own checks. The final DEF of the partition and of the ECO partition came
out byte for byte as in the work tree (r14, r16).

::

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ganges_me: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF FAIL ganges_me-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
            fail power_mw: 384.22, recorded as 76.326 (within 1.53)

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at slow ns
     - hold ns
     - record
   * - me_search
     - 0.329
     - 0.094
     - 15 of 15 within 2%
   * - me_search-eco
     - 0.116
     - 0.094
     - 16 of 16 within 2%
   * - ganges_me
     - 0.186
     - 0.107
     - 16 of 16 within 2%
   * - ganges_me-eco
     - 0.186
     - 0.107
     - 15 of 16, power 384.22 mW against 76.33 recorded

Flat timing before the ECO (``flat-timing-frozen``) gave setup 0.328 ns and
hold 0.105 ns, after it (``flat-timing-eco``) 0.115 ns and 0.105 ns, as in
r15 and r16. The own checks (equivalence, four-state, scan flush, floorplan)
passed. ``build/checks/signoff.txt`` of the clone::

    signoff-partitions pass 965
    signoff-tops fail 1793
    flat-timing-frozen pass 29
    flat-timing-eco pass 29
    own-checks pass 48

Every check of ``ganges_me-eco`` passed, drc, lvs and levels included, but
its record did not. The committed power figure (76.3 mW) came from r16's
first run of that configuration, in which sign-off did not find the ECO
partition's report and so counted none of the partitions' power. With the
report named, sign-off counts it (384.2 mW, as for the frozen top). The
row was renewed afterwards by ``signoff run signoff/ganges_me_eco.toml
--only power --record``, which read 384.224 mW, and committed. The release
run of ``ganges_me-eco`` was then repeated (below).

Not checked: the kit's extra DRC rules, which a release of over 10,000
cells leaves out.

Release run of ganges_me-eco after the renewed record
-----------------------------------------------------

The same clone, pulled to commit 66b4ad5 (which differs from 3184c0a only
in runs/ and the README, the renewed power row among them), ran
``make signoff-ganges_me_eco SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14``::

    PASS  frozen       16 of 16 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS ganges_me-eco: 32 passed; not applicable: rebuilt, faults

All four configurations have now passed a release run from a clean clone,
three at 3184c0a and ``ganges_me-eco`` at 66b4ad5, and v1.0 is tagged on
66b4ad5.
