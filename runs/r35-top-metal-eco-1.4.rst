r35: release 1.4, the top's metal-only ECO on the new base
===========================================================

In r34 the top's metal-only ECO had no layout: the router's scratch
session left markers on changed nets with every cluster and setting
tried. This record gives the cause found, the change to the route stage,
the ECO's layout and checks, and the release runs of all five sign-off
configurations. The partitions, the frozen top and the partition's ECO are
those of r33 and r34; their final DEFs came out byte for byte the same.

Cause
-----

The scratch route (``flow/ganges_me_eco/route.tcl``) holds every net that
the change does not touch as special wire and routes the new gates' nets
and nine branches, from the spares of ``spare_u_dual_prime_4`` at
(1747.0, 1706.4) um to taps on the eight bias nets and the valid's net 47
to 99 um away. Three things were read from the layout:

- Metal3, the horizontal layer that a branch needs to go east, is 60 to
  88% used in each 25 um tile of the stripe rows from y = 1575 to 1725 um
  (Metal2, vertical: 20 to 58%). Of the 333 Metal3 tracks from y = 1620 to
  1760 um, one is free across x = 1690 to 1725 um, between the taps and
  the cluster, and none in 10 um wide bands of that span below
  y = 1731 um.
- The branches therefore detoured: in r34's stage they came out 320 to
  410 um long for taps 47 to 80 um away, west to x = 1600 um and north to
  y = 1757 um around the crowded rows, and two of them overlapped on
  Metal2 at (1672.3, 1680.3 to 1682.6) um in every variant below.
- The global route gives no guide to a net that holds special wire, and
  each branch net holds its bias net's old wire: its guide file listed the
  six new and tie nets alone. With the old wire held under a net of its own,
  all 15 nets got guides but four branch pins had no access point, and
  with the guides kept and the wire moved back to the branch before the
  detailed route, the DEF came out byte for byte as without guides.

Scratch variants
----------------

Each ran the route stage's session on the patched layout of the same
cluster, four threads, 8 to 36 s; markers counted as the stage counts them
(those of a bias net on its own pins left out):

.. list-table::
   :header-rows: 1

   * - variant
     - markers on changed nets
   * - r34's stage, Metal2 and Metal3
     - 2 (the Spacing by net3301, a Short with ``eco_dual_on``)
   * - Metal1 to Metal3
     - 1 (the Spacing)
   * - each branch's pin the whole straight piece of old wire
     - 5
   * - ``finish_route`` after the route; higher effort; a 300 s time limit
     - the same 2, each with r34's DEF
   * - bias bit 5's pin kept 3, 6 or 10 um from r34's, Metal2 and Metal3
     - 5, 5, 2
   * - the same on Metal1 to Metal3, and 10 um from r34's and 4 or 8 um
       from the second place
     - 3, 3, 1, 3, 3
   * - the old wire kept by the bias net, the pin's piece by the branch
     - stopped: a pin without access point
   * - each branch to the tapped load pin in place of a pin on the wire
     - 11
   * - the second cluster (``spare_u_fill_2``), Metal1 to Metal3
     - 18
   * - signal nets wholly on Metal1 to Metal3 within 0 um of the change's
       pins routed again with it (178 nets), Metal1 to Metal3
     - 1 (a Metal1 Spacing by VDD)
   * - the same within 10 um (269 nets)
     - 0
   * - the same within 25 um (439 nets)
     - 0
   * - within 10 um, Metal2 and Metal3 alone
     - 1

Change
------

The route stage now frees every signal net whose wire lies wholly on
Metal1 to Metal3 and inside the box of the change's pins grown by 10 um
(``ECO2_FREE_MARGIN``): no clock net, no net with a port. Their masks are
the change's own and their pins are those of cells that stay, so the
change still touches Metal1 to Metal3 and Via1 and Via2 alone. The route
runs on Metal1 to Metal3, and the global route may end a track short at the
cluster, which the detailed route's markers judge. The splice takes the
freed nets' whole wire from the scratch layout.

