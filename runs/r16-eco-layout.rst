r16: the late ECO on the signed-off partition
=============================================

The ECO of requirement 8 (on equal cost the smaller ``|vx| + |vy|`` wins,
r09) was applied by ``make eco-layout`` to the signed-off partition database
of r14 (``build/me_search/6_final.odb``), and both configurations after it
were signed off: ``signoff run signoff/me_search_eco.toml --record`` and
``signoff run signoff/ganges_me_eco.toml --record``. The frozen RTL, model
and scripts are unchanged; the patches in eco/ act on a copy.

The patch
---------

``eco/ms_best.patch`` adds the vector size of the candidate and of each
lane's best to ``rtl/search/ms_best.sv`` and lets a candidate of equal cost
and smaller size replace the best. No register is added or removed.
Synthesis of the patched RTL gives 26,761 cells (26,300 frozen). Of the 94
``u_best.best_*`` registers only the 42 of ``best_x`` and ``best_y`` change
their next state, since loading an equal cost leaves ``best_cost`` and
``best_ok`` as they were.

Taking the new cones whole would have changed about 1,000 cells (3.8%).
``flow/me_search_eco/cone.py`` instead finds, for each lane, the net of the
new netlist that can stand in for the old load enable of the vector
registers, copies the shared enable gates so that the cost registers keep
their old logic, and proves the patched netlist equal to the new one by
decision diagrams before it writes the edit (409 new cells, 5 inverters
removed, 84 pins rewired). The stage then places the new cells by
incremental global placement with every start cell locked, repairs timing
at the first of the setup margins 0.10, 0.05 and 0.02 ns that stays within
2% of the synthesized cells (0.02 ns, 491 cells changed), routes
incrementally, repairs antennas, fills, and streams the GDS. The views are
written one corner a session and the top's GDS again with the new
partition.

What sign-off's frozen check saw
--------------------------------

::

    frozen   pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes
             placement: frozen.except allows 5 changes
    goals    eco_cells_changed_fraction 0.018669 (at most 0.02)
             die_area_um2 1.2378e+06 (at most 1.238e+06)
    figures  cells_added 486  cells_removed 5  cells_resized 0  cells_moved 0  nets_rerouted 1140
    equiv    3341 of 3341 registers' next states proved equal to the synthesised netlist
    SIGNOFF PASS me_search-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The five removed cells are repair inverters that carried the old enables of
the vector registers; each is listed under ``except`` with that reason.
Equivalence proves the ECO netlist equal to the patched RTL's netlist, and
the rtl check compares it with the patched RTL itself.

Timing before and after
-----------------------

Sign-off, functional mode (shift has over 26 ns of setup at every corner,
and the same hold as functional):

.. list-table::
   :header-rows: 1

   * - corner
     - setup before ns
     - setup after ns
     - hold before ns
     - hold after ns
   * - slow
     - 0.329
     - 0.116
     - 0.267
     - 0.268
   * - typical
     - 2.442
     - 2.441
     - 0.153
     - 0.153
   * - fast
     - 3.522
     - 3.522
     - 0.094
     - 0.094

The worst setup after the ECO is on the new compare into the vector
registers (``u_best.candidate_y[0]`` to ``u_best.best_y[11]``), at 0.116 ns. The repair margin was held to 0.02 ns by the 2%
bound: at 0.05 ns the stage changed 589 cells and at 0.10 ns 629.

The top after the ECO
---------------------

The top keeps its database. Only its GDS is streamed again with the ECO
partition's GDS, and its DEF is written again against the ECO partition's
abstract, because sign-off refuses a frozen start that is the final DEF
itself. Its frozen check passed all 16 items with no cell or net changed.
Its first full run (``signoff run signoff/ganges_me_eco.toml --record``)
failed one item, LVS ``inside/me_search``: the partition is the same macro
name as the frozen one, so sign-off looked for the frozen partition's
report, whose GDS differs. ``[[macro]]`` now names the ECO partition's own
report, and ``--only lvs,levels`` then passed both checks::

    PASS  lvs     11 of 11 items passed
          note: black boxes, not checked inside: me_search (passed in build/signoff/me_search-eco/report.json)
    PASS  levels  1 of 1 items passed

Flat timing after the ECO (``make flat-timing-eco``, sign-off's netlists and
per-corner SPEF of ``ganges_me-eco`` and ``me_search-eco``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup before ns
     - setup after ns
     - hold before ns
     - hold after ns
   * - func, slow
     - 0.328
     - 0.115
     - 0.285
     - 0.285
   * - func, fast
     - 1.904
     - 1.903
     - 0.105
     - 0.105
   * - shift, slow
     - 1.334
     - 1.279
     - 0.285
     - 0.285
   * - shift, fast
     - 4.311
     - 4.294
     - 0.105
     - 0.105

The first flat run after the ECO stopped on four drivers without
parasitics: ``eco_cell_288``, an inverter of the patch whose output nothing
reads, one in each instance. The sweep of dead gates left it, and
sign-off's structure check does not report an unread output. Flat timing
now counts such a driver as an open output, as it does outputs with no net.
The inverter stays in the ECO netlist and in the count of added cells.

.. image:: img/me_search_eco.png
   :width: 45%

The picture is the routed ECO partition with the 486 added cells circled,
next to the best-candidate unit at the top of the band.

Not checked
-----------

- The kit's extra DRC rules (main rules only, as for the frozen design).
- The ECO configurations plant no faults of their own. The cone proof and
  the layout comparison of the stage were seen to fail once each by hand (a
  wrong patch, a start cell moved by one site, a run at 530 changed cells),
  but that is not in a configuration.
- One added inverter (``eco_cell_288``) drives nothing, so it serves no
  function. Removing it needs another ECO round and sign-off.
- The ``except`` list names the five removed inverters of this start. A
  rebuild of the frozen partition that changes them makes the frozen check
  fail until the list is written again from ``reports/3_patch.txt``.
