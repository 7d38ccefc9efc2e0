ganges-me interface
===================

This document gives what is seen at the ports and registers of both levels,
cycle by cycle where it matters. Every link is valid/ready unless noted. A
transfer happens on a rising edge of its clock where valid and ready are both
high. A source that raises valid keeps it high, with its data unchanged,
until the transfer, and the estimator does the same on ``req_*`` and
``res_*``. Pixels are 8 bits, and pixel j of a word lies in bits 8j+7 to 8j.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - side
     - port
     - dir
     - width
     - clock
     - meaning
   * - west
     - ``cur_valid``, ``cur_ready``
     - in, out
     - 1
     - clk
     - current macroblock handshake
   * - west
     - ``cur_data``
     - in
     - 128
     - clk
     - one row of 16 pixels; 16 beats per macroblock, rows 0 to 15
   * - west
     - ``cur_sof``
     - in
     - 1
     - clk
     - with beat 0 of the first macroblock of a field
   * - west
     - ``ffrow_valid``, ``ffrow_ready``
     - in, out
     - 1
     - clk
     - first-field row count handshake
   * - west
     - ``ffrow_count``
     - in
     - 8
     - clk
     - macroblock rows of field A written, 1 to H
   * - west
     - ``thru_in``
     - in
     - 144
     - clk
     - first-field reconstruction write bus
   * - east
     - ``thru_out``
     - out
     - 144
     - clk
     - ``thru_in`` three cycles later
   * - north
     - ``req_valid``, ``req_ready``
     - out, in
     - 1
     - clk
     - window fetch request handshake
   * - north
     - ``req_data``
     - out
     - 48
     - clk
     - one strip request
   * - north
     - ``fill_valid``
     - in
     - 1
     - clk
     - a fill beat; credit-based, no ready
   * - north
     - ``fill_tag``
     - in
     - 16
     - clk
     - marker, field, slot, window line and epoch of the beat
   * - north
     - ``fill_data``
     - in
     - 128
     - clk
     - one line of one strip, 16 pixels
   * - north
     - ``fill_credit``
     - out
     - 1
     - clk
     - one credit returned per cycle that it is high
   * - north
     - ``clk``, ``rst_n``
     - in
     - 1
     -
     - core clock, core reset (low active)
   * - east
     - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - clk
     - result handshake
   * - east
     - ``res_data``
     - out
     - 64
     - clk
     - one result per macroblock (layout in the specification)
   * - south
     - ``ring_in``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - register ring input byte
   * - south
     - ``ring_out``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - register ring output byte
   * - south
     - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock (40 MHz), ring reset (low active)
   * - south
     - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - scan shift enable, scan test mode
   * - south
     - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - clk, ring_clk
     - chains 0 to 15 through the partitions (four each, partition p
       owns chains 4p to 4p+3), 16 to 18 the top's core, 19 the ring

Current macroblock
------------------

The source sends each macroblock of the second field as 16 beats, rows 0
to 15, and the macroblocks of a field in raster order. ``cur_sof`` is set on
beat 0 of the first macroblock of a field.

The top stores the beats in its current buffer, which has four slots of one
macroblock each. The buffer is read by the broadcast on the edge after a
search or refine token is registered, and a beat is written only on an edge
that no token reads, so an accepted beat may wait before it is written.
``cur_ready`` is low while all four slots are taken. It may also be low for
up to 1,056 cycles with a slot free, while earlier beats wait for an edge
that no token reads. No accepted beat is lost. A slot is freed after the
last read of its macroblock, which is the dual-prime evaluation during the
next macroblock period.

The core applies the configuration that it holds when the ``cur_sof`` beat
is accepted to the whole field that this beat starts.

Results
-------

One result leaves per macroblock, in raster order of the field, in the
format that the specification gives. ``res_ready`` may stay low for any
time. The top holds finished results in a results queue, and the sequencer
starts a macroblock only when the queue has room for its result besides
those of the macroblocks already started. No result is dropped, and while
``res_ready`` is low the estimator slows down instead. The stated throughput
holds with ``res_ready`` high.

Fetch requests
--------------

