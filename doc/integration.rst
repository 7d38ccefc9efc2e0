Integration notes
=================

ganges-me is handed to chip integration as one hard macro, ``ganges_me``,
which contains four placements of the hardened search partition
``me_search``. The chip sees only the top. The partition's views are handed
over too, because the top's netlist, SPEF and flat timing refer to them.

Views
-----

The Makefile builds every view from a clean checkout. None of them is
committed.

.. list-table::
   :header-rows: 1

   * - view
     - ``me_search``
     - ``ganges_me``
   * - GDS
     - partition layout
     - top layout with the four partitions merged in
   * - LEF
     - abstract, supply pins on TopMetal1
     - abstract, supply pins on TopMetal2
   * - Liberty
     - timing model per corner
     - timing model per corner
   * - netlist
     - routed Verilog
     - routed Verilog, partitions as cells
   * - SPEF
     - extracted parasitics at the slow and fast corners
     - extracted parasitics of the top at the slow and fast corners
   * - SDC
     - one per mode, standing alone
     - one per mode, standing alone

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - parasitics
     - use
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - maximum RC, capacitance times 1.12
     - setup and hold
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the nearest that the kit provides
     - minimum RC, capacitance times 0.88
     - hold
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
     - power estimates only

Both SPEF corners come from one extraction with the kit's rules, scaled as
sign-off scales them.

Flat timing of a chip that uses the Liberty views of ``ganges_me`` is
abstract. Our own flat run (``make flat-timing-signoff``) reads both levels'
sign-off netlists and each corner's extracted SPEF, maximum RC at slow and
minimum RC at fast, with the partition's SPEF under each of the four
instances, and a chip-level run should do the same. Note that the top's SDC,
read on the flat netlist, places the port delays at the mean clock arrival
of the partitions' registers as well as the top's, about 0.12 ns earlier at
the fast corner than in the top's own sign-off, so input hold and output
setup at the top's pins lose about that much margin there.

Hand-off folders
----------------

``make handoff`` writes two sets, ``build/handoff/frozen/`` for the design
as signed off and ``build/handoff/eco/`` for the ECO partition with its
top. ``make handoff-frozen`` and ``make handoff-eco`` write one set each.
Each set holds a folder per level with these files:

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``LEVEL.gds``
     - layout
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - timing models
   * - ``LEVEL.v``
     - routed netlist
   * - ``LEVEL.slow.spef``, ``LEVEL.fast.spef``
     - parasitics at maximum and minimum RC
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of the functional and the scan shift mode

Beside the level folders, ``pin_plan.rst`` is the pin plan below,
``timing.txt`` gives the slack of each SDC against sign-off's,
``sources.txt`` names the build file that each one was copied from and
``SHA256SUMS`` holds their checksums.

The target builds no stage of either level. It takes each file as the
final stages, ``make views`` and the ECO's own targets left it, so the
levels must be finished first, as ``make signoff`` does. A set is written
only when every file that it reads exists, and the target otherwise names
each missing file and stops. The old folder of a set is replaced only once
the new one is complete.

The top's abstract and timing models are written again for each set from
the top's final database, one corner a session, with the partition's model
of that corner and of that set. The timing models leave out the input
driving cells, so the chip's own drivers must be timed on top of them.

Stand-alone SDCs
~~~~~~~~~~~~~~~~

The project's SDCs read ``constraints/budgets.tcl`` and a helper of the
sign-off install that places each port delay at the mean clock arrival of
the level's registers. The hand-off SDCs need neither. We read each level's
netlist with its Liberty and SPEF at both corners into OpenSTA, read the
project's SDC of the mode as sign-off does, and write the constraints back
out with ``write_sdc`` (``scripts/handoff_sdc.tcl``). The result holds
numbers only, and the script fails if a line sources a file or names either
of the two. The reason for each exception stands beside it in the
project's SDC that the header names.

Each port delay refers to one register's clock pin (``-reference_pin``),
the one nearest the mean clock arrival at both corners. Sign-off picks that
register at each corner alone, so the slack of a port path can differ from
sign-off's by the offset between the two registers, 2 ps at most in this
layout. Timers also differ in the reference register's arrival that they
take for an output hold check. OpenSTA, which sign-off runs, takes its
early arrival. The router takes the late one less the reconvergence credit,
and gave 0.078 ns of hold slack on ``best_valid`` at the fast corner where
OpenSTA gives 0.129 ns. A chip-level run should therefore use OpenSTA or
check how its own timer reads a reference pin.

