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
     - extracted parasitics per corner
     - extracted parasitics of the top per corner
   * - SDC
     - ``constraints/me_search.func.sdc`` and ``.shift.sdc``
     - ``constraints/ganges_me.func.sdc`` and ``.shift.sdc``

.. list-table::
   :header-rows: 1

   * - corner
     - standard cells
     - SRAMs
     - use
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - setup and hold
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C, the nearest that the kit provides
     - hold
   * - typical
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - power estimates only

Flat timing of a chip that uses the Liberty views of ``ganges_me`` is
abstract. Our own flat run (``make flat-timing-signoff``) reads both levels'
sign-off netlists and each corner's extracted SPEF, maximum RC at slow and
minimum RC at fast, with the partition's SPEF under each of the four
instances, and a chip-level run should do the same. Note that the top's SDC,
read on the flat netlist, places the port delays at the mean clock arrival
of the partitions' registers as well as the top's, about 0.12 ns earlier at
the fast corner than in the top's own sign-off, so input hold and output
setup at the top's pins lose about that much margin there.

Hand-off views
--------------

``make handoff`` gathers the views of both levels into
``build/handoff/me_search/`` and ``build/handoff/ganges_me/``, and fails if
any of them is missing. Each folder holds the layout ``LEVEL.gds``, the
abstract ``LEVEL.lef``, the timing models ``LEVEL_slow.lib``,
``LEVEL_typ.lib`` and ``LEVEL_fast.lib``, the routed netlist ``LEVEL.v``,
its parasitics ``LEVEL.spef``, and the constraints ``LEVEL.func.sdc`` and
``LEVEL.shift.sdc``. The SDCs source the constraint files beside them under
``constraints/`` and ``/opt/signoff/sdc.tcl``, which places the port budgets
at the mean clock arrival. Each SPEF is the router's extraction with the
nominal rules, which both timing corners read.

The target writes the top's abstract and timing models again whenever its
final database changes, each corner in a session of its own with the
partition's model of that corner. The timing models leave out the input
driving cells, so the chip's own drivers must be timed on top of them. The
partition's files are taken as its final stage and ``make views`` left them,
so both levels must be finished first, as ``make signoff`` does.

Outline and pins
----------------

The die is planned at 3.740 mm by 1.870 mm, wide west to east, with the
pins by side as the interface gives them. The specification derives the
outline and the pin counts. The chip's wiring must reach the west edge for
the current macroblock, row count and ``thru_in``, the north centre for the
memory controller and ``clk``, the east edge for results and
``thru_out``, and the south edge for the ring, resets and scan.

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