.. list-table::
   :header-rows: 1

   * - ``req_data`` bits
     - field
   * - 47
     - marker: a request for no pixels, answered by one beat with a marker tag
   * - 46
     - reference field: 0 field A (opposite parity), 1 field B (same parity)
   * - 45:43
     - slot
   * - 42:37
     - window line of the first line, 0 to 48
   * - 36:31
     - number of lines, 1 to 49
   * - 30:24
     - strip: field pixels 16 s to 16 s + 15
   * - 23:14
     - field line of the first line, 0 to 16H - 1
   * - 13:11
     - epoch on a marker, zero otherwise
   * - 10:0
     - zero

A request never names a pixel outside the field. The memory controller
returns the lines of each request as fill beats, in request order, the
first line first. Beat k of a request carries the tag of window line
``line0 + k``.

.. list-table::
   :header-rows: 1

   * - ``fill_tag`` bits
     - field
   * - 15
     - marker
   * - 14
     - reference field
   * - 13:11
     - slot
   * - 10:5
     - window line, 0 to 48
   * - 4:2
     - epoch, from ``req_data[13:11]``
   * - 1:0
     - zero

The tag of a beat is therefore ``req_data[47:37]`` with the window line
advanced by k, then ``req_data[13:11]`` and two zero bits. A marker has bits
46:14 and 10:0 at zero, and its beat's data is ignored.

Credits
~~~~~~~

The memory controller sends a beat only while it holds a credit, and spends
one per beat. The estimator issues eight credits after a core reset ends,
one per cycle, and returns one for every beat that it writes or discards.
The controller's count is therefore eight after the initial credits, and at
most eight beats are in flight at any time. Each cycle with ``fill_credit``
high returns one credit. The delay from a beat to its credit is free.
Eight credits must carry up to 98 beats in 1280 cycles, so to keep the
throughput a credit should come back as a written beat within about 100
cycles on average, our own part of the round trip included.

The first request after a core reset is a marker. Every beat before the
marker's beat of the current epoch is discarded, with its credit returned
(the reset rules below give the reason). The marker's own beat is discarded
too and returns its credit. Requests after the marker may follow at once,
since beats return in request order.

Fill timing
~~~~~~~~~~~

Every beat is written into the banks of both partitions of its field at the
edge that ends cycle t+4, where t is its cycle on the top's pins. The table
shows a back-to-back pair of beats, a on the pins in cycle t and b in cycle
t+1, at the top's pins and at the partition pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - ``fill_*`` (top)
     - ``win_*`` (partition)
     - ``tok_*`` (partition)
     - banks
   * - t
     - a
     -
     -
     -
   * - t+1
     - b
     -
     -
     -
   * - t+2
     -
     - a
     -
     -
   * - t+3
     -
     - b
     - pause, ``tok_pair``
     -
   * - t+4
     -
     -
     -
     - a and b written at the edge that ends this cycle

A single beat a gets a pause without ``tok_pair`` in cycle t+3 and is
written at the same edge. No read token is on the ``tok_*`` pins in cycle
t+3, so no bank is read on the write edge.

First-field row count
---------------------

``ffrow_count`` is the number of macroblock rows of field A that the
first-field encoder has written through ``thru_in``, from 1 to H, one count
per row in order. The encoder presents the count of a row no earlier than
the cycle in which the row's last write is on ``thru_in``. The gate takes a
count three cycles after the edge that accepted it, so a field A request
that the count allows leaves ``req_data`` after the row's last write has
left ``thru_out``. The memory controller orders a read after every earlier
write to the same line.

The encoder may start the next frame's field A, and its counts, while we
still search the old one. The specification's gate keeps those counts apart.
The encoder must not be more than one field ahead, so no count of the field
after next arrives before the first request of the next field has been
taken.

``ffrow_ready`` is high whenever the core is out of reset and holds a
configuration.

A core reset clears the gate. The encoder must therefore present its
latest count again once ``ffrow_ready`` rises after a core reset, even when
it has no new row to report, or the field in progress could never be
fetched again. After a core reset the source sends the second field of the
frame whose field A the encoder is writing or has written last, and every
count accepted before that field's ``cur_sof``, the repeated one included,
is of that field A.

