r29: spare flops clocked inside their clusters
==============================================

Each cluster's two spare flops were hung on a tree leaf with room and
moved beside that leaf's sink. Leaves at a cluster are full, so in the
partition the flops stood a median of 313 um and at most 873 um from their
clusters (top: 51 um and 645 um). That is beyond the 115 to 215 um that
the cluster's X1 gates can drive in 0.3 ns, so a change that uses a flop
with its cluster's gates would need long wires.

Cause
-----

The partition's tree report shows why a leaf near a cluster is rarely
free. 260 of its 806 nets carry the full fanout of eight, and most
registers of the columns sit behind clock gates, so the ungated nets near
a column cluster are few and early::

    CLUSTER spare_g_column_1 at 71 893 target 1.601
          54 clknet_leaf_13_clk   sg13g2_buf_8   7 CLK  1.092
          72 clknet_4_0__f_clk    sg13g2_buf_8   2 A    0.949
    CLUSTER spare_g_column_10 at 858 1101 target 1.631
    (no ungated net within 250 um)

A buffer on ``clknet_leaf_13_clk`` put the flops at 1.251 ns against
1.601 ns for their neighbours, and four of the 20 partition clusters had
no ungated net at all within 200 um.

Fix
---

After the tree, each cluster gets a leaf cell beside its flops, fed from
the ungated net that brings the flops nearest to the mean arrival of the
16 registers nearest to the cluster (specification, Spare cells). Where
the wire from the tap is longer than 80 um, a ``sg13g2_buf_8`` at the
tap's nearest pin carries it, and delay cells at the head of the chain
take up what an early tap leaves. A feed may serve a later cluster as its
tap. Inverted taps take an inverter as leaf: with the partition views of
an earlier run, the top's ring tree was built of inverters and the old
flow stopped at the tree stage (``no net of the ring_clk tree has room
for spare_u_ring_2_dfrbpq_1_0``). In the top the spares are now held
before ``improve_placement``, which had pulled the flops of
``spare_u_dual_prime_16`` 343 um off their cluster toward their reset
pins. The partition uses 53 clock cells (tap distance median 221 um, at
most 486 um) and the top 92 (60 um and 499 um).

Tried and rejected, partition, tree stage (slow corner):

.. list-table::
   :header-rows: 1

   * - method
     - levels
     - skew (ns)
     - mean latency (ns)
     - setup / hold fast (ns)
     - result
   * - no spare flops on the tree (before)
     - 10
     - 0.244
     - 1.623
     - 0.040 / 0.100
     - reference
   * - flops as sinks, ``-max_skew 0.15``
     - 11
     - 0.378
     - 1.804
     - 0.188 / 0.100
     - skew, SRAM advance 0.155 against 0.5
   * - flops as sinks, ``-max_skew 0.25``
     - 9
     - 0.276
     - 1.524
     - 0.315 / 0.100
     - skew; at final 0.385 against 0.370, setup 0.262, hold 0.101
   * - flops as sinks, ``-sink_clustering_max_diameter 100``
     - 12
     - 0.434
     - 1.871
     - 0.006 / 0.100
     - skew
   * - leaf per cluster, a buffer straight on the tap within 200 um
     - 10
     - \-
     - \-
     - \-
     - no tap for ``spare_g_column_3``, up to 0.35 ns early

Results
-------

Partition from placement (``make THREADS=4 gds-me_search``), clock-pin
slew from the final database and its SPEF in a session of our own:

.. list-table::
   :header-rows: 1

   * - figure, partition
     - before
     - after
   * - tree levels (builder)
     - 10
     - 10
   * - skew, tree stage / final (ns)
     - 0.244 / 0.370
     - 0.243 / 0.345
   * - mean latency, tree stage / final (ns)
     - 1.623 / 1.701
     - 1.626 / 1.701
   * - final setup slow / hold fast (ns)
     - 0.221 / 0.093
     - 0.241 / 0.094
   * - register clock-pin slew, typical / slow (ps)
     - 54.6 / 80.3
     - 49.0 / 72.0
   * - flop distance from cluster, median / largest (um)
     - 313 / 873
     - 19.5 / 41.9
   * - flop arrival less neighbours, slow / fast (ns)
     - not reported
     - -0.081 to +0.213 / -0.037 to +0.075
   * - final gate
     - pass
     - pass

The top was run from placement on the release's partition views, so that
only its own spare clocking differs:

.. list-table::
   :header-rows: 1

   * - figure, top
     - before
     - after
   * - tree levels, clk / ring_clk (builder)
     - 19 / 8
     - 20 / 7
   * - register skew slow, tree stage / final (ns)
     - 0.068 / 0.115
     - 0.150 / 0.209
   * - same without the spare flops (ns)
     - \-
     - 0.075 / 0.127
   * - mean register latency slow, tree stage / final (ns)
     - 2.595 / 2.744
     - 2.591 / 2.703
   * - final setup slow / hold fast (ns)
     - 0.114 / 0.170
     - 0.150 / 0.091
   * - register clock-pin slew, typical / slow (ps)
     - 59.4 / 87.5
     - 48.1 / 71.2
   * - flop distance from cluster, median / largest (um)
     - 51 / 645
     - 12.8 / 46.0
   * - flop arrival less neighbours, slow / fast (ns)
     - not reported
     - -0.022 to +0.143 / -0.021 to +0.049
   * - final gate
     - pass
     - fail, 3 slew violations

The partition holds or betters every figure except the tree stage's mean
latency, which is 3 ps longer. Its figures repeated exactly on a second
run.

Open
----

The top is not closed. Its registers' skew rises because the dual-prime
clusters have no early ungated tap with room within 500 um, so their
chains arrive late (``spare_u_dual_prime_12`` at 2.859 ns against a
register latest of 2.777 ns). The final gate fails on the routed slew
repair of the scan outputs of ``u_search1``::

    wire29425/A                 0.60    0.75   -0.15 (VIOLATED)
    u_search1/scan_out[2]       0.60    0.75   -0.15 (VIOLATED)

This is the repair that r24 found sensitive to any change near the
partitions. On the new partition views the same repair diverged (147, 66
and 72 violations by round, final setup -4.258 ns), and with the old spare
clocking a top on the views of an earlier run of this change stopped at
the tree stage. The
partition's changed views will therefore need the top's routed repair
made robust before either level can be taken. Sign-off was not run on
these layouts, and flat timing was not rerun.
