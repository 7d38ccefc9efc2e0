r28: release 1.3's outline
==========================

Release 1.3 takes the die from 3739.20 x 1869.60 um (6.991 mm2) to at most
6.5 mm2, still 2:1 (specification, Outline). The width sets the die, so
each partition has 883.68 um where it had 909.60, and the top's west, east
and north margins go from 20.16 to 4.80 um. The partition keeps its area
(1.233 mm2 against 1.238) and grows from 1360.80 to 1394.82 um in height.

Partition width
---------------

The first attempt shrank the partition with the bank stack of v1.2 (two
face-to-face pairs). Placement ran in scratch folders at four widths, from
the same netlist, and each took the trial global route that the placement
stage runs:

.. list-table::
   :header-rows: 1

   * - partition width (um)
     - side strip to the banks (um)
     - gcell edges short after placement
     - worst gcell
   * - 909.60 (v1.2)
     - 59.5
     - 10
     - 169%, west strip
   * - 903.84
     - 56.6
     - 290
     - 168%
   * - 897.12
     - 53.3
     - 792
     - 242%
   * - 890.40
     - 49.9
     - 1,378
     - 313%
   * - 883.68
     - 46.6
     - 1,745
     - 291%, over the top bank

At 883.68 um detailed routing ended with 4,364 violations, most of them on
TopMetal1 and Metal5 over the top bank::

    Violations left: 2131 Metal Spacing on TopMetal1, 947 Short on Metal5, 512 Short on TopMetal1, ...

The congestion report put the overflow in vertical gcells of capacity 0 to
2 over the top bank, where only TopMetal1 runs north. Every bank's read
data, write data and address (about 140 wires) must reach the band
through the side strips or over the banks, and with pairs the channel of
the upper pair lies under the top bank, so all four banks' wires cross its
level. The strips lost a fifth of their tracks, and the rest of the load
went onto TopMetal1.

The second attempt turns all four banks to MX, each facing north into an
eight-row channel under the next bank, and the top bank into the band. The
widest cut then carries three banks' wires. At 883.68 um the trial route
after placement left 128 gcell edges short (up to 159%), and the partition
routed with no violation.

Partition clock tree
--------------------

With the new stack the partition's tree came out with 20 levels and 1,176
buffers where v1.2 had 10 and 806, and 2.33 ns of mean insertion delay at
the slow corner where v1.2 had 1.62. The trunk to the read flops' clock
gate, now in the middle of the stack, took nine buffers at the 160 um
spacing of the tree, and every other branch was padded to match. On that
partition the top's hold repair met 8,691 endpoints, and its global route
stopped on congestion (``GRT-0232``). The tree stage alone, from the same
placement, at three spacings:

.. list-table::
   :header-rows: 1

   * - buffer spacing (um)
     - levels
     - mean insertion delay, slow (ns)
     - skew, slow (ns)
     - setup after the tree (ns)
   * - 160
     - 20
     - 2.33
     - 0.215
     - 0.101
   * - 300
     - 11
     - 1.70
     - 0.200
     - 0.344
   * - 500
     - 8
     - 1.49
     - 0.204
     - 0.153

300 um gives v1.2's insertion delay, and the flow takes it.

The first full partition on it stopped at the final gate on one inverter
whose load the final extraction read 5% over its limit (0.316 pF against
0.300), on a net that the global route had under it. Repair on the global
routes now keeps 10% below the slew and load limits, and the partition
passes the final gate.

The partition's scan chains end where their last flops stand, at times in
a bank channel, and each chain's output buffer went with that flop: on the
new stack partition 0's buffer of chain 1 stood at (675, 314) um, 500 um
from its pin, as a ``sg13g2_buf_1``. The top then read a slow driver at
the partition's edge, and its slew repair of those nets did not converge.
The output buffers now stand on the lowest row under their pins.

Top
---

The top's pins come from v1.2's plan, moved onto the new edges by
``scripts/pin_plan.py --remap-from`` with each pin's edge, layer and order
kept (0 differ at both levels). The first top on the fixed partition
routed with no gcell edge short after global route. A try that swapped
the two dual-prime SRAMs, so that partition 0's staging SRAM stood nearer
to it, left 14 to 15 gcell edges short at x = 2590 to 2660 um and was
taken back.

The input path from ``req_ready``
----------------------------------

On v1.2 the path from ``req_ready`` to ``u_fetch.state[1]`` had 0.114 ns of
setup in the flow's final timing. A delay cell of 0.62 ns sat on the
input's net::

    3.400    6.255 ^ input external delay
    0.145    6.409 ^ input11623/X (sg13g2_buf_2)
    0.622    7.031 ^ hold23542/X (sg13g2_dlygate4sd3_1)
    ...
    0.114   slack (MET)