Pass-through
------------

``thru_out`` equals ``thru_in`` three ``clk`` cycles earlier, in every
cycle of function mode, whatever ``rst_n`` does. The three stages have no reset and no flow control,
and they do not interpret the bus. The first-field encoder and the frame
store use this format, which the testbench follows:

.. list-table::
   :header-rows: 1

   * - ``thru_in`` bits
     - field
   * - 143
     - valid
   * - 142
     - start of field, with the first beat of a field
   * - 141:128
     - zero
   * - 127:0
     - 16 pixels

The beats of a field are written in raster order, W beats per line and 16H
lines, from the beat with start of field. Since the field is a whole number
of macroblocks, the frame store holds lines 540 to 543 of a 1080i field.

Partition ports
---------------

All partition ports but scan are on the north edge. Every input is captured
in a flip-flop beside its pin and every output comes from one.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, reset synchronized by the top
   * - ``strap_field``, ``strap_half``
     - in
     - 1
     - field (0 A, 1 B) and half (0 left, 1 right) that the instance serves
   * - ``tok_valid``, ``tok_kind``
     - in
     - 1, 2
     - token: 0 pause, 1 search, 2 refine, 3 readout
   * - ``tok_pair``
     - in
     - 1
     - pause: the beat after the held one is written too
   * - ``tok_first``
     - in
     - 1
     - search: first token of a macroblock, which carries the descriptor
   * - ``tok_group``, ``tok_vpos``, ``tok_row``
     - in
     - 1, 6, 5
     - search: g, dy + 16 (0 to 32) and row r; refine and readout: row k
   * - ``tok_lane``
     - in
     - 2
     - refine: lane 0, 1 or 2
   * - ``tok_mbx``, ``tok_mby``, ``tok_width``, ``tok_height``, ``tok_off``
     - in
     - 7, 6, 7, 6, 3
     - descriptor: macroblock position, W, H, ring offset of its row
   * - ``tok_rx_a``, ``tok_rl_a``, ``tok_rx_b``, ``tok_rl_b``, ``tok_roff``
     - in
     - 12, 6, 12, 6, 3
     - readout: region left pixel (signed) and window line for each field,
       and the ring offset of the region's row
   * - ``row_data``
     - in
     - 128
     - current macroblock row, two cycles after its token
   * - ``win_valid``, ``win_tag``, ``win_data``
     - in
     - 1, 16, 128
     - fill beat
   * - ``best_valid``, ``best_data``
     - out
     - 1, 93
     - refined bests, lane n in bits 31n+30 to 31n:
       {ok, vy[6:0], vx[6:0], cost[15:0]}
   * - ``pred_valid``, ``pred_data``
     - out
     - 1, 144
     - readout row of 18 pixels
   * - ``bist_start``
     - in
     - 1
     - memory test start, a one-cycle pulse
   * - ``bist_busy``
     - out
     - 1
     - memory test of the four banks under way
   * - ``bist_fail``
     - out
     - 4
     - fail flag of bank b (``u_banks.g_bank[b]``) in bit b
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - south edge; chains are stitched in the layout

Token timing at the partition pins
----------------------------------

Times count in ``clk`` cycles from the token's cycle on the ``tok_*`` pins.

.. list-table::
   :header-rows: 1

   * - token
     - input
     - output
   * - search (g, dy, r)
     - ``row_data`` = cur row r at +2
     -
   * - refine (lane n, row k)
     - ``row_data`` = cur row ``b + k - 1`` at +2, b = 8 for lane 2, else 0
     - ``best_valid`` after the last row of lane 2
   * - readout (row k)
     -
     - ``pred_data`` = 18 pixels of window line ``rl + k`` from pixel ``rx``
       at +4, for the partition's own field
   * - pause (pair)
     - beat on ``win_*`` at -1, and the next one at 0 if pair
     - both written at the edge that ends cycle +1

