r14: the partition rebuilt for closure
======================================

The partition was taken again from its floorplan to GDS with four changes
at commit ec60e95, then signed off: ``signoff run signoff/me_search.toml
--record`` gave SIGNOFF PASS with 30 checks passed. The RTL is that of the
freeze.

Changes
-------

- Both levels read the kit's SRAM Liberty. The router platform's copy gives
  ``max_capacitance`` in farads under a picofarad unit; sign-off mends the
  same line in its own copy, so the flow now times the banks as sign-off
  does. No other line of the two copies differs, and we found nothing in
  the kit's view that needed a change.
- The wire estimates and the flow's own extraction follow sign-off's rules:
  the kit's extraction rules, cuts of 20 ohm (22 for contacts, 4 and 2.2 on
  the top vias), and capacitance scaled by 1.12 at slow and 0.88 at fast
  into one SPEF per corner (``extract_corners`` in flow/common.tcl).
- The routing reserves on Metal2 and Metal3 (0.65 and 0.5) apply where
  pins are, in the band and the two channels, and not over the side strips
  or the banks. The strips' soft blockages reach 50 um further up, so the
  strips open into the band through an empty mouth.
- Repair aims at 0.3 ns of setup on the global routes and 0.2 ns on the
  extracted routes, for the late ECO. Nets into the banks that still exceed
  the banks' 0.6 ns slew limit get a buffer beside their bank pins, and the
  final stage now stops on any slew or capacitance violation.

Twenty worst paths
------------------

We read the twenty worst functional paths at slow on sign-off's
parasitics, before (r05) and after (this run), with the same script.

.. list-table::
   :header-rows: 1

   * - class
     - paths before
     - worst before ns
     - paths after
     - worst after ns
   * - read flops to interpolation (``u_banks.bank_data`` to ``u_interp``)
     - 17
     - 0.055
     - 11
     - 0.335
   * - column adder trees (``u_token.refine_4`` and ``pair_sum`` to ``total``)
     - 3
     - 0.135
     - 9
     - 0.328
   * - bank read to read flops, best lanes, token and pin paths
     - 0
     - \-
     - 0
     - \-

The worst read-flop path before started at a read flop whose output went
through a ``sg13g2_buf_1`` inserted for capacitance, driving 231 fF across
the band with 1.46 ns of slew. The flow had seen 0.12 ns more slack than
sign-off and so left it. With the flow's extraction equal to sign-off's,
repair now sizes such drivers. The column adder paths are the fanout of
``refine_4`` into all ten columns and a ripple carry of about fifteen
stages. They are set by the RTL's adder structure, which stays frozen.

The best lanes' worst setup slack was 0.908 ns before and is 0.95 ns after
(``u_best.best_cost[30]``), which leaves the ECO's compare room.

Congestion
----------

r04 left 2,386 gcell edges over the adjusted capacity by 5,564 tracks. A
map of the first global route put nearly all of it beside and over the
upper bank pair (y 450 to 650 um): the side strips, at up to 530 tracks
per 50 um square, and TopMetal1 over the top bank. Every wire between a
channel and the band crosses that height, and the 0.65 reserve on Metal2
held back strips where no cell has a pin.

.. list-table::
   :header-rows: 1

   * - global route of the tree's database
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - total tracks over
   * - reserves as in r04
     - 3,206
     - 153
     - 827
     - 30
     - 1,047
     - 5,263
   * - after
     - 4
     - 12
     - 471
     - 331
     - 7
     - 825

In the flow run itself the first global route had 470 edges over by 936
tracks, and the last incremental route, after the repair rounds, 38 edges
over by 55 tracks. No gcell edge is short of its raw tracks, and the
detailed router finished with no violation. What is left lies along the
band's lower edge, where wires from over the banks come down to Metal4
and Metal5, and it exceeds only the 15% reserve of those layers there.
Without that reserve the same route has 4 edges over by 8 tracks. We kept
the reserve, so global routing is not yet free of overflow.

The round-by-round log shows that the third repair round on the global
routes made setup worse (-0.244 to -0.883 ns), after which the loop stops
and the routed rounds bring it back.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (433045e)
     - r14
   * - setup at slow, flow's final stage, ns
     - 0.179
     - 0.236
   * - setup at slow, sign-off, ns
     - 0.055
     - 0.329
   * - hold at fast, sign-off, ns
     - 0.106
     - 0.094
   * - cell area, um2
     - 520,372
     - 534,250
   * - utilization, routed, %
     - 63.7
     - 65.4
   * - wire length, m
     - 2.30
     - 2.39
   * - power, mW
     - 74.3
     - 76.8
   * - router violations
     - 0
     - 0

The flow now reads 0.09 ns less setup than sign-off, where r04 read
0.12 ns more. The same timing script on the same netlist gives 0.236 ns
with the flow's SPEF and 0.328 ns with sign-off's, so the rest of the gap
is the two extractors: the router's own reads more capacitance than
sign-off's from the same rules. Repair now errs on the safe side.

A first run of this pass, without the bank-pin buffers, failed sign-off's
electrical check: three nets into the upper banks (``A_ADDR[5]`` of banks 2
and 3, ``A_DIN[38]`` and ``A_DIN[32]``) reached 0.82 ns of slew against
0.595 ns. Each had been driven from the band by a buffer that repair had
placed there, and the router took it 1.2 mm round the east strip because
TopMetal1 over bank 3 was full. ``repair_design`` on the routes did not see
them.

.. image:: img/me_search_route.png
   :width: 45%

Not checked: the kit's extra DRC rules, as before (main rules only).
