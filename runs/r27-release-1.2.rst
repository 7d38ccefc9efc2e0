r27: sign-off of release 1.2 and its release runs
=================================================

Sign-off in the work tree
-------------------------

The five configurations were run on the layouts of r24 and r25 (commit
cef43a0) with ``--record``, partitions and tops side by side::

    SIGNOFF PASS me_search: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS me_search-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ganges_me-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS ganges_me-eco2: 32 passed; not applicable: rebuilt, record
    SIGNOFF FAIL ganges_me (not signed off): 28 passed; failed: drc, lvs, levels

The ``ganges_me`` run started while ``me_search`` was run again into its own
folder, which a run empties first, so the top found no partition report::

    error inside/me_search: nothing shows that this macro is clean: give its SPICE as netlist, or give its gds and sign that off first

and its power check counted the partitions as nothing (50.05 mW). Its
power was recorded again with ``--only power`` once the partition's report
stood (225.92 mW). ``make signoff`` runs the partitions before the tops, as
the release runs below did.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at slow (ns)
     - hold (ns)
     - power_mw
     - other
   * - me_search
     - 0.295
     - 0.110
     - 43.97
     - IR 0.060%
   * - me_search-eco
     - 0.134
     - 0.109
     - 44.25
     - 1.81% of cells changed
   * - ganges_me
     - 0.125
     - 0.095
     - 225.92
     - IR 0.231%
   * - ganges_me-eco
     - 0.125
     - 0.095
     - 227.05
     - IR 0.299%
   * - ganges_me-eco2
     - 0.125
     - 0.095
     - 227.05
     - frozen 0 changes on the held layers

Flat timing on sign-off's parasitics, worst over both modes and corners:

.. list-table::
   :header-rows: 1

   * - pair
     - setup (ns)
     - hold (ns)
   * - ganges_me with me_search
     - 0.296
     - 0.095
   * - ganges_me-eco with me_search-eco
     - 0.132
     - 0.095
   * - ganges_me-eco2 with me_search-eco
     - 0.132
     - 0.095

``make handoff`` in the work tree wrote all three sets (frozen, eco and
eco2). Read alone on the flow's own extraction, each stand-alone SDC times
within 0.08 ns of sign-off's slack, lower because that extraction reads
more capacitance, and the pin plan of every set equals the committed one::

    level      mode   corner     setup_ns   signoff_ns      hold_ns   signoff_ns
    me_search  func   slow        0.0609     0.133641       0.3168     0.317157    (eco2 set)
    ganges_me  func   slow        0.0900       0.1251       0.5371     0.525043    (eco2 set)
    ganges_me  shift  fast        4.3361     4.344717       0.0980     0.094631    (eco2 set)

The own checks passed in the work tree: ``check_floorplan`` (22 of 22, the
pin plan 0 differ at both levels, the spares counted apart), equivalence of
both levels and of the top's ECO, the four-state run, the scan flush of all
20 chains, ``make early`` and flow-extraction flat timing.

Release runs
------------

A clean clone of commit 6f87287 under the build cache, with an empty
build folder, was taken through ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=5``. Make rebuilt both levels to GDS, the partition's views,
the partition's ECO with its top, and the top's metal-only ECO from the
committed files, then ran each of the five configurations as a release
(every check, the release faults planted, nothing allowed to stay open),
flat timing on the frozen design, after the partition's ECO and after both,
and the own checks. Before the tops' step the clone was pulled to commit
1aa501e, which adds only the tops' rows of ``runs/signoff.csv`` and r26,
so that their record checks had rows to compare. No build input changed.
The final DEFs of the partition, the top, the ECO partition and the ECO
top came out byte for byte as in the work tree.

::

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ganges_me: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS ganges_me-eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ganges_me-eco2: 33 passed; not applicable: rebuilt

    signoff-partitions pass 1015
    signoff-tops pass 2173
    flat-timing-frozen pass 30
    flat-timing-eco pass 31
    flat-timing-eco2 pass 27
    own-checks pass 57

From the top's ECO configuration::

    PASS  frozen       15 of 15 items passed, 433 s
    PASS  faults       3 of 3 items passed, 266 s
    PASS  record       16 of 16 items passed, 0 s

Every record check passed (15 or 16 figures within 2% of
``runs/signoff.csv``), and so did each configuration's faults. The own
checks were equivalence of both levels and of the top's ECO, the four-state
run, the scan flush of every chain at both levels and the floorplan check
(22 of 22).

Not checked: the kit's extra DRC rules, which a release of over 10,000
cells leaves out, and the strict antenna deck of r08. CI was not rehearsed
on a clean clone.