The search tokens of one macroblock run g = 0, then 1, dy from -16 to +16
and r from 0 to 15, with pauses and readout tokens of the previous
macroblock between them. Refine tokens run lane 0 (k = 0 to 17), then lane 1
and lane 2 (k = 0 to 9 each). The sequencer leaves at least
``SEARCH_TO_REFINE`` cycles after the last search token, so that the integer
bests are settled, and starts the next macroblock's search after
``best_valid``.

A pause writes the beat that was on the ``win_*`` pins in the cycle before
the pause token, and with ``tok_pair`` also the beat in the pause token's own
cycle. A partition writes only valid beats of its own field. Two beats are a
pair only when they come from different fields, or from one field, one slot
and consecutive window lines, so a pair never needs one bank twice.

Register ring
-------------

The ring is a daisy chain of byte registers on ``ring_clk``. Each byte
entering on ``ring_in`` leaves on ``ring_out`` one cycle later, changed only
by a read of our registers. A packet is two valid bytes in consecutive
cycles, a header ``{write, address[6:0]}`` and a data byte. The node owns
addresses 0x20 to 0x2f. A write packet to one of them stores the data byte
and leaves unchanged. A read packet leaves with the register's value in its
data byte. Packets may follow one another with no idle cycle.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - bits
     - reset
     - meaning
   * - 0x20
     - ``WIDTH``
     - 6:0
     - 120
     - W, picture width in macroblocks
   * - 0x21
     - ``HEIGHT``
     - 5:0
     - 34
     - H, field height in macroblock rows
   * - 0x22
     - ``FLAGS``
     - 0
     - 1
     - ``second_bottom``: the second field is the bottom field
   * - 0x23
     - ``BIAS_16X8``
     - 7:0
     - 0
     - added to the 16x8 cost
   * - 0x24
     - ``BIAS_DP``
     - 7:0
     - 0
     - added to the dual-prime cost
   * - 0x25
     - ``COMMIT``
     - 0
     - 0
     - a write with bit 0 set sends the configuration to the core, whatever
       its other bits
   * - 0x26
     - ``STATUS``
     - 1:0
     - 0
     - read only: bit 0 transfer busy, bit 1 core holds a configuration
   * - 0x27
     - ``MBIST_CTRL``
     - 0
     - 0
     - write 1: start a memory test
   * - 0x28
     - ``MBIST_STATUS``
     - 2:0
     - 0
     - read only: bit 0 test running, bit 1 test done, bit 2 any fail flag
       set
   * - 0x29
     - ``MBIST_FAIL0``
     - 7:0
     - 0
     - read only: fail flags of partitions 0 and 1
   * - 0x2a
     - ``MBIST_FAIL1``
     - 7:0
     - 0
     - read only: fail flags of partitions 2 and 3
   * - 0x2b
     - ``MBIST_FAIL2``
     - 3:0
     - 0
     - read only: fail flags of the top's four SRAMs

The configuration reaches the core through a four-phase handshake whose
data register has no reset. The core takes a new configuration at the next
``cur_sof``.

Bits outside a register's listed bits read as 0 and ignore writes.
Addresses 0x2c to 0x2f read as 0 and ignore writes. ``COMMIT`` and
``MBIST_CTRL`` read as 0. The memory test's registers are described under
Memory test below.
A write to ``COMMIT`` with bit 0 set starts a transfer, whatever its other
bits, of ``WIDTH``, ``HEIGHT``,
``FLAGS``, ``BIAS_16X8`` and ``BIAS_DP`` as they are at that moment, and is
ignored while ``STATUS`` bit 0 is set, so software waits for bit 0 to clear
before it commits again. Bit 0 is set from the ``COMMIT`` until the core's
acknowledge has fallen, which takes a few ``ring_clk`` cycles. Bit 1 is 0
from a core reset until the core has taken a transfer, and follows the core
by a few ``ring_clk`` cycles through a synchronizer. After a core reset the
core asks the ring for a transfer, and the ring starts one with its
registers as they are, as if ``COMMIT`` had been written. When the ring is
in reset at that time, it starts the transfer after its own release.

Resets
------

