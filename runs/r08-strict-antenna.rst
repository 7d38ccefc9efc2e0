r08: antennas on the GDS with a stricter deck
=============================================

Sign-off's antenna check reads the router's rules, and the kit's own
antenna deck counts a driver that only a higher metal joins, so antenna
faults on nets that cross the partition's edge can pass both. We ran a
stricter copy of the kit's deck, in which no diode is taken as joined
unless it is on the net, over both signed-off GDS files of r05, in
KLayout's batch mode. The copy is made at run time from the kit's
``antenna.drc`` by three substitutions and is not kept in the project.

.. list-table::
   :header-rows: 1

   * - GDS
     - markers
     - run time
   * - ``build/me_search/6_final.gds``
     - 0
     - 14 minutes
   * - ``build/ganges_me/6_final.gds``
     - 0
     - 40 minutes

No rule of the deck (Ant.a to Ant.i, every metal and via) reported a
marker at either level, so the 2,166 diodes beside the partitions' pins
and the repairs of both levels leave no antenna fault that the stricter
counting finds.

Not checked here: this run has no make target and does not run in CI or in
``make signoff``.
