r06: CI and the own checks from a clean clone
=============================================

We cloned the repository at commit 850aa59 into an empty folder and ran
``bash .ci/run`` there with CI set and four sign-off cores, as CI runs it.
Every step passed (``13 passed, 0 failed``), in 29 minutes:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - seconds
   * - bench (eleven runs)
     - pass
     - 44
   * - check-signoff-front (lock, design, bench and mutants, both levels)
     - pass
     - 915
   * - final-me_search (synthesis to the final gate)
     - pass
     - 477
   * - views
     - pass
     - 25
   * - final-ganges_me
     - pass
     - 122
   * - early (both placed layouts)
     - pass
     - 106
   * - check-floorplan
     - pass
     - 6
   * - equivalence (both levels' final netlists against the RTL)
     - pass
     - 26
   * - fourstate
     - pass
     - 5
   * - scanflush (4 partition chains of 835 or 836 flops, 20 top chains)
     - pass
     - 19
   * - flat-timing
     - pass
     - 15

The final gate of both levels passed, so neither routed layout has an
unconstrained endpoint, an illegal placement, an open supply, an unrouted
net, a router violation or negative slack in the flow's own timing. The
clone's GDS files came out the same size as those that r05 signed off.

Flat timing over both levels
----------------------------

``make flat-timing`` on the signed-off layouts, with the router's nominal
extraction at both corners::

    mode   corner  setup_wns  setup_tns   hold_wns   hold_tns
    func   slow       0.179      0.000      0.152      0.000
    func   fast       1.962      0.000      0.046      0.000
    shift  slow       1.359      0.000      0.129      0.000
    shift  fast       4.242      0.000      0.046      0.000

Clock arrival at the registers' clock pins, the latest at the slow corner
and the earliest at the fast one, with 5% derates:

.. list-table::
   :header-rows: 1

   * - group
     - registers
     - slow min to max ns
     - fast min to max ns
   * - top
     - 5213
     - 2.624 to 3.039
     - 1.056 to 1.162
   * - u_search0
     - 3341
     - 2.544 to 2.781
     - 0.963 to 1.054
   * - u_search3
     - 3341
     - 2.479 to 2.716
     - 0.947 to 1.037
   * - all 18,577
     -
     - 2.479 to 3.039
     - 0.946 to 1.162

The partitions' registers come 0.1 to 0.3 ns before the top's, which
flat timing absorbs with the margins above. The flat worst setup lies in a
column adder inside a partition.

Not run here: the flat run with sign-off's extracted parasitics, and the
whole sign-off on the clone (``make signoff``), which runs separately.
