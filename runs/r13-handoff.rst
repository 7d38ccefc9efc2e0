r13: hand-off sets and stand-alone SDCs
=======================================

``make handoff`` used to copy the project's SDCs, which source
``constraints/budgets.tcl`` and the sign-off install's helper, and one
nominal SPEF for both corners. It now writes a frozen and an ECO set, each
with SPEF at the slow and fast corners and SDCs that stand alone. OpenSTA
reads each level's netlist, Liberty and SPEF at both corners with the
project's SDC and writes the constraints back out with ``write_sdc``
(``scripts/handoff_sdc.tcl``). Each result is then read alone in a fresh
session per corner and timed.

Run
---

We ran ``make -j4 handoff-frozen HANDOFF_PARASITICS=signoff`` on the layouts
that sign-off had passed (the partition's of 10:21 and the top's of 11:41 in
``build/``), with sign-off's extraction, since the final stages did not yet
write one SPEF per corner. The top's views were written with the views
script then in the tree, which landed as eb300d2. It took 1 minute 32
seconds. Both GDS files and the partition's LEF and Liberty views in
``build/handoff/frozen`` have the checksums that sign-off's reports give
for its inputs. ``timing.txt`` of the set::

    level      mode   corner     setup_ns   signoff_ns      hold_ns   signoff_ns
    me_search  func   slow        0.0553      0.05531       0.2979     0.298872
    me_search  func   fast        2.8609     2.861109       0.1060     0.105772
    me_search  shift  slow       25.9095     25.91055       0.2979     0.298872
    me_search  shift  fast       27.1721    27.171877       0.1060     0.105772
    ganges_me  func   slow        0.3190     0.318988       0.2522     0.252171
    ganges_me  func   fast        1.8820     1.879811       0.1077     0.107733
    ganges_me  shift  slow        1.7597     1.759708       0.0287     0.028671
    ganges_me  shift  fast        4.5000     4.499999       0.0803     0.080274

The run's script lacked the SPEF check and read Liberty in a longer form.
The committed script (cef63d0), run by hand on the gathered copies, wrote
the same SDCs apart from their two header lines and gave the same slack to
the last digit.

Differences
-----------

Two figures differ by more than rounding, both on port paths. Each port
delay counts from one register's clock pin. The hand-off SDC takes the
register nearest the mean arrival at both corners, and sign-off takes one
at each corner alone.

.. list-table::
   :header-rows: 1

   * - figure
     - path
     - reference register, hand-off
     - reference register, sign-off
     - arrival gap
     - slack gap
   * - partition hold, slow
     - ``win_data[15]`` to ``u_fill.input_data[15]``
     - ``u_banks.bank_data[105]``, early 1.5629 ns
     - ``u_banks.bank_data[36]``, early 1.5638 ns
     - 0.9 ps
     - 1.0 ps
   * - top setup, func, fast
     - ``req_ready`` to ``u_fetch.state[0]``
     - ``u_dual_prime.snoop_upper[22]``, late 1.2607 ns
     - ``u_fetch.req_data[44]``, late 1.2629 ns
     - 2.2 ps
     - 2.2 ps

The first attempt wrote and timed the SDCs in the router. Its slack at the
fast corner was 0.0784 ns on the partition's output ``best_valid`` against
sign-off's 0.1287, and its worst hold 27 ps below sign-off's. With an output
delay against a reference pin, the router's hold check takes that
register's late clock arrival (0.6869 ns) less 15 ps of reconvergence
credit, where OpenSTA takes the early arrival (0.6215 ns). The script now
runs in OpenSTA, which sign-off runs, and the integration notes warn of
this. The write_sdc output also named the slow library in every
``set_driving_cell``, which a fast session cannot find, so the script drops
the library name.

Checks seen to fail
-------------------

- A project SDC read as a hand-off SDC:
  ``constraints/me_search.func.sdc:1 does not stand alone: source constraints/budgets.tcl``.
- The partition's SDC with a 5.5 ns period: setup -0.6947 ns at slow, and
  ``the hand-off SDC of me_search func gives negative slack at slow``.
- The partition's netlist after a rebuild with the SPEF of the layout
  before it: ``names 131458 nets or pins that build/me_search/6_final.v
  lacks``. Before the check existed, the same pair read with warnings only
  and timed to -0.23 ns of setup.
- The ECO set before the ECO: ``handoff eco: missing build/eco/me_search/6_final.gds``
  and twelve more lines, then ``handoff eco: nothing gathered``.
- The committed pin plan with one layer changed, and a copy of the
  partition's DEF with ``tok_group`` moved by 0.96 um given to
  ``make pin-plan-eco ECO=...``: both print the differing row and fail.

Failed or not checked
---------------------

- After this run the closure pass rebuilt both levels. Against the rebuilt
  top, 687 of its 755 pins had moved, by up to 174.24 um, and 174 had
  changed layer. The partition's pins and every stripe register stayed the
  same. The committed pin plan is the signed-off layout's, so
  ``make pin-plan`` and ``make handoff-frozen`` fail until it is written
  again from the next signed-off layout.
- The default reading of the final stages' SPEF was run only on a copy of
  the rebuilt partition (15:41), which no sign-off has passed. Its netlist
  and SPEF matched, and the SDC gave 0.108 ns of setup at slow and
  0.096 ns of hold at fast.
- The ECO set was not gathered, since the ECO's files do not exist. A trial
  with the frozen partition's files standing in for the ECO's wrote the
  ECO top's views and all four SDCs, and then stopped at the pin plan
  check on the rebuilt top. Its top figures, which mixed the rebuilt top
  with the old partition views (hold -0.037 ns in shift at slow), mean
  nothing.
- Only OpenSTA and the router read the hand-off SDCs. The GDS, LEF and
  Liberty files were checked only by their checksums.

Final layouts
-------------

``make handoff`` ran again on the layouts of r14 to r16 (frozen and ECO
sets), with the flow's per-corner SPEF (the default). Each stand-alone SDC
was read alone with its netlist and SPEF in OpenSTA, beside sign-off's
figure where its report was at hand (ns):

.. list-table::
   :header-rows: 1

   * - set, level, mode, corner
     - setup
     - sign-off setup
     - hold
     - sign-off hold
   * - frozen, me_search, func, slow
     - 0.236
     - 0.329
     - 0.257
     - 0.267
   * - frozen, me_search, func, fast
     - 2.906
     - 2.925
     - 0.094
     - 0.094
   * - frozen, ganges_me, func, slow
     - 0.144
     - 0.186
     - 0.616
     - 0.597
   * - frozen, ganges_me, shift, fast
     - 4.865
     - 4.878
     - 0.108
     - 0.107
   * - eco, me_search, func, slow
     - 0.059
     - 0.116
     - 0.260
     - 0.268
   * - eco, me_search, func, fast
     - 2.899
     - 2.914
     - 0.092
     - 0.094

The setup gaps at slow (up to 0.09 ns) come from the SPEF, not from the
SDCs: the flow's own extraction reads more capacitance than sign-off's from
the same rules (r14). The ECO top's sign-off report was not at hand when
this ran, so its rows have no sign-off figure; its own figures equal the
frozen top's.
