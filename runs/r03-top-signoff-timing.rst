r03: the top against sign-off's timing and the final partition views
===================================================================

We rebuilt the top from synthesis at commit 0426a5f against the
partition's views from its final database (insertion delay 1.65 to
2.14 ns at the slow corner, 0.69 to 0.95 ns at the fast one) and ran
sign-off's layout and timing checks on it between changes
(``signoff run signoff/ganges_me.toml --only slack,electrical,placement,macros,grid,routing,antenna,clocks``).
The top is timed there by the partition's Liberty views. Flat timing over
both levels is the project's own (``flow/ganges_me/flat_timing.tcl``).

What sign-off found
-------------------

Each of these passed in the flow's own reports and failed at sign-off:

- 182 ports met logic without a buffer, because the floorplan drops the
  synthesis buffers and placement never put them back. Placement now
  buffers every port. The partitions' scan pins face the south edge, where
  the die had no rows, so their port buffers first sat in the stripe behind
  2.8 mm of wire and missed setup by up to 1 ns. The core now reaches five
  rows below the partitions, and placement may use them only in a window
  under each group of a partition's south pins.
- Long stripe wires behind small drivers reached 1.4 ns of slew, within
  the Liberty's 2.5 ns, and read up to 0.65 ns slower at sign-off, which
  extracts the slow corner about 11% heavier than the router's nominal
  rules. The flow now holds signal slews to 0.6 ns and scales each
  corner's wire estimates as sign-off extracts them.
- In shift mode one clock drives both ports, and the ring's tree was
  1.45 ns earlier than the core's, which waits for the partitions' own
  latency. Flat timing missed hold by 1.1 ns on the ring's handshake into
  the core. Delay cells at the root of the ring tree now bring it within
  0.1 ns of the core's. The three synchronizer inputs fed straight from the
  other clock's register still missed hold by 0.012 to 0.045 ns, since the
  flow times only the functional mode, where these paths have no hold
  check. Each now takes a kept delay cell.
- Flat timing read input paths about 0.08 ns shorter than the top alone,
  because the partitions' registers join the mean clock arrival that the
  port delays count from. Input ports with under 0.2 ns of hold and over
  1 ns of setup take a kept delay cell in place of their buffer.
- The open router's placement check crashed on a core with whole row
  heights free of rows, and then found read flops inside the pass-through
  fences. Channel rows now stand under blockages, and the fences end
  below the SRAMs' read strips.

Results
-------

Slow-corner setup, fast-corner hold. The flow's routed figures use the
router's nominal extraction, sign-off's its own.

.. list-table::
   :header-rows: 1

   * - check
     - setup ns
     - hold ns
   * - flow, placement (ideal clock, estimates)
     - -0.112
     - \-
   * - flow, clock tree (estimates)
     - 0.322
     - 0.101
   * - flow, global route before repair (estimates)
     - -0.029
     - 0.033
   * - flow, global route repaired (estimates)
     - 0.333
     - 0.150
   * - flow, detailed route (extracted)
     - 0.515
     - 0.101
   * - flat, functional
     - 0.179
     - 0.046
   * - flat, shift
     - 1.359
     - 0.046

Sign-off passed placement, grid, antenna, electrical, slack, routing,
macros and clocks on this layout, with the partitions by their views:

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup ns
     - slow hold ns
     - fast setup ns
     - fast hold ns
   * - func
     - 0.319
     - 0.252
     - 1.880
     - 0.108
   * - shift
     - 1.760
     - 0.029
     - 4.500
     - 0.080

Its clock figures are 3.00 ns of latency at the slow corner, 0.157 ns of
skew, 0.065 ns of port skew and 58 ps of clock slew.

The global route has no overflow (30% of the capacity used), and detailed
routing leaves no violation and no antenna. The top's registers see 2.72
to 2.89 ns of clock at the slow corner (skew 0.17 ns) and 1.15 to 1.22 ns
at the fast one (skew 0.08 ns). The partitions' clock pins come 1.85 to
1.90 ns ahead of the registers' mean at the slow corner and 0.78 to
0.79 ns at the fast one, which their views' insertion delay (1.65 to
2.14 ns and 0.69 to 0.95 ns, by clock slew) fills. The SRAM clocks come
0.56 to 0.75 ns ahead at the slow corner and 0.25 to 0.30 ns at the fast
one.

Not checked here
----------------

- The flat worst setup (0.179 ns, a column adder) lies inside the
  partitions. Flat timing used the router's nominal extraction at both
  corners, for the top and the partition alike.
- drc, lvs, ir, power and the front-end checks did not run on the top.