The script then reads each SDC alone in a fresh session at each corner,
with only the netlist, that corner's Liberty and SPEF. It fails on negative
slack, and where a SPEF names a net or pin that the netlist lacks, as a
SPEF of another layout does. The last hand-off's figures are in
``runs/r13-handoff.rst``.

Outline and pins
----------------

The die is planned at 3.740 mm by 1.870 mm, wide west to east, with the
pins by side as the interface gives them. The specification derives the
outline and the pin counts. The chip's wiring must reach the west edge for
the current macroblock, row count and ``thru_in``, the north centre for the
memory controller, ``clk`` and ``rst_n``, the east edge for results and
``thru_out``, and the south edge for the ring, ``ring_rst_n`` and scan.

.. list-table::
   :header-rows: 1

   * - level
     - edge
     - signal pins
     - layers
   * - ``ganges_me``
     - west
     - 285
     - Metal3, Metal5
   * - ``ganges_me``
     - north
     - 198
     - Metal2, Metal4
   * - ``ganges_me``
     - east
     - 210
     - Metal3, Metal5
   * - ``ganges_me``
     - south
     - 62
     - Metal2, Metal4
   * - ``me_search``
     - north
     - 603
     - Metal4
   * - ``me_search``
     - south
     - 9 (scan)
     - Metal4

The pin plan, ``doc/pin_plan.rst``, lists every signal pin of both levels
with its edge, layer, position and order along the edge. It is generated
by ``scripts/pin_plan.py`` from the final DEF of both levels and the top's
netlist. The same script wrote ``flow/pin_plan.tsv`` from v1.0's final
DEFs, one row per pin with its level, edge, layer and shape, and from
release 1.1 on that file is an input of the flow. The top's floorplan
places every pin from it by name and stops on a port that it lacks or a
planned pin that the netlist lacks, the partition's floorplan stops on any
pin that differs from it, and ``scripts/check_floorplan.py`` fails on a
built pin that differs in edge, layer or position. Every pin of both
levels therefore stands where v1.0 put it. ``make pin-plan`` writes the
table and the plan file again from the final DEFs and fails if either
differs from the committed one. The table also names the stripe registers
behind each partition pin, and those names follow the top's RTL.

For each partition pin the table names its stripe register in each of the
four placements, the register of the top that the pin's net reaches in the
top's netlist. Data inputs come straight from a stripe register through
buffers, ``clk``, ``scan_en`` and ``scan_in`` come from the top's pins and
the straps are tied. Outputs reach their register through its load-enable
multiplexer and are marked "through logic". The partition's ``rst_n``
comes from the core reset synchronizer through the test-mode multiplexer
that selects the ``rst_n`` pin under ``scan_mode``. The top does not read
``pred_data`` of partitions 1 and 3 or ``pred_valid`` of partitions 1 to 3,
which are marked "not read".

Release 1.1
-----------

Release 1.1 lowers the power of both levels and keeps v1.0's pins,
outlines, port budgets and interface. Inside the partition, the search
positions that have no candidate in the field read no bank and load no
column register. In the top, 26 clock gates stop the idle register groups
of the dual-prime unit, the mode decision, the current buffer and the fill
pipeline. Nothing changes at the ports of either level and the testbench
is the same, but every view of the hand-off is new and must be taken
again. The stripe registers that the pin plan names for the partitions'
best outputs are now ``u_mode.g_best[p].captured``.

Row-count gate repair
---------------------

Release 1.5 repairs the top's first-field row-count gate: counts that
arrive after a core reset and before the first field starts now count for
that field (specification, First-field row count). Ports, pins, outline,
port budgets and the partition are unchanged. The top's netlist, DEF,
GDS, SPEF and Liberty are new in all three hand-off sets.

The repair is a scripted stage (``flow/ganges_me/5_repair.tcl``) on
release 1.4's routed top, which make rebuilds from the RTL before the
repair (``eco/gate_before_repair.patch`` on a copy of
``rtl/top/me_fetch.sv``). The current RTL is synthesized on its own, and
the cone work takes the changed cones of the fetch unit's registers into
the routed netlist with a proof. The new register ``u_fetch.started``
stands beside ``u_fetch.complete``, shares its clock, reset and scan
enable, and sits just ahead of it in its scan chain, so that chain is one
flop longer. The stage places the new cells among the locked cells of the
start, repairs slew and timing on them alone, stops on any cell of the
start that moved or changed, and routes the touched nets again. Sign-off's
frozen check compares the final top with the routed start.