Both resets are low active and asserted asynchronously. Each is released
through a two-flop synchronizer on its own clock, so its logic leaves reset
after the second or third rising edge of that clock after the pin rises,
depending on where the rise falls. In ``scan_mode`` the pins drive the
resets directly. A reset of one domain alone leaves the other domain
running.

Core reset
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - from ``rst_n`` falling
     - after the release
   * - ``cur_ready``
     - low
     - low until the core holds a configuration, then as usual; beats are
       discarded until one with ``cur_sof``
   * - ``ffrow_ready``
     - low
     - low until the core holds a configuration
   * - ``fill_credit``
     - low
     - eight credits once the core holds a configuration, then one per beat
   * - ``req_valid``
     - low
     - a marker first, then strip requests
   * - ``res_valid``
     - low
     - results of the new field only
   * - ``thru_out``
     - ``thru_in`` three cycles earlier
     - ``thru_in`` three cycles earlier
   * - ring ports
     - as usual
     - as usual

A core reset drops the results queue, the strips in the banks, the
current buffer and the row-count gate. Fill beats that arrive while the core
is in reset are ignored and return no credit. The ring keeps its registers and
answers accesses throughout, the first ring cycle after the release
included. After the release the core takes the first complete transfer, so
it ends with the ring's values whether a transfer was under way or not.

The marker carries the epoch, a 3-bit count that advances at every release
of the core reset. It is cleared to 0 only while ``rst_n`` and
``ring_rst_n`` are low together, as at power-up, and leaves that reset
through its own synchronizer on ``clk``, so a reset of either domain alone
keeps it. The memory controller must hold no requests across such a reset
of both domains. Beats that arrive before the marker's beat of the current
epoch, older markers included, are discarded with their credit returned.
The memory controller must reset its credit counter with our core reset and
should discard the requests it holds. If it keeps them, their beats are
discarded as above, as long as no request is kept across eight core resets.

A core reset also ends a memory test and lifts its traffic lock, as given
under Memory test below.

Ring reset
~~~~~~~~~~

From ``ring_rst_n`` falling until the ring leaves reset, ``ring_out_valid``
is low and bytes on ``ring_in`` are dropped. A packet whose first byte is
sampled by one of the first three ``ring_clk`` edges after ``ring_rst_n``
rises may therefore be lost, and from the fourth edge on every packet is
taken. The ring registers return to their reset values, and ``COMMIT`` and
``STATUS`` bit 0 read as 0. The core keeps running on the configuration it
holds, and ``STATUS`` bit 1 shows it again a few ``ring_clk`` cycles after
the release.

The handshake's data register has no reset, so a core that samples it
during a ring reset sees stable data and takes either the transfer whole or
nothing. After the release the ring starts no transfer until the core's
acknowledge has fallen.

A memory test in the core runs on through a ring reset, as given under
Memory test below.

Memory test
-----------

Software starts a test of all twenty SRAMs by writing 1 to ``MBIST_CTRL``,
and reads the outcome from ``MBIST_STATUS`` and ``MBIST_FAIL0`` to
``MBIST_FAIL2``. The specification gives the algorithm, the test time and
the faults covered. Below, edge A is the ``clk`` edge at which the core
accepts a start and sets ``test_running``, and cycle A is the cycle that
begins at it.

Registers
~~~~~~~~~

A write to ``MBIST_CTRL`` with bit 0 set asks for a test, whatever its
other bits, so software that writes unused addresses must keep bit 0 of
0x27 clear. The ring takes such a write unless ``MBIST_STATUS`` bit 0 is
set or an earlier start is still in its handshake, and ignores it
otherwise. It ignores every write with bit 0 clear.

The core clears its flags when it accepts a start, so a start written
just after a test could clear them before the ring has loaded them. The
ring therefore holds a start that it has taken until the result of the
last test has crossed: its synchronized running must be low in this
``ring_clk`` cycle and the one before, and its own done bit must equal its
synchronized done. The wait is at most two ``ring_clk`` cycles, and none
when the ring already shows the last test done, or no test since a core
reset. The start then crosses into the core through a four-phase handshake
like the configuration transfer.