The top's route stage repairs hold with 0.3 ns of margin, for the input
ports that flat timing reads earlier. The path's hold at the fast corner
was a few picoseconds under that margin, and the repair took the largest
delay cell, which cost 0.62 ns at the slow corner. Hold repair now keeps
0.2 ns of setup. Run again on v1.2's own tree stage with only that change,
the route stage put a buffer of 0.13 ns at the flop instead, and the path
had 0.694 ns::

    0.131    7.472 v _30982_/Y (sg13g2_nand2_1)
    0.133    7.605 v hold28871/X (sg13g2_buf_1)
    0.694   slack (MET)

Top closure
-----------

Each step below is one rebuild of the top from its floorplan, on the
partition of the step before, with the flow's own final stage figures.

.. list-table::
   :header-rows: 1

   * - change
     - routed slew repair, violations by round
     - final setup (ns)
     - final gate
   * - first top on the fixed partition
     - 155, 35, 19
     - 0.085
     - 8 slew: two spare flops' tied inputs 1.5 mm from their tie, scan outputs, stripe buffers
   * - hold repair bound to 0.2 ns of setup
     - 141, 23, 8
     - -0.236
     - 7 slew, ``scan_out[2]`` of partition 0 through buffers 820 um west
   * - spare flops clocked in their clusters
     - 223, 22, 12
     - -3.070
     - 14 slew, all on partitions' scan outputs
   * - scan port windows 40 um
     - 294, 94, diverged
     - \-
     - 542 router violations
   * - partition's scan output buffers at their pins, windows 80 um
     - 313, 45, 18
     - -12.889
     - 99 slew: the wider windows drew logic under the partitions, whose wires must leave through the 20 um channels
   * - windows back to 20 um
     - 267, 17, 6
     - 0.054
     - 1 slew; 107 antenna violations on input port nets
   * - diode by each delay cell that the tree stage puts on an input port
     - 262, 17, 7
     - 0.055
     - 2 slew; 1 antenna violation left, on ``res_ready``
   * - hold repair back to v1.2's, fourth round, diode after routing on each
       net still over the antenna ratio, drivers of the last misses upsized
     - 262, 17, 7, 2
     - 0.054
     - two stripe nets at 0.74 and 0.73 ns against the flow's own 0.6 ns
       bound, listed as ``ganges_me_flow_electrical`` in signoff/pending
       (the Liberty's 2.5 ns holds at sign-off); 0 antenna violations

Diodes put in before routing, by every delay cell or repair buffer on an
input port net (56 to 453 of them), left the routed slew repair diverging
to -5 to -16 ns in three tries, and were taken back.

The bound on hold repair (0.2 ns of setup) that cured ``req_ready`` on v1.2
turned about 290 of v1.3's input port buffers into delay cells and gave
107 antenna violations, so it was taken back as well. On v1.3's floorplan
the path from ``req_ready`` to ``u_fetch.state[1]`` carries no delay cell:
the flow's final timing gave it 0.638 ns of setup and 0.331 ns of hold at
the fast corner (capture flop 0.37 ns before the mean arrival at the slow
corner and 0.10 ns after it at the fast one). The top's setup margin is now
set by the write data of the dual-prime SRAM that stages partition 0's
readout, 2.8 mm east of it (0.063 ns in the flow's final timing).

Sign-off
--------

::

    SIGNOFF PASS me_search: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS me_search-eco: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF FAIL ganges_me (not signed off): 29 passed; failed: structure, faults; not applicable: frozen, rebuilt, record

The top's two failures were mended and their checks run again alone on the
final layout (``--only structure,faults``, 2 of 2 passed). ``structure``
found the tie net that held ``scan_out[16]`` low in the RTL still named
after the port, which a netlist reads as a second driver, and the final
stage now renames such nets. The fault ``result_pin_off_plan`` still gave
v1.2's pin coordinates. The top's full sign-off was not repeated after the
rename, and ``ganges_me-eco`` and ``ganges_me-eco2`` were not signed off
(see README, Status).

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
     - die 1,232,574 um2
   * - me_search-eco
     - 0.136
     - 0.102
     - 45.22
     - 1.99% of cells changed
   * - ganges_me
     - 0.121
     - 0.091
     - 233.77
     - die 6,497,290 um2

Full DRC deck: ``signoff run signoff/me_search_fulldrc.toml --only drc``
passed, 3 of 3 items with the kit's extra rules, in 24 min 50 s, and on
the ECO partition in 25 min 52 s. The run on the top was started and had
not ended when the work stopped; the top after both ECOs has no layout.

Flat timing over both levels on the flow's own extraction (``make
flat-timing``, the CI step) passed: setup 0.054 ns and hold 0.094 ns in the
functional mode, hold 0.090 ns in shift. Flat timing on sign-off's
parasitics was not run, because the top's sign-off folder was emptied by a
second run that was stopped.

The own checks on the final layouts of both levels, in the work tree:
equivalence of each level's final netlist with its RTL (EQUIVALENT at
both), the four-state run (PASS) and the scan flush of every chain (PASS,
20 chains of the top, 4 of the partition). ``make check-floorplan`` passed
23 of 23 and the supply points equal the floorplan report.
