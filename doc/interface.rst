ganges-me interface
===================

This document gives what is seen at the ports and registers of both levels,
cycle by cycle where it matters. Every link is valid/ready unless noted: a
transfer happens on a rising edge of its clock where valid and ready are both
high. Pixels are 8 bits, and pixel j of a word lies in bits 8j+7 to 8j.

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
     - marker, field, slot and window line of the beat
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
   * - 13:0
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
   * - 4:0
     - zero

The memory controller sends a beat only while it holds a credit, and spends
one per beat. The estimator issues eight credits after a core reset ends,
one per cycle, and returns one for every beat that it writes or discards.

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
     - search: g, dy + 16 and row r; refine and readout: row k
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
data byte.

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
     - write 1: send the configuration to the core
   * - 0x26
     - ``STATUS``
     - 1:0
     - 0
     - read only: bit 0 transfer busy, bit 1 core holds a configuration

The configuration reaches the core through a four-phase handshake whose
data register has no reset. The core takes a new configuration at the next
``cur_sof``.