The core accepts a start unless a test is running. It then clears every
fail flag and ``test_done`` and sets ``test_running``. A start that reaches
the core while it is in reset waits, and is accepted after the release.

``MBIST_STATUS`` bit 0 follows ``test_running`` through a two-flop
synchronizer, two or three ``ring_clk`` edges after the core. Bit 1 is the
ring's own done bit. It follows ``test_done`` through its own
synchronizer and one more ``ring_clk`` edge. The two levels cross on
separate synchronizers, so at the end of a test bit 0 clears up to two
``ring_clk`` cycles before bit 1 sets, never after it, and one read of a
poll between them can show neither (0x00). Software therefore waits for
bit 1. At the end of a test a read with bit 1 set always shows bit 0
clear. Just after a start that follows a finished test without a core
reset, one read can show both bits set, with the previous test's flags
(0x03 or 0x07).

In the ``ring_clk`` edge at which bit 1 sets, the ring loads all twenty
fail flags into its own copies, so any read that shows bit 1 set also
shows every flag of that test. The flags in the core are final two ``clk``
cycles before ``test_done`` rises and stay so until the core accepts the
next start, which the ring holds back until this load, so the load never
sees one change. The copies clear at the edge at which bit 1 clears, when
the ring sees done fall after the next accepted start or a core reset.
``MBIST_FAIL0`` to ``MBIST_FAIL2`` read the copies, and ``MBIST_STATUS``
bit 2 is their OR, so bit 2 and the three fail registers read 0 whenever
bit 1 reads 0.

.. list-table::
   :header-rows: 1

   * - register
     - bit
     - SRAM
   * - ``MBIST_FAIL0``
     - 4p + b, p = 0 or 1, b = 0 to 3
     - bank b of partition p, ``u_search<p>.u_banks.g_bank[b].u_bank``
   * - ``MBIST_FAIL1``
     - 4(p - 2) + b, p = 2 or 3
     - bank b of partition p
   * - ``MBIST_FAIL2``
     - 0
     - current buffer 0, ``u_current.u_left``
   * - ``MBIST_FAIL2``
     - 1
     - current buffer 1, ``u_current.u_right``
   * - ``MBIST_FAIL2``
     - 2
     - dual-prime 0, ``u_dual_prime.u_region_a``
   * - ``MBIST_FAIL2``
     - 3
     - dual-prime 1, ``u_dual_prime.u_block_b``

Partition pins
~~~~~~~~~~~~~~

The top sends ``bist_start`` to all four partitions in the same cycle.
Cycle s is the cycle in which it is high on a partition's pins.

.. list-table::
   :header-rows: 1

   * - port
     - behaviour
   * - ``bist_start``
     - High for one cycle. Ignored while a test of the partition runs.
   * - ``bist_busy``
     - High from cycle s+3 to cycle s+5129 (5,127 cycles), and low
       otherwise. It falls one cycle after the last change of
       ``bist_fail``.
   * - ``bist_fail``
     - The previous test's flags up to cycle s+3, and 0 from cycle s+4.
       Bit b sets at the first mismatch on bank b and stays set. Final
       whenever ``bist_busy`` is low.

Both outputs are low while the partition is in reset.

