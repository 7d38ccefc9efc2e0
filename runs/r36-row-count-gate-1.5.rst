r36: release 1.5, the row-count gate's repair on the routed top
===============================================================

The row-count gate lost counts that the encoder presented after a core
reset and before the first field started: a field of one macroblock row
was never fetched, and after a reset with field A complete the next
frame's counts went to the wrong register. The RTL repair adds one
register to ``rtl/top/me_fetch.sv`` (specification, First-field row
count). This record gives the layout that carries it, the pending rows
that now hold only their own figures, and the sign-off of release 1.5.
The partition is unchanged.

Bench
-----

Three runs of ``scripts/run_bench.sh`` cover the cases: ``one_row`` (count
1 of a field of one row taken at power-up before the field's first beat),
``one_row_reset`` (the same after a core reset, with the count presented
again) and ``complete_reset`` (a core reset with field A complete, then the
next frame's counts during the search). With the RTL before the repair::

    ERROR cycle 29993: field of one row after power-up: 0 of 3 results within 29000 cycles, 0 strip requests taken then
    ERROR cycle 38673: field of one row after a core reset: 0 of 3 results within 29000 cycles, 0 strip requests taken then
    ERROR cycle 58300: frame 1: 0 of 8 results within 44000 cycles, 0 strip requests taken then

With the repair the bench passes 18 of 18 runs (78 s). The three runs stand
in the bench script alone, because sign-off's bench takes twelve runs at
most and the ECO configurations use all twelve, so sign-off's bench,
coverage and mutants do not run them.

New run of the top, not kept
----------------------------

The repaired RTL synthesized to 21,517 cells (v1.4: 21,455) and drew a new
placement, whose stripe held 53.9% at placement. Its route failed twice:

- After the global route's repairs the incremental global route left 10
  gcell edges short of tracks; routed anew, 12 (``GRT-0232``). All lay in
  one gcell column at x = 2750 um, y = 1440 to 1700 um, horizontal Metal3
  and Metal5 at the mouth of the channel between partitions 2 and 3, one
  or two tracks over a capacity of 28 to 30.
- Let through with ``-allow_congestion`` (a scratch change, not kept), the
  detailed route ended at 0 violations, but the routed repair went the
  wrong way: round 1 342 slew or capacitance misses and setup +0.220 ns,
  round 2 192 and -7.508 ns (stripe nets at up to 2.80 ns of slew), round
  3 293 and -20.269 ns, and extraction then stopped on 1,851 faults
  (``RCX-0577``).

r34 saw the same with every placement but v1.4's, so the repair went onto
v1.4's routed top instead.

Repair on the routed top
------------------------

make rebuilds v1.4's top from the RTL before the repair
(``eco/gate_before_repair.patch`` on a copy of the gate's file). On this
machine its synthesis came out byte for byte as v1.4's, and its routed DEF
too (sha256 cbdbbf0b...); v1.4's final DEF (d1019189...) was rebuilt from
9bef0f1 as well. The current RTL is synthesized in ``build/repair``, and
``flow/me_search_eco/cone.py`` takes the changed cones into the routed
netlist, with ``u_fetch.started`` put beside ``u_fetch.complete`` first::

    CONE registers 157 changed 18 points 1 whole 10 added 49 removed 40 rewired 19 proved 18 ends

The stage ``flow/ganges_me/5_repair.tcl`` places the new cells among the
locked cells of the start and routes the touched nets again. Its first
version repaired timing alone, and the final gate stopped on three new
nets over the flow's 0.6 ns slew bound (``_15273_`` 1.13 ns,
``repair_net_2`` 0.99 ns, ``_04129_`` 0.60 ns) beside the five of v1.4.
Slew repair on the new cells' nets took them off:

.. list-table::
   :header-rows: 1

   * - flow's figures
     - v1.4 top
     - repaired, timing repair only
     - repaired, with slew repair
   * - cells added / removed
     - \-
     - 50 / 39
     - 57 / 39
   * - nets routed again
     - \-
     - 154 listed by the stage
     - 205 in sign-off's frozen check
   * - setup, slow (ns)
     - +0.033
     - +0.028
     - +0.023
   * - hold, fast (ns)
     - +0.134
     - +0.134
     - +0.134
   * - nets over the 0.6 ns slew bound
     - 5 (0.60 to 0.97 ns)
     - 8 (0.60 to 1.13 ns)
     - 5 (0.60 to 0.97 ns)

No cell of the start moved or changed, the router left 0 violations and
the routed wires 0 antenna violations. The new cells stand at x = 420 to
770 um in the stripe's west part, beside the fetch unit:

.. image:: img/ganges_me_repair.png

Equivalence of the final netlist took 9 s: EQUIVALENT against the current
RTL, NOT-EQUIVALENT (21 s) against the RTL before the repair.

Metal-only ECO on the repaired top
----------------------------------

The metal-only ECO ran on the repaired top unchanged, with the same
cluster and taps, and its final check found two wiring faults::

    Overlap net4014 Metal2 (1671.84, 1695.96)
    Loop net4014 Metal2 (1680.96, 1692.18)

The router's branch of bias bit 5 ran over the bit's old wire 30 um before
it reached its pin's box, since the scratch session holds the old wire as
special wire of the branch's own net, so the spliced branch joined the old
wire twice. The splice now cuts such a branch back to its shortest path
from the spare's pin to its first point on the old wire::

    SPLICE branch of net4014: cut back to its first point on the old wire, Metal2 (1671840, 1698900), 62 wiring lines before and 56 after

Then: 0 wiring faults, 0 router violations, 271 nets changed on Metal1 to
Metal3, 0 of 366,315 held elements differ, no cell added, removed or
moved, and the stage's timing equal before and after the ECO.

Pending rows
------------

The final gate waived every slew and capacitance violation of the top
while ``ganges_me_flow_electrical`` stood. It now reads the nets over the
flow's slew bound from the violator report and waives them only within the
row's own figures (5 nets, none over 0.97 ns), and never a capacitance
violation. The floorplan check holds ``ganges_me_floorplan_stripe_utilization``
to its 55.7%. Each was seen to fail once in a copy of the checkout on the
repaired layout, and sign-off's faults plant them again:

.. list-table::
   :header-rows: 1

   * - fault
     - message
   * - flow's slew bound 0.5 ns (``slew_bound.patch``)
     - ``final gate: 127 nets over the slew bound, worst 0.97 ns, over the pending row's 5 nets at up to 0.97 ns``
   * - 5 fF capacitance bound (``capacitance_bound.patch``)
     - ``final gate: 34208 capacitance violations``
   * - stripe row at 55.6% (``stripe_figure.patch``)
     - ``FAIL ganges_me:stripe_utilization 55.7% ... above the pending row's 55.6%``

Both rows stay open with their figures: the stripe is v1.4's placement, and
the five stripe nets are v1.4's.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of 00433c1;
its layouts equal the work tree's byte for byte (DEF; the GDS files differ
only in their structures' dates). ``ganges_me-eco2`` then failed its
mutant bar (83.3%, 25 of 30), with ``u_fetch.started is never reset``
among the survivors, and the other four passed. After ``core_config`` was
extended (see Bench), the release run in the same clone at 1752be0 gave,
on stamped layouts::

    SIGNOFF PASS me_search: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS me_search-eco: 32 passed; not applicable: rebuilt, levels
    SIGNOFF PASS ganges_me: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ganges_me-eco: 33 passed; not applicable: rebuilt
    SIGNOFF PASS ganges_me-eco2: 33 passed; not applicable: rebuilt
    PASS  frozen       5 of 5 items passed, 289 s
            note: placement: frozen.except allows 39 changes
    PASS  faults       12 of 12 items passed, 176 s

.. list-table::
   :header-rows: 1

   * - figure
     - v1.4 (r35)
     - v1.5, frozen / partition's ECO / both ECOs
   * - top setup, slow (ns)
     - +0.049
     - +0.040 / +0.040 / +0.040
   * - top hold (ns)
     - +0.075
     - +0.075 / +0.075 / +0.075
   * - flat timing setup / hold (ns)
     - +0.119 / +0.034 (frozen)
     - +0.115 / +0.038, +0.082 / +0.039, +0.082 / +0.039
   * - top power, workload (mW)
     - 236.66
     - 236.68 / 237.82 / 237.82
   * - top IR drop, VDD / VSS
     - 0.298% / 0.279%
     - 0.298% / 0.279%, 0.299% / 0.280%, 0.299% / 0.280%
   * - mutants, ``ganges_me-eco2``, all / control
     - \-
     - 86.7% (26 of 30) / 85% (17 of 20)

The worst setup path of the flat run on the frozen design is the
partitions' ``rst_n`` into a spare flop of partition 0. Own
checks on the work tree's layouts, which equal the clone's: the memory
test's paths (write +0.677 ns at slow, +0.214 ns at fast for the top),
power and IR during the first memory test (226.81 mW, VDD 0.256%, VSS
0.251%) and the strict antenna deck on the frozen top and the top after
both ECOs (0 markers).

``.ci/run`` on a clean clone of 1752be0 with an empty HOME passed 15 of 15
steps in 24 minutes, and ``make handoff`` wrote the three sets on the
release clone in 747 s.

Not finished: ``make drc-full`` on the repaired top and on the top after
both ECOs (sign-off's drc with the kit's extra rules) started on the
release clone at 02:22 and was still running after 80 minutes, when this
record landed; release 1.4's runs took 50 to 62 minutes alone. Sign-off's
own drc, with the main rules, passed on all three tops. Density was not
checked.