Release 1.5's figures (r36): 57 cells added (49 of the cones, the new
register and seven buffers of the slew repair) and 39 removed, all at
x = 420 to 770 um in the stripe's west part, and 205 nets routed again. In
the flow's own timing, setup at slow went from +0.033 to +0.023 ns and
hold at fast stayed at +0.134 ns.

ECO
---

The ECO changes the partition's best-candidate compare, so that at an equal
cost the candidate with the smaller sum of absolute vector components wins.
It is applied to the signed-off partition database and keeps the
partition's outline, pins and SRAMs, so nothing changes at the pins of
either level. The top's database, netlist, DEF and SPEF are unchanged.

The integrator takes these new files from ``build/handoff/eco/``:

.. list-table::
   :header-rows: 1

   * - file
     - why it is new
   * - ``me_search/me_search.gds``, ``.v``, ``.slow.spef``, ``.fast.spef``
     - the patched partition layout
   * - ``me_search/me_search_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the partition's timing after the patch
   * - ``me_search/me_search.func.sdc``, ``.shift.sdc``
     - the same constraints against the new netlist
   * - ``ganges_me/ganges_me.gds``
     - the top with the patched partition merged in
   * - ``ganges_me/ganges_me_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the top's timing written again against the new partition models

``me_search.lef`` is the ECO partition's own abstract, and
``ganges_me.lef`` is written again from the unchanged top database.
``ganges_me.v``, ``ganges_me.slow.spef``, ``ganges_me.fast.spef`` and the
top's SDCs are those of the frozen top. The eco set checks the ECO
partition's DEF against the committed pin plan and fails on any pin that
moved.

Metal-only ECO of the top
-------------------------

The second ECO takes dual-prime out of the mode decision while the core's
``BIAS_DP`` holds 255, as if no dual-prime vector were valid. The patch
``eco/dual_prime_off.patch`` changes one register input of
``rtl/top/me_mode.sv``: ``dual_ok`` now takes the dual-prime valid AND NOT
all eight bits of the macroblock's ``bias_dp``. In the layout the function
is built from spare cells of the signed-off top, on the ECO top's database
(``build/eco/ganges_me/6_final.def``), and only Metal1 to Metal3 with Via1
and Via2 may change. ``make eco2-layout`` runs the stages of
``flow/ganges_me_eco/``:

- The patch finds the net at the D pin of ``u_mode.dual_ok``, the nets
  equal to each ``u_mode.bias_dp`` bit behind buffers and inverter pairs,
  and the free spare cluster that asks for the least new wire, passing
  over clusters whose tie nets climb above Metal3. It wires two ``nand4``
  (bits 0 to 3 and 4 to 7), an ``o21ai`` with the valid and an inverter,
  whose output takes the D pin.
- The valid's net keeps its wire but for the stub that led to the D pin:
  ``trim.py`` takes off the elements from the pin up to where the wire
  meets the way to the net's other pins, or to its first element on Via3
  or above, and fails unless those pins stay joined and the D pin is
  free. On release 1.3's base that net reaches its other load over Metal4.
- The router works in a scratch session in which every other net is a
  special net. New nets and the tie nets that lose the spare inputs are
  routed whole on Metal1 to Metal3, which needs their old wire to lie
  there. The valid's net and each bias net keep their wire, which may run
  on Metal4 and Metal5, and gain a branch from the spare input to their
  nearest Metal2 or Metal3 piece. Every other signal net whose wire lies
  wholly on Metal1 to Metal3 and within 10 um of the change's pins is
  routed again with them (no clock net and no net with a port): around
  release 1.4's cluster Metal3 is 60 to 88% used, and without them the
  router left markers on the branches (r34, r35).
- The changed nets' wire is spliced into the layout. A branch keeps the
  router's wire, and where it meets its old wire by metal but not on the
  old wire's path, the splice adds a joint to that path. The layout is then
  checked whole (router rules, antennas, wiring faults, unrouted nets).
  ``compare.py`` fails on any difference from the start on Via3 to
  TopMetal2, on any added, removed, moved or resized cell, and on changed
  pins, supply wires or blockages.

Sign-off runs as ``ganges_me-eco2`` (``signoff/ganges_me_eco2.toml``) with
the patched RTL's synthesized netlist, and ``make flat-timing-eco2`` times
both ECOs flat. ``make equivalence-ganges_me_eco2`` proves the final
netlist against the patched RTL. ``make handoff`` writes the set
``build/handoff/eco2/``, whose top files (GDS, netlist, SPEF, LEF and
Liberty) replace those of the eco set. The partition's files are those of
the eco set.

