r30: the top's metal-only ECO on release 1.3's base, and release 1.3
====================================================================

Layouts of commit b61fbad (the top's ECO) on the partitions and tops of
r28, which its commits did not change. The release run is at the end.

The top's metal-only ECO
------------------------

r28 left ``make eco2-layout`` stopping at the patch::

    PATCH cut at net27291 before u_mode.dual_ok/D, layers Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    Error: patch.tcl, 380 net27291 must be routed anew but has wire on Metal4 Via3

The net at the register's D pin comes from the hold buffer ``hold29106``
and also feeds ``u_mode.split_cost[1]``'s scan input 75 um to the south,
which it reaches over Metal4. The patch routed a net that loses a pin anew,
so its old wire had to lie on Metal1 to Metal3. On v1.2's base it did
(r25); here it does not.

The patch now keeps the old net's wire and takes off only the stub that led
to the moved D pin: ``flow/ganges_me_eco/trim.py`` reads the net's wiring
in the patched DEF, finds the core that joins the pins that stay (what is
left once every element that meets the rest at one point at most has been
taken off), and removes the elements outside that core that meet the D
pin, from the pin up to the first element on a held layer. It fails if the
wire did not join every pin before the cut, if what it keeps no longer
joins the other pins, still touches the moved pin or leaves a loose piece,
or if no element on a free layer can go. The spare that takes the valid is
branched from the kept wire, as the bias bits are (r25). On this base::

    trim net27291 u_mode.dual_ok$_DFF_P_/D Metal1 1661480 1691060 1661895 1691580
    removed net27291 Metal2 ( 1661760 1691340 ) RECT ( -100 45 100 565 )
    removed net27291 Metal3 ( 1658880 1691340 ) ( 1661760 * )
    removed net27291 Metal2 ( 1661760 1691340 ) Via2_YX
    removed net27291 Metal1 ( 1661760 1691340 ) Via1_YY
    trimmed net27291 4 of 17 elements, layers Metal1 Metal2 Metal3 Via1 Via2

The stub ran on Metal1 to Metal3 alone, from the hold buffer's Metal3 to
the D pin 2.9 um east; the Metal4 run to the scan input stays.

The first route of the patch then passed its own markers, but the final
check of the whole top found 25 wiring faults on two bias nets: the branch
of ``net10458`` ended 25 nm beside the centre of its pin square (a dead end
to the checker, though its metal overlaps the old wire), and that of
``net18329`` ran 1.44 um of Metal3 over the net's own Metal3. The splice
step now lands each branch on the old wire's centre line: an end that the
router left inside its pin square, in line with the centre, is taken to
the centre, and a branch segment that lies along an old segment of its
layer is left out, since its via then meets that segment::

    SPLICE branch of net10458: end (1716025, 1745940) taken to (1716000, 1745940)
    SPLICE branch of net18329: Metal3 (1716480, 1748040) (1717920, 1748040) runs along the old wire, left out

Result (``make eco2-layout``, 22 s from the patch to the GDS)::

    PATCH 585 free spares in 22 clusters
    PATCH cluster at (1747.4, 1698.1) um, 776 um of new wire estimated
    ROUTE 44202 nets held with 987037 shapes in 1 s
    markers 54, markers_of_a_bias_net_on_its_own_pins 54, markers_counted 0
    FINAL router_violations 0 antenna_violations 0 wiring_faults 0 unrouted_nets 0
    HELD LAYERS Metal4 Metal5 TopMetal1 TopMetal2 TopVia1 TopVia2 Via3 Via4: 330596 elements in 44218 nets,
        0 nets differ; 16 nets changed on Metal1 Metal2 Metal3 Via1 Via2, cells added 0, removed 0, changed 0

The spares are two ``sg13g2_nand4_1``, an ``sg13g2_o21ai_1`` and an
``sg13g2_inv_2`` of cluster ``spare_u_dual_prime_4``; the bias bits are
tapped 45 to 72 um from their spares, and the valid 93 um. The stage's
own timing is the same before and after the patch in both modes and at
both corners (func slow setup 0.054 ns, hold at fast 0.124 ns, shift fast
hold 0.090 ns).

.. image:: img/ganges_me_eco2.png

Faults: ``tests/faults/trim_fault.py`` moved the first kept pin of the
trim list (``hold29106/X``) 50 um off its place, and the trim step failed
with ``the wire of net27291 does not join all its 3 pins before the cut``;
with Metal1 to Metal3 named as held it failed with ``no element of
net27291 leads to the cut pin alone on a free layer``.

``make equivalence-ganges_me_eco2``: EQUIVALENT (exit 0, 3 s).

The floorplan check's two new items of release 1.3 were also seen to
fail: with ``tests/faults/floorplan_plan.patch`` (stripe planned at 50%,
bank channels at twelve rows) applied in a ``git archive`` copy of 0f2875a,
on the work tree's placed DEF files, ``check_floorplan`` gave 21 of 23 and
exit 1::

    FAIL  me_search:macro_orientation  ... u_banks.g_bank\[1\].u_bank.u_sram leaves 42.42 um above
        u_banks.g_bank\[0\].u_bank.u_sram, under the 57 um of a channel; ...
    FAIL  ganges_me:stripe_utilization  54.7% of 1134856 um2 free stripe ... (planned at most 50%)

Sign-off of both ECO tops (work tree)
-------------------------------------

::

    SIGNOFF PASS ganges_me-eco: 32 passed; not applicable: rebuilt, record
    SIGNOFF PASS ganges_me-eco2: 32 passed; not applicable: rebuilt, record

Both ran with ``--record`` and wrote their rows of runs/signoff.csv:
setup 0.121 ns, hold 0.091 ns, 234.83 mW, die 6,497,290 um2, 26,339
timed endpoints. The ECO of the top changes no timing that sign-off reads
at three decimals.

Flat timing on sign-off's netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - design
     - func slow setup (ns)
     - func fast hold (ns)
     - shift fast hold (ns)
   * - after the partition's ECO (``make flat-timing-eco``)
     - 0.120
     - 0.084
     - 0.084
   * - after both ECOs (``make flat-timing-eco2``)
     - 0.120
     - 0.084
     - 0.084

Full-deck DRC and the strict antenna deck
-----------------------------------------

``make drc-full-NAME`` runs sign-off's drc with the kit's extra rules on
each GDS that the hand-off carries (``signoff/NAME_fulldrc.toml``,
``--only drc``, its own ``--out``), and ``scripts/drc_markers.py`` then
counts every marker of the kit's reports. ``make antenna-strict-NAME``
runs the strict copy of the kit's antenna deck (r08), where a ratio up to
10% over the rule's limit may stand. The tops ran on the work tree's GDS
files; KLayout's LayoutDiff found them equal to those of the release run
below (the files differ only in their time stamps), and the partitions'
DEF files are equal too.

.. list-table::
   :header-rows: 1

   * - GDS
     - sign-off's drc, extra rules
     - markers in the kit's reports
     - time
     - strict antenna deck
   * - me_search
     - PASS, 3 of 3
     - 0
     - 24 min 50 s (r28)
     - 0 markers, 489 s
   * - me_search-eco
     - PASS, 3 of 3
     - 0
     - 25 min 52 s (r28)
     - 0 markers, 581 s
   * - ganges_me
     - PASS, 3 of 3
     - 2 (M2.d, M3.d)
     - 58 min 6 s
     - 0 markers, 1,521 s
   * - ganges_me-eco2
     - PASS, 3 of 3
     - 2 (M2.d, M3.d)
     - 55 min 52 s
     - 0 markers, 1,559 s

Both tops give the same two markers, in the report of the sixth part of
the extra rules, which the top's run splits into six::

    drc-full ganges_me extra5.lyrdb M2.d 1
    drc-full ganges_me extra5.lyrdb M3.d 1
    drc-full ganges_me markers 2 in 9 reports
    drc-full ganges_me: exit 1 after 3486 s

M2.d (min. Metal2 area 0.144 um2) marks the box (2775.74, 1412.505) to
(2775.94, 1413.025), inside ``u_search3``; M3.d (min. Metal3 area 0.144
um2) the box (2667.76, 23.42) to (2668.465, 23.62), inside ``u_search2``.
A probe of the top's GDS with KLayout found each to be a wire of the
partition cell that two via cells overlap; merged with their Metal2 or
Metal3, the shapes measure 0.1449 and 0.1529 um2, over the limit. The
partition cell is the same in all four instances, and the other three,
like the partition's own full-deck runs, give no marker at these shapes.
The markers are listed in the README with their rule and reason and were
not fixed: a fix would change the signed-off partition.

Release run from a clean clone
------------------------------

``git clone`` of commit 3f75c3c, build/ a link to an empty folder, and
``make signoff SIGNOFF_FLAGS=--release`` (50 min 45 s)::

    signoff-partitions pass 804
    signoff-tops pass 1505
    flat-timing-frozen pass 21
    flat-timing-eco pass 19
    flat-timing-eco2 pass 17
    own-checks pass 35

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ganges_me: 32 passed; not applicable: frozen, rebuilt
    SIGNOFF PASS ganges_me-eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ganges_me-eco2: 33 passed; not applicable: rebuilt

Every configuration's ``record`` check compared its figures with
runs/signoff.csv and passed. The layouts' DEF files equal the work tree's.

.. list-table::
   :header-rows: 1

   * - configuration
     - setup (ns)
     - hold (ns)
     - power (mW)
     - other
   * - me_search
     - 0.316
     - 0.103
     - 44.96
     - die 1.233 mm2, 26,443 cells synthesized
   * - me_search-eco
     - 0.136
     - 0.102
     - 45.22
     - 1.99% of cells changed
   * - ganges_me
     - 0.121
     - 0.091
     - 233.77
     - die 6.497 mm2
   * - ganges_me-eco
     - 0.121
     - 0.091
     - 234.83
     -
   * - ganges_me-eco2
     - 0.121
     - 0.091
     - 234.83
     - 20,961 cells synthesized (20,889 frozen)

Static IR drop, worst rail (VDD), against 1.5% a rail: me_search 0.064%
(0.772 mV), me_search-eco 0.066%, ganges_me 0.300% (3.60 mV), both ECO tops
0.300%.

Flat timing on sign-off's netlists and parasitics, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - design
     - func slow setup
     - func fast hold
     - shift slow setup
     - shift fast hold
   * - frozen
     - 0.120
     - 0.084
     - 0.582
     - 0.084
   * - after the partition's ECO
     - 0.120
     - 0.084
     - 0.476
     - 0.084
   * - after both ECOs
     - 0.120
     - 0.084
     - 0.476
     - 0.084

Own checks: equivalence EQUIVALENT for ``me_search`` (13 s),
``ganges_me`` (3 s) and the top after its ECO (3 s); four-state run PASS
from all zeros and from unknowns; scan flush PASS on all 20 chains of the
top; ``check_floorplan`` 23 of 23.

Hand-off and CI
---------------

``make handoff`` on the release run's clone wrote the three sets
(frozen, eco, eco2) in 11 min 33 s, each with its SHA256SUMS, sources
and timing table. The eco2 set's timing of each hand-off SDC read alone,
on the flow's extraction, beside sign-off's (ns)::

    level      mode   corner     setup_ns   signoff_ns      hold_ns   signoff_ns
    me_search  func   slow        0.0540     0.135864       0.3024     0.305146
    me_search  func   fast        2.8487     2.859432       0.1004     0.102167
    ganges_me  func   slow        0.0542     0.120572       0.5477     0.546128
    ganges_me  func   fast        1.7174     1.722575       0.1239     0.129965
    ganges_me  shift  fast        4.3249     4.337617       0.0901     0.090568

``.ci/run`` on another clean clone of 3f75c3c, with an empty HOME, passed
15 steps and failed none, in 16 min 60 s::

    check-signoff-front: pass in 343 s
    final-me_search: pass in 245 s
    final-ganges_me: pass in 231 s
    15 passed, 0 failed
