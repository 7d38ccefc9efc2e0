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

The release runs from a clean clone were still running when this record was written.