.. list-table::
   :header-rows: 1

   * - spare
     - master
     - function
   * - ``spare_u_dual_prime_4_nand4_1_1``
     - ``sg13g2_nand4_1``
     - NAND of bias bits 0 to 3
   * - ``spare_u_dual_prime_4_nand4_1_0``
     - ``sg13g2_nand4_1``
     - NAND of bias bits 4 to 7
   * - ``spare_u_dual_prime_4_o21ai_1_0``
     - ``sg13g2_o21ai_1``
     - valid and not all bits, inverted
   * - ``spare_u_dual_prime_4_inv_2_1``
     - ``sg13g2_inv_2``
     - drives the D pin of ``u_mode.dual_ok``

Release 1.5's figures (r36): the cluster is the one of least new wire,
``spare_u_dual_prime_4`` at (1747.0, 1706.4) um, 857 um of new wire
estimated. The eight bias nets are tapped 47 to 80 um from the spares and
the valid's net (``net34229``) 99 um. The branch of bias bit 5 met its
old wire 30 um before its pin's box and was cut back to that point. 271
nets differ from the start: the four new nets, three tie nets of the
cluster, the nine tapped nets and the nets of the change's area that were
routed again. The masks that change are Metal1, Via1, Metal2, Via2 and
Metal3. Of 366,315 wire and via elements on the held layers (Via3 to
TopMetal2) none differs, and no cell was added, removed, moved or resized.
The router left no violation on the whole top, and check_wiring found no
fault. The cells used are gates only, so scan coverage is unchanged.

Worst slack of the stage's own extraction, in ns, was the same before and
after the ECO:

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup
     - hold
   * - func, slow
     - 0.023
     - 0.376
   * - func, fast
     - 1.678
     - 0.134
   * - shift, slow
     - 0.778
     - 0.254
   * - shift, fast
     - 3.897
     - 0.056

Release 1.3's ECO (r30) used the same cluster and changed sixteen nets,
routed on Metal2 and Metal3 alone.

Supplies
--------

.. list-table::
   :header-rows: 1

   * - pin
     - layer
     - where
   * - ``VDD``, ``VSS``
     - TopMetal2
     - horizontal straps over the whole die, to be fed at their west and
       east ends

The partitions' supply pins are TopMetal1 straps, which the top joins to
its TopMetal2 straps, and the SRAMs' array supply is tied to ``VDD``
inside. The block uses one supply, so it needs no level shifters and no
isolation. The static drop inside the block is held to 3% per rail, 1.5% in
the partitions and 1.5% in the top, computed with ideal sources at the
straps' west and east ends. The chip's own grid up to those ends is outside
that budget.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - requirement
   * - ``clk``
     - 160 MHz in function and 25 MHz in scan shift, with at most 190 ps of
       setup and 50 ps of hold uncertainty
   * - ``ring_clk``
     - 40 MHz in function, asynchronous to ``clk``, and the same 25 MHz
       shift clock as ``clk`` in scan shift
   * - ``rst_n``, ``ring_rst_n``
     - low active, any time and asynchronous, held low for at least two
       cycles of their own clock
   * - ``scan_mode``, ``scan_en``
     - 0 in function, 1 in scan shift

Each reset is released inside through a synchronizer, so the chip needs no
synchronizer of its own. The two resets may be used apart, and the
interface says what each does alone. Our port delays count from the mean
clock arrival at our port registers, so the chip's clock tree should meet
the ``clk`` pin with the latency that the timing views give.

.. list-table::
   :header-rows: 1

   * - ports
     - input delay (ns)
     - output delay (ns)
     - clock
   * - ``cur_*``, ``ffrow_*``
     - 2.5
     - 2.5
     - ``clk``
   * - ``req_*``, ``fill_*``
     - 3.4
     - 3.1
     - ``clk``
   * - ``res_*``
     - 2.5
     - 2.5
     - ``clk``
   * - ``thru_in``, ``thru_out``
     - 2.8
     - 2.8
     - ``clk``
   * - ``ring_*``
     - 10
     - 10
     - ``ring_clk``

Every port is assumed driven by ``sg13g2_buf_4`` and loaded with 20 fF.

Neighbours
----------

The memory controller and the first-field encoder have duties that the
interface lists under Neighbours. In short, the memory controller returns
beats in request order with the given tags, spends credits, resets its
credit counter with our ``rst_n`` and orders its reads after the writes that
leave our ``thru_out``. The first-field encoder writes whole macroblock rows
through our pass-through, sends each row count no earlier than the row's
last write and stays at most one field ahead of us. The pass-through
belongs to the encoder's pipeline and runs through every reset of ours.