The splice used to take a branch's last end to its pin's centre. Three
branches ended beside the old wire's path, two on a patch and one 5 nm off
the router's track, and moving their ends cut them off their own vias: the
final check found 156 wiring faults on those three nets. A branch now
keeps the router's wire, and where none of its points in the pin's box
lies on the old wire's path, a joint to the nearest point of that path is
added (210 nm on Metal3 for ``net4009``, 465 nm on Metal2 for
``u_mode.bias_dp[1]`` and ``[2]``, each inside the old wire's metal).

Layout
------

``make eco2-layout`` in the work tree (commit a501c37)::

    ROUTE change's area (1660.780, 1626.220) (1776.550, 1731.680) um
    ROUTE 269 nets freed inside the change's area
    MARKERS 76: 76 of a bias net on its own pins, 0 counted
    SPLICE 7 nets routed anew, 9 branched, 269 freed nets routed again
    FINAL router_violations 0 antenna_violations 0 wiring_faults 0 unrouted_nets 0
    held_elements_start 365642  nets_differing_on_held_layers 0  nets_changed 272
    layers_changed Metal1 Metal2 Metal3 Via1 Via2
    cells_added 0  cells_removed 0  cells_changed 0  sections_changed none

The branches are 61 to 148 um long and the new gates' nets 19 to 150 um.
The stage's own timing is the same before and after (func slow setup
+0.033 ns, func fast hold +0.134 ns, shift fast hold +0.056 ns).
``make equivalence-ganges_me_eco2``: EQUIVALENT. The release clone's final
DEF equals the work tree's (sha256 2fc887b6...).

.. image:: img/ganges_me_eco2.png

Sign-off
--------

A clean clone of a501c37 ran ``make signoff SIGNOFF_FLAGS=--record``. Its
layout steps and the partitions' sign-off passed; the tops' sign-off
stopped when the machine's disk filled, and ran again in the same clone as
``make signoff-tops SIGNOFF_FLAGS=--record`` (26 minutes)::

    SIGNOFF PASS me_search: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS me_search-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ganges_me: 31 passed; not applicable: frozen, rebuilt, record
    SIGNOFF PASS ganges_me-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS ganges_me-eco2: 32 passed; not applicable: rebuilt, record

Only ``ganges_me-eco2``'s twelve figures were new in runs/signoff.csv; the
others equalled the committed ones. With them committed (620ba60), the same
clone ran ``make signoff SIGNOFF_FLAGS=--release`` (the layout steps found
their inputs unchanged)::

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ganges_me: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS ganges_me-eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ganges_me-eco2: 33 passed; not applicable: rebuilt

    gds-me_search pass, views pass, gds-ganges_me pass, eco-layout pass, eco2-layout pass,
    signoff-partitions pass (753 s), signoff-tops pass (1480 s), flat-timing-frozen pass,
    flat-timing-eco pass, flat-timing-eco2 pass, own-checks pass

Figures of ``ganges_me-eco2``::

    setup_slack_ns=0.048616 hold_slack_ns=0.074582 power_mw=237.8 wire_length_um=5.0549e+06
    ir: 0.29875 % (at most 1.5), 3.58 mV at clkbuf_15_8_0_clk; 0.27967 % VSS

Flat timing on sign-off's parasitics, worst of both modes (ns)::

    frozen           setup +0.119 (func, slow)  hold +0.034 (fast)
    partition's ECO  setup +0.086 (func, slow)  hold +0.035 (fast)
    both ECOs        setup +0.086 (func, slow)  hold +0.035 (fast)

A first sign-off of ``ganges_me-eco2`` in the work tree, before the record,
failed ``levels`` (the work tree's ``me_search-eco`` report was a FAIL,
with power, ir and goals in error) and ``record`` (no figures yet), and read the partitions at
their SRAMs' power alone (53.62 mW); the clean clone's runs above are the
figures.

Full-deck DRC and antenna
-------------------------

On the release clone's GDS of the top after both ECOs:

- ``make drc-full-ganges_me_eco2``: sign-off's drc with the kit's extra
  rules, PASS (862 rules, 0 shapes missing, 0 cells differ) in 2,966 s.
  Its notes: the partitions and the SRAMs are black boxes, and density was
  not checked.
- ``make antenna-strict-ganges_me_eco2``: 0 markers, in 1,325 s.

Hand-off
--------

``make handoff`` on the release clone wrote the frozen, eco and eco2 sets
in 648 s. The eco2 set's top timing, each SDC read alone beside
sign-off's (ns)::

    mode   corner  setup  sign-off  hold    sign-off
    func   slow    0.0157 0.048616  0.3759  0.351678
    func   fast    1.6615 1.666641  0.1342  0.137955
    shift  slow    0.7789 0.787677  0.2541  0.309618
    shift  fast    3.8971 3.885662  0.0562  0.074582

CI
--

``.ci/run`` on a clean clone of d6bb2c9, started with HOME naming a folder
that does not exist (the script makes an empty one of its own): 15 passed, 0 failed, in
1,194 s. A first attempt with the whole environment cleared stopped at
``bench`` (``PDK_ROOT`` unset) and was not counted.

Not run
-------

Full-deck DRC of the eco set's top GDS apart (it differs from the frozen
top's only inside the partition), and a density check of either top.