Traffic and resets during a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - the traffic lock
     - Set at edge A and held until the next core reset. The ports that it
       stops are driven from registers, so they go quiet from edge A+1, as
       the rows below give. No token leaves the sequencer from cycle A+1.
   * - a result waits, ``res_valid`` high and ``res_ready`` low, when a
       test starts
     - ``res_valid`` stays high with its data until ``res_ready`` takes it
       or a core reset comes. It rises at no edge after A until the core
       reset, and results still queued are lost at that reset.
   * - a request waits, ``req_valid`` high and ``req_ready`` low, when a
       test starts
     - As for a result. No later request is offered, a marker included.
   * - macroblock beats and row counts when a test starts
     - ``cur_ready`` and ``ffrow_ready`` are low from cycle A+1 until the
       core reset. A beat or count taken up to edge A+1 is lost at that
       reset.
   * - fill beats in flight when a test starts
     - A beat on the ``fill_*`` pins in cycle A-1 or later is discarded,
       neither written nor credited. An earlier beat is written as usual.
       ``fill_credit`` is low from cycle A+1, so a credit still owed for an
       earlier beat may not return. The memory controller's reset with the
       core after the test makes that good.
   * - a second write of 1 to ``MBIST_CTRL`` during a test
     - Ignored by the ring while ``MBIST_STATUS`` bit 0 reads 1, which
       lasts two or three ``ring_clk`` cycles past the end of the test in
       the core. The test, its flags and its end are unchanged. A write
       after bit 0 has cleared starts a new test once the ring has loaded
       the flags.
   * - a start after a finished test, without a core reset
     - A new test runs once the ring has loaded the previous test's flags,
       and the traffic lock stays. Until bit 1 of ``MBIST_STATUS`` clears,
       a read can still show the previous test's done and flags, so
       software waits for bit 1 to read 0 before it waits for it to read
       1.
   * - a core reset alone during a test
     - The test ends at once, and every port behaves as in the core reset
       above. The fail flags, ``test_running`` and ``test_done`` clear, and
       ``MBIST_STATUS`` bits 0 and 1 read 0 a few ``ring_clk`` cycles
       later. The ring's copies are already 0, since done fell at the
       start. The traffic lock is lifted, and after the release the core is
       as after power-up. The SRAM contents are undefined, and no result
       reads them.
   * - a core reset alone just after a test ends
     - The core's flags and ``test_done`` clear. The ring's copies clear
       when it sees done fall. A reset within about three ``ring_clk``
       cycles of the rise of ``test_done`` can clear flags before the ring
       loads them, and a read can then show done without them for one or
       two ``ring_clk`` cycles. Software reads the flags before it resets
       the core.
   * - a ring reset alone during a test
     - The test runs on with its traffic lock and the core's flags. The
       ring's registers and its copies of the flags read 0 after the
       release, and a write to ``MBIST_CTRL`` during the reset is dropped.
       Bit 0 shows the running test again a few ``ring_clk`` cycles after
       the release, and a write taken before that is dropped when it does.
       When the ring sees done rise, at the test's end or soon after the
       release if the test has already ended, it loads the flags as usual.
   * - a core reset while the start is still crossing
     - The core takes the start after the release if the ring's request is
       still high then. This holds also when the core had already accepted
       the start before the reset, which ended that test, so a test runs
       after the reset. ``MBIST_STATUS`` bit 0 shows it.
   * - a ring reset while the start is still crossing
     - The test starts or not, and the order is free. The ring starts no
       handshake until the core's acknowledge has fallen. With no test
       since the last core reset, ``MBIST_STATUS`` shows which after the
       release. After an earlier test with no core reset since, a lost
       start leaves bit 1 set with the earlier test's flags, which a reader
       cannot tell from a new test's, so software that must know resets the
       core before each start, as the production sequence does.
   * - ``COMMIT`` during a test
     - The transfer completes as usual. After the core reset that follows
       the test, the core asks for the configuration again and takes the
       ring's values.
   * - the first access after the core reset that follows a test
     - Every port behaves as after power-up, from the first cycle after the
       release. The ring answers throughout. The core asks for the
       configuration, keeps ``cur_ready`` and ``ffrow_ready`` low until it
       holds it, then issues eight credits and sends a marker of the next
       epoch. The memory controller must reset its credit counter with this
       reset. No test pattern reaches a result. Bank words outside the field
       can be read before they are written, as they could hold stale data
       before release 1.4, and every candidate and neighbour that uses them
       is masked. Every other word is written before it is read.
   * - the pass-through during a test
     - Unaffected. ``thru_out`` follows ``thru_in`` by three cycles.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - fill write and a search, refine or readout read on one bank
     - The pause holds the write edge in all four partitions and no read
       token is issued on it. The write always lands at its edge.
   * - two beats in one pause
     - They form a pair only when they use different banks, so both are
       written.
   * - two fills to one slot and line
     - The later one wins. The fetch rule never refills a slot while a
       macroblock still needs its old strip, so this does not occur in
       operation.
   * - fill beats and requests after a core reset
     - Beats before the marker beat of the current epoch are discarded and
       their credits returned. No beat of an earlier request is written,
       even after a second reset before the first marker returns.
   * - first-field row count and the pass-through writes of that row
     - The count is taken three cycles after it is accepted, and the memory
       controller orders the read after the write, so a request never reads
       a line before its write.
   * - row counts of the next field A while we search the old one
     - The gate holds them in ``count_next`` until we start the next field.
   * - credits at reset and in steady state
     - The controller's count is 0 at a core reset, eight after the initial
       credits, and one comes back per beat written or discarded, so at most
       eight beats are in flight.
   * - configuration transfer and a ring reset
     - The core keeps its old configuration or takes the new one whole,
       never a mix. The ring starts no transfer until the acknowledge falls.
   * - configuration transfer and a core reset
     - After the release the core takes the transfer under way or the one
       it asks for, and holds ``cur_ready`` low until it has it.
   * - ``COMMIT`` while a transfer is busy
     - Ignored.
   * - register write while a transfer is busy
     - The transfer carries the values of its start, and the write waits
       for the next ``COMMIT``.
   * - new configuration and ``cur_sof``
     - The configuration held when the ``cur_sof`` beat is accepted applies
       to the whole field. A transfer that ends within a few cycles of that
       edge may apply to this field or the next, so the order is free there.
   * - results and ``res_ready`` low
     - Results wait in the queue. No macroblock starts without room for its
       result, and no result is dropped or reordered.
   * - current-macroblock input and the broadcast on the current buffer
     - Beats are written only on edges that no token reads. ``cur_ready``
       falls when the four slots are taken. No beat is lost.
   * - current-macroblock beats after a core reset
     - Discarded until a beat with ``cur_sof``. The abandoned field gives no
       further results.
   * - pass-through and either reset
     - Unaffected. ``thru_out`` follows ``thru_in`` by three cycles.

