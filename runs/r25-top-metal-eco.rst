r25: the top's metal-only ECO on the spare base
===============================================

``make eco2-layout`` took the dual-prime switch (r23) onto the signed-off
top as the ECO partition's views see it (``build/eco/ganges_me/6_final.def``
of r24's base), with spare cells alone and new wire on Metal1 to Metal3.

First attempt
-------------

The patch first replaced ``u_mode.dual_ok`` on its functional load, as the
RTL hunk then did (``dual_wins = dual_ok & !dual_off``). A net that loses a
pin is routed anew, so its old wire must lie on the changed layers, and on
this base that net takes a Metal4 jog of 4.2 um on its way to the load::

    PATCH cut at u_mode.dual_ok, 1 functional loads, layers Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
    Error: patch.tcl, 424 u_mode.dual_ok must be routed anew but has wire on Metal4 Via3

The load is a logic gate, not a buffer, so the cut could not move down a
buffer chain either. The net at the register's D pin (``net23109``, from the
hold buffer behind ``u_dual_prime.dual_valid``) lies on Metal1 to Metal3.
The hunk therefore moved to the register's input, ``dual_ok <= dual_valid
& !dual_off``. The register loads on ``dual_done``, after the macroblock's
bests and its ``bias_dp`` are captured, and the sequencer starts no next
macroblock's refinement before the decision, so the result at the ports
is the same. ``make eco2-bench`` passed 13 of 13 on the moved hunk
(``dual_off`` 3.8 s, mb_cycles 1192) and ``make eco2-case-frozen`` found the
frozen top failing at exactly the 6 results where the rules differ.

Result
------

::

    PATCH cut at net23109 before u_mode.dual_ok/D, layers Metal1 Metal2 Metal3 Via1 Via2
    PATCH 615 free spares in 40 clusters
    PATCH cluster at (2112.0, 1615.2) um, 1351 um of new wire estimated
    ROUTE 42292 nets held with 799532 shapes in 2 s
    FINAL router_violations 0
    HELD LAYERS Metal4 Metal5 TopMetal1 TopMetal2 TopVia1 TopVia2 Via3 Via4: 223970 elements in 42308 nets,
        0 nets differ; 16 nets changed on Metal1 Metal2 Metal3 Via1 Via2, cells added 0, removed 0, changed 0

The spares are two ``sg13g2_nand4_1``, an ``sg13g2_o21ai_1`` and an
``sg13g2_inv_2`` of cluster ``spare_u_dual_prime_5``. Each bias bit is tapped
131 to 142 um from its spare, on a branch from the bias net's Metal2 or
Metal3 piece, and the bias nets keep their Metal4 and Metal5 wire. The
router's 59 markers all lie between a branch and its own bias net's pins,
where the held wire has no net in the scratch session, and
``markers.py`` counts none of them. The whole top then checks with no
router violation, antenna, open or unrouted net. The masks that change are
Metal1, Via1, Metal2, Via2 and Metal3.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup before / after (ns)
     - hold before / after (ns)
   * - func, slow
     - 0.114 / 0.114
     - 0.538 / 0.538
   * - func, fast
     - 1.661 / 1.661
     - 0.185 / 0.185
   * - shift, slow
     - 1.434 / 1.434
     - 0.266 / 0.266
   * - shift, fast
     - 4.336 / 4.336
     - 0.098 / 0.098

These are the stage's own extraction. ``make equivalence-ganges_me_eco2``
proved the final netlist equal to the patched RTL in 11 s.

The configuration ``ganges_me-eco2`` and flat timing after both ECOs are
in r27.
