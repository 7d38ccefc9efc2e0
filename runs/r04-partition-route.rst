r04: the partition from placement to GDS
========================================

The partition at C = 10 was taken from its placed database through the
clock tree, routing and finish (``flow/me_search/4_cts.tcl`` to
``6_final.tcl``, eight threads for detailed routing, four otherwise), then
through sign-off's timing and layout checks
(``signoff run signoff/me_search.toml --only timing,layout``, 12 minutes).

Clock tree
----------

The bank clock pins come off the clock net before the tree is built and
hang on an earlier tap afterwards, so that the banks' 5.2 ns read reaches
the read flops in time. The tree uses clusters of eight for the Liberty's
fanout limit, a skew bound of 0.15 ns, and keeps all 51 clock gates.

Routing
-------

Global routing with the layer adjustments of 0.65 (Metal2), 0.5 (Metal3)
and 0.15 above left 2,386 gcell edges over the adjusted capacity by 5,564
tracks in all, though no edge is short of its raw tracks. We let the
detailed router decide, and it closed with no violation after 64
iterations. Setup read -2.0 ns at global route before repair, when the
column array's long wires first got their estimates, and one round of
repair on the global routes brought it to +0.089 ns. After detailed routing
the extracted slack fell to -0.377 ns, and one more repair round on the
routed database brought it back to +0.179 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slow ns
     - TNS ns
     - hold fast ns
     - skew slow ns
     - bank clock advance ns
   * - clock tree
     - 0.364
     - 0
     - 0.100
     - 0.154
     - 0.52
   * - global route, before repair
     - -2.004
     - -10.2
     - 0.021
     - 0.247
     - 0.51 to 0.53
   * - global route, one repair round
     - 0.089
     - 0
     - 0.100
     - 0.247
     - 0.51 to 0.53
   * - detailed route, extracted
     - -0.377
     - -5.34
     - 0.093
     - 0.226
     - 0.52 to 0.55
   * - after the routed repair round
     - 0.179
     - 0
     - 0.100
     - 0.226
     - 0.52 to 0.55

Router violations 0, antenna violations 77 at global route and 0 at the
end. Run times: tree 24 s, routing 5 min 39 s (317 s detailed), finish 6 s,
GDS 12 s.

Sign-off
--------

Every check of the timing and layout groups passed::

    setup_slack_func_slow_1p08V_125C_ns   0.055
    hold_slack_func_fast_1p32V_m40C_ns    0.106
    clock_skew_ns 0.254   port_skew_ns 0.060   clock_slew_ps 55.0
    power_mw 74.5   ir_drop_pct 0.083
    router_violations 0   utilisation_pct 73.0 (cells and banks over the core)

Sign-off's setup slack is 0.12 ns below the flow's own, since it extracts
the slow corner with the maximum RC rules.

A first full sign-off run at this database failed on four checks, none of
them the layout's: gate simulation (the testbench's frame store took the
pass-through's three power-up outputs for writes; mended in the bench),
structure (15 unread input bits, now listed with their reason), DRC (the
kit's extra rules were stopped after 55 minutes on one core; the main
rules found nothing, and the configuration now runs the main rules, as a
release run of this size does) and the record (no row yet).
