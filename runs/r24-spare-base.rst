r24: spare cells in the base of both levels
===========================================

Release 1.2 puts clusters of spare cells into the base layers of both
levels (specification, Spare cells), so that a late change can be made in
metal. ``flow/spares.tcl`` places them after timed placement, by region of
registers, holds them through repair and the tree, and reports them at
every stage. Both levels were rebuilt from placement with the spares in,
the partition's ECO was carried onto the new partition, and the top was
rebuilt on the new partition views.

First attempts
--------------

The first base closed the partition and failed the top, and sign-off of
both levels failed its clock slew check on the spare flops::

    fail slew/func/typ_1p20V_25C: 315.61 ps (at most 150), spare_u_interp_3_dfrbpq_1_1/CLK; 52 of 3381 pins over
    fail slew/.../typ_1p20V_25C: 543.03 ps (at most 150), spare_u_dual_prime_17_dfrbpq_1_0/CLK; 51 of 5297 pins over
    final gate: 27 slew or capacitance violations; negative slack, setup -1.511 ns, hold 0.129 ns

The spare flops are left out while the tree is built and then joined to a
leaf with room. Leaves with room are few, so the flops took clock wires of
up to 870 um from where their clusters stood, which broke the slew limit
and slowed the real sinks of those leaves. The flops now move beside the
sink of the leaf that they join. They stand a median of 313 um and at most
873 um from their clusters, and no clock pin breaks the slew limit.

A review of the plan (R18) found that 36 of the top's clusters had their
flops on the buffered tie that holds the reset pins of the registers
without a reset, because the placement tested only a net's own driver. The
test now follows the net through buffers. In the final top every spare
flop's reset leads to a reset mux of the synchronizers (76 to the core
reset, 4 to the power-up reset of the epoch, 2 to the ring reset), and in
the partition all 40 lead to ``rst_n``.

The top's routed slew repair still did not converge with clusters 60 um
clear of the partitions and SRAMs. We ran the top alone from placement in
scratch folders, with the same partition views:

.. list-table::
   :header-rows: 1

   * - top variant
     - slew or capacitance violations by round
     - final setup at slow (ns)
   * - clusters 60 um clear
     - 124, 105, 155
     - -15.170, 261 violations left
   * - no spare flops, 60 um clear
     - 169, 77, 124
     - stopped after the third round
   * - clusters 150 um clear
     - 119, 2, 0
     - -0.541 (``u_search3/rst_n``)
   * - clusters 200 um clear
     - 63 left
     - -7.925
   * - clusters 150 um clear, setup repaired in the rounds
     - 119, 2, 0
     - +0.114

With clusters near the partitions, the repairs on the global routes put
buffers into the six rows under the partitions, which are full, and
legalization carried the scan port buffers of partition 1 to x = 70 um and
982 um, 900 um from their pins. The routes then climbed over the whole
strip. The results do not move monotonically with the clearance, so the
flow now keeps 150 um in the top and also repairs setup in each round on
the routes, where a detour had cost the reset of partition 3 0.54 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - partition
     - top
   * - clusters
     - 20
     - 41
   * - spare cells
     - 440
     - 902
   * - spare area (um2)
     - 6,133
     - 12,572
   * - utilization at placement without and with spares
     - 60.2% and 61.0% (62% allowed)
     - 37.3% and 38.1% of the stripe's rows
   * - setup at slow after the tree, flow (ns)
     - 0.040 (a spare flop's reset recovery)
     - 0.431
   * - setup at slow, final, flow (ns)
     - 0.221 (v1.1: 0.241)
     - 0.114 (v1.1: 0.186)
   * - hold at fast, final, flow (ns)
     - 0.093
     - 0.170
   * - router violations, antennas
     - 0, 0
     - 0, 0

Every stage after placement found no spare missing, resized or moved. The
partition's ECO on the new base added 476 cells and removed 2 of 26,443
synthesized cells (1.81%, v1.1: 1.97%), moved none, and left the spares as
they were.

The partition's last incremental global route is more crowded than in
v1.1, in the west strip beside the upper bank pair::

    [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 185% near (187.2, 561.6) um.
    With 1292 tracks over 115% and 35 gcell edges short of free tracks (0.6 tracks a crowded gcell) ...

It routed with no violation. Sign-off of both levels on this base is in
r27.