Scan
----

Scan shift uses ``scan_en`` and ``scan_mode`` and twenty chains. The flow
balances the chains of each level, and the run records give their lengths
once they are stitched.

Under ``scan_mode`` the reset synchronizers are bypassed and both reset pins
reach every flop of their domain directly. The test program must hold
``rst_n`` and ``ring_rst_n`` high through every shift and capture, and may
change them only while the shift clock is stopped. The shift constraints
time no removal from the reset pins for that reason.

.. list-table::
   :header-rows: 1

   * - chains (``scan_in``, ``scan_out`` bits)
     - clock
     - flops
   * - 4p to 4p+3, p from 0 to 3
     - ``clk``
     - partition p, entered and left on its south edge
   * - 16 to 18
     - ``clk``
     - the top's core logic, the pass-through included
   * - 19
     - ``ring_clk``
     - the register ring

Register ring
-------------

The block is one node of the chip's 8-bit register ring. It owns addresses
0x20 to 0x2f, passes every other packet on unchanged one ``ring_clk`` cycle
later, and its registers are listed in the interface. Software writes the
configuration and then ``COMMIT``, and reads ``STATUS`` until bit 0 is clear
and bit 1 set. After a ring reset the ring master starts no packet before
the fourth ``ring_clk`` edge after ``ring_rst_n`` rises.

Memory test in production
-------------------------

From release 1.4 the block tests all twenty SRAMs itself, and the test
program only starts it and reads the result through the register ring.
The test needs the functional set-up: ``clk`` at 160 MHz, ``ring_clk``
running, and ``scan_mode`` and ``scan_en`` at 0. The other inputs may be
idle or carry traffic, which a test discards. A write packet to
``MBIST_CTRL`` is the header ``0xa7`` (write bit and address 0x27) and the
data byte, and a read packet is the register's address followed by any
byte, which leaves our node carrying the register's value.

.. list-table::
   :header-rows: 1

   * - step
     - action
     - ring packet
     - expected
   * - 1
     - Reset the core, with ``rst_n`` low for at least two ``clk`` cycles
       and the memory controller's credit counter reset with it.
     -
     -
   * - 2
     - Wait four ``ring_clk`` cycles after ``rst_n`` rises, then start the
       test.
     - ``0xa7``, ``0x01``
     -
   * - 3
     - Read ``MBIST_STATUS`` until bit 1 is set, and judge bits 2 and 1
       only (mask ``0x06``).
     - ``0x28``, ``0x00``
     - bit 1 clear while the test runs, then ``0x02`` on a good part and
       ``0x06`` on a failing one
   * - 4
     - Read ``MBIST_FAIL0``, ``MBIST_FAIL1`` and ``MBIST_FAIL2``.
     - ``0x29``, ``0x2a`` and ``0x2b``, each with ``0x00``
     - ``0x00`` each on a good part
   * - 5
     - Reset the core again, with the memory controller's credit counter.
     -
     - ``MBIST_STATUS`` bits 1 and 0 read 0 a few ``ring_clk`` cycles
       later

Step 1 clears the core's flags and the traffic lock of any earlier test,
and the four cycles of step 2 let ``MBIST_STATUS`` bit 1 clear, so the
status shows done only for the new test. The ring loads the new flags in
the cycle in which bit 1 sets. At power-up the reset of both domains does
the same as step 1.

Step 3 masks the byte because bit 0 is not part of the result. In this
sequence bit 0 is always clear once bit 1 is set, but a read can show
both set just after a start that follows a test without a core reset, and
one read can show neither bit between running and done. Bit 1 sets 5,152
``clk`` cycles (32.20 us at 160 MHz) after the ``ring_clk`` edge that takes
the write's data byte, or one ``ring_clk`` cycle later, as the
specification derives for its test time. The time scales with the ``clk``
period. We suggest that the program fails a part whose bit 1 is still
clear 40 us after the write at 160 MHz, because then the test itself has
not ended.

A set bit in ``MBIST_FAIL0`` to ``MBIST_FAIL2`` names a failing SRAM, as
the interface tabulates. The flags give no address or bit, and any set
flag fails the part.

Step 5 is needed after every test, because the SRAMs then hold test
patterns and the core takes no traffic until its next reset. After the
release the core asks the ring for its configuration and takes the values
in the ring registers, which a test leaves alone, and the block runs as
after power-up.