Neighbours
----------

The memory controller must:

- return the beats of every request in request order, the first line
  first, with the tag given above, and exactly one beat for a marker,
- send a beat only while it holds a credit,
- reset its credit counter to 0 with our ``rst_n``, and should discard the
  requests it holds at that reset,
- order a read after every earlier write to the same line, the writes that
  leave our ``thru_out`` included,
- tell the frames apart by order, since a request names no frame. The
  requests of one reference field come in raster order of macroblock row
  (``16 row = field line + 16 - window line``) and strip, so a request whose
  row and strip are not higher than those of the previous request of the
  same reference field belongs to the next field. Field A of that next
  field is the next frame's first field, and field B is the second field
  that we searched last. The first field after our core reset is of the
  frame that the source sends then (First-field row count).

The first-field encoder must:

- write field A through ``thru_in`` in the format above, a whole number of
  macroblock rows per field,
- present the count of a row no earlier than the row's last write,
- count 1 to H once per field, and stay at most one field ahead of our
  search,
- present its latest count again when ``ffrow_ready`` rises after our core
  reset.

Ties after the ECO
------------------

The ECO changes one thing at the ports: which vector a partition reports
on ``best_data`` when candidates of a lane cost the same. Formats, costs and
the timing of ``best_valid`` and ``res_valid`` stay as they are. The
specification's tie rule of the ECO defines the compare.

.. list-table::
   :header-rows: 1

   * - port
     - compare
     - frozen design
     - after the ECO
   * - ``best_data``, each lane
     - integer candidates, and the eight neighbours against the integer
       best they refine
     - the first in scan order
     - the smallest ``|vx| + |vy|`` in half-pel units, then the first in
       scan order
   * - ``res_data``
     - lane bests of the four partitions
     - the lower partition index
     - unchanged
   * - ``res_data``
     - dual-prime mv from partitions 2 and 3, and its differential
     - partition 2, the first differential in order
     - unchanged
   * - ``res_data``
     - modes
     - the lower mode code
     - unchanged

A result can therefore carry the longer of two vectors of equal cost when
they come from different partitions, because the top still takes the lower
partition. When both come from one partition, the result carries the
shorter.
