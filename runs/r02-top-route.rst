r02: first route of the top
===========================

We took the top from synthesis to a routed and filled database at commit
764db75, against the partition's placement views (outline 909.6 x 1360.8 um,
no clock tree inside the partition). Placement ran with
``make place-ganges_me THREADS=4``, and the clock tree, routing and finish
stages ran by hand with the same environment, four threads each. The whole
back end took under two minutes, detailed routing 30 s of it.

Placement
---------

The placed top first missed by 2.69 ns, and none of it was real:

- The flow reads the functional constraints with ``scan_en`` and
  ``scan_mode`` free, and these still carry a 2.5 ns input delay on the core
  clock, so the path from ``scan_en`` to the partitions' own ``scan_en``
  missed by 2.7 ns and ``scan_mode`` through the reset bypass by 1.65 ns.
  Both change only with the clock stopped or at the 40 ns shift clock. The
  flow's own runs now give paths from them six core periods
  (``flow/ganges_me/scan_inputs.sdc``). Sign-off keeps its case analysis.
- The platform's copy of the SRAM Liberty gives ``max_capacitance`` as
  ``6.4e-14`` under a picofarad unit, so every read pin failed its load
  limit and repair put a buffer behind it, 0.135 ns on the dual-prime
  reads. The top now reads the kit's copy, whose limit is 0.064 pF.

Placement then reached -0.015 ns with an ideal clock, all of it on SRAM read
paths, which the clock advance below pays for.

Clock tree
----------

The tree is built with the SRAMs off the clock net and a cluster size of 8
for the Liberty fanout limit. Each SRAM then gets a buffer of its own beside
the tree net that brings it nearest to 0.5 ns before the registers' mean.
A first try hung the SRAM pins straight on tree nets, and the long wires
to the outer SRAMs loaded the root so much that every register came
0.32 ns later. The partitions' insertion delay from their views is honoured
by the tree: with a test view of 1.2 ns at the slow corner their clock pins
came 1.24 to 1.27 ns ahead of the registers' mean.

Global route
------------

Capacity held back as for a dense partition (0.65 on Metal2, 0.5 on Metal3,
0.15 above) overflowed by 22,121 tracks, most on Metal3 and Metal5 under
the SRAMs' pin rows, and 0.5, 0.2 and 0.1 still left 779. The stripe
carries all west-east traffic on those two layers, so the top routes on
every track: no overflow, 29.5% of the capacity used, and 3.9% of the die
above what detailed routing can fill locally, which it then filled without
a violation. 2,149 diodes stand at the partitions' inputs and at the gates
that they drive. Antenna repair on the global routes found 65 nets, and
detailed routing found 520 more on its wires and cured them with 522
jumpers and 33 diodes.

Results
-------

Top alone, partitions by their placement views. Routed figures use the
router's extraction with the platform's nominal rules at both corners.

.. list-table::
   :header-rows: 1

   * - stage
     - slow WNS ns
     - slow TNS ns
     - fast hold ns
     - overflow
     - router DRC
     - antennas
   * - placement (ideal clock)
     - -0.015
     - -0.061
     - \-
     - 0
     - \-
     - \-
   * - clock tree
     - 0.071
     - 0
     - 0.101
     - \-
     - \-
     - \-
   * - global route, before repair
     - -0.317
     - -0.698
     - -0.046
     - 0
     - \-
     - 65
   * - global route, repaired
     - 0.404
     - 0
     - 0.120
     - 0
     - \-
     - \-
   * - detailed route, extracted
     - 0.370
     - 0
     - 0.055
     - \-
     - 0
     - 0

The registers' clock latency is 1.04 to 1.19 ns at the slow corner (mean
1.10, skew 0.15 ns) and 0.47 to 0.53 ns at the fast one. The partitions'
clock pins lie within 0.034 ns of that mean. The SRAM clocks come 0.63 to
0.71 ns ahead at the slow corner and 0.27 to 0.33 ns at the fast one.

Not checked here
----------------

- Flat timing used the partition's clock tree database with placement
  estimates and no insertion delay in the views, so it shows the tree's
  missing allowance (-0.03 ns setup into the dual-prime staging, -0.35 ns
  hold) and no verdict on the final layout.
- The GDS has no partition layout yet, and no sign-off check ran on it.
