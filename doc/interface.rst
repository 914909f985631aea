Novelda-BFP interface
=====================

The block is seen at two levels. ``bfp_top`` is the block that chip integration instantiates. ``bfp_tile`` is the
hardened tile, of which the top holds eight, and it is verified on its own at its ports. The hash functions, the
filter's geometry and the parameters are given in the *Novelda-BFP specification* (section Function).

The block has no software-visible register file. Its state is set by control beats on the row streams and read back in
the status beat, as listed under Control state.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - clock of everything but the feedthrough
   * - ``fabric_clk``
     - in
     - 1
     -
     - clock of the feedthrough
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - asynchronous
     - fabric reset, active low
   * - ``s_row0_tdata``
     - in
     - 512
     - core
     - four tuple lanes, lane ``i`` in ``[128*i +: 128]`` with the key in the lane's ``[63:0]`` and the payload in
       ``[127:64]``
   * - ``s_row0_tkeep``
     - in
     - 64
     - core
     - lane ``i`` is valid when ``tkeep[16*i +: 16]`` is all ones
   * - ``s_row0_tuser``
     - in
     - 1
     - core
     - 1 marks a control beat
   * - ``s_row0_tlast``
     - in
     - 1
     - core
     - not used by the block
   * - ``s_row0_tvalid``
     - in
     - 1
     - core
     - beat valid
   * - ``s_row0_tready``
     - out
     - 1
     - core
     - beat accepted, registered
   * - ``s_row1_*``
     -
     -
     - core
     - stream 1, the same six ports as stream 0
   * - ``m_line_tdata``
     - out
     - 512
     - core
     - a line of four tuples, tuple ``i`` in ``[128*i +: 128]``, or the status words
   * - ``m_line_tkeep``
     - out
     - 64
     - core
     - 16 ones for each valid tuple lane, all ones on the status beat
   * - ``m_line_tuser``
     - out
     - 5
     - core
     - ``[3:0]`` partition, ``[4]`` 1 on the status beat
   * - ``m_line_tlast``
     - out
     - 1
     - core
     - 1 on the status beat only
   * - ``m_line_tvalid``
     - out
     - 1
     - core
     - beat valid, registered
   * - ``m_line_tready``
     - in
     - 1
     - core
     - beat accepted
   * - ``ft_in_data``
     - in
     - 520
     - fabric
     - feedthrough input
   * - ``ft_out_data``
     - out
     - 520
     - fabric
     - ``ft_in_data`` delayed by exactly two ``fabric_clk`` edges
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 38
     -
     - scan chain inputs, ``[31:0]`` tile chains (tile ``t`` chain ``c`` at ``4*t + c``), ``[35:32]`` top core
       chains, ``[37:36]`` top fabric chains
   * - ``scan_out``
     - out
     - 38
     -
     - scan chain outputs, numbered as ``scan_in``

A transfer takes place at a rising clock edge at which both ``tvalid`` and ``tready`` are high, as in AXI4-Stream.

Row streams
-----------

A data beat (``tuser`` = 0) carries up to four tuples. A lane whose 16 ``tkeep`` bits are all ones is valid. A lane
whose bits are all zeros, or neither all ones nor all zeros, is skipped. A beat with no valid lane is accepted and has no
effect. In the build phase every valid lane is a build key, and in the probe phase a probe tuple.

A control beat (``tuser`` = 1) carries an opcode in ``tdata[3:0]``. The rest of ``tdata`` and all of ``tkeep`` are
ignored on a control beat.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Effect
   * - ``4'h1``
     - BUILD
     - later tuples are build keys
   * - ``4'h2``
     - PROBE
     - later tuples are probe tuples
   * - ``4'h3``
     - CLEAR
     - every tile zeroes its filter once all earlier keys have completed
   * - ``4'h4``
     - FLUSH
     - ends the batch and sends the status beat
   * - any other
     - NOP
     - barrier only

Control beats come in pairs. The ``n``-th control beat of stream 0 pairs with the ``n``-th control beat of stream 1,
and a control beat waits in its stream's holding register until the other stream's control beat has arrived. The pair
acts with stream 0's opcode. If stream 1's opcode differs, the mismatch flag is set for the current batch. A
mismatched pair whose stream 0 opcode is FLUSH sets the mismatch flag of the batch that it ends.

Line output
-----------

A line beat carries one to four tuples of one partition in the lowest lanes. ``m_line_tkeep`` has 16 ones for each
tuple, ``m_line_tuser[3:0]`` gives the partition, ``m_line_tuser[4]`` and ``m_line_tlast`` are 0. Full lines carry four
tuples. A partial line (one to three tuples) is sent only at a flush, at most once per partition and tile.

Because the merge moves half-lines, the output carries at most one line every two cycles.

The status beat has ``m_line_tuser`` = ``5'h10`` (partition 0), ``m_line_tlast`` = 1 and ``m_line_tkeep`` all ones.
``m_line_tdata`` holds eight 64-bit words. Every count is that of the batch that just ended, since the previous flush
or reset, kept in 32 bits (modulo 2\ :sup:`32`) and zero-extended.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - ``[63:0]``
     - batch number, 0 for the first batch after reset and 1 more for every flush
   * - 1
     - ``[127:64]``
     - probe tuples accepted in the batch
   * - 2
     - ``[191:128]``
     - survivors in the batch, the sum of the eight tiles' end markers
   * - 3
     - ``[255:192]``
     - lines sent in the batch, the status beat not included
   * - 4
     - ``[319:256]``
     - build keys accepted in the batch, each key counted once
   * - 5
     - ``[383:320]``
     - flags, bit 0 set when the phase is BUILD at the flush, bit 1 set when a control pair of the batch mismatched,
       bit 2 set when the batch began in the BUILD phase, the other bits 0
   * - 6
     - ``[399:384]``
     - revision, the major number in the word's bits ``[15:8]`` and the minor number in ``[7:0]``, ``16'h0200`` in
       release 2.0
   * - 6
     - ``[447:400]``
     - zero
   * - 7
     - ``[511:448]``
     - zero

A batch begins at a core reset, in the PROBE phase, or at the flush that ended the batch before it. FLUSH does not
change the phase, so the phase that a flush finds is the phase in which the next batch begins, and the first batch
after a core reset reports bit 2 as 0. Bits 0 and 2 of word 5 differ when the batch ended in another phase than it
began. A batch that changed phase and went back before its flush shows them equal, and words 1 and 4 can then both
be non-zero.

The revision is a constant of the design and is the same on every status beat. Release 1.3 differs from release 2.0
only in the revision, which it reports as ``16'h0103``. Release 1.2 reports bit 2 of word 5 as 0 on every status beat
and the revision as ``16'h0102``. Every other bit of the status beat, and every line, is the same in all three
releases.

The number of lines in a batch depends on how the dispatcher spread the probe tuples over the tiles, so word 3 can
only be compared with the lines counted at the port. With ``n`` survivors in a partition it lies between
``ceil(n / 4)`` and ``floor((n + 3 * min(8, n)) / 4)`` lines for that partition.

Feedthrough and scan
--------------------

``ft_out_data`` shows after an edge the value that ``ft_in_data`` had before the previous edge, so a value takes
exactly two ``fabric_clk`` edges from input to output. The feedthrough has no handshake and never stalls.

``scan_en`` is 0 in functional operation. Each tile chain runs from ``scan_in`` to ``scan_out`` through an AND with
``scan_en`` at both ends, so in functional operation the tiles' chain inputs are 0 and ``scan_out[31:0]`` reads 0. The
top's own chains are stitched after placement, and in the RTL ``scan_out[37:32]`` is tied to 0.

Tile ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - clock
   * - ``rst_n``
     - in
     - 1
     - core
     - reset, synchronous, active low
   * - ``in_valid``
     - in
     - 1
     - core
     - an entry is offered this cycle
   * - ``in_kind``
     - in
     - 2
     - core
     - ``2'b00`` build key, ``2'b01`` probe tuple, ``2'b10`` or ``2'b11`` control word
   * - ``in_data``
     - in
     - 128
     - core
     - a tuple (key ``[63:0]``, payload ``[127:64]``) or a control word (opcode ``[3:0]``)
   * - ``in_credit``
     - out
     - 1
     - core
     - one pulse per freed input-queue entry
   * - ``line_valid``
     - out
     - 1
     - core
     - half-line valid, registered
   * - ``line_data``
     - out
     - 256
     - core
     - a half-line, low slot ``[127:0]`` and high slot ``[255:128]``, or an end marker
   * - ``line_user``
     - out
     - 8
     - core
     - half-line fields, see below
   * - ``line_ready``
     - in
     - 1
     - core
     - half-line accepted
   * - ``scan_en``
     - in
     - 1
     -
     - 1 in shift mode
   * - ``scan_in``
     - in
     - 4
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 4
     -
     - scan chain outputs, tied to 0 in the RTL

The tile takes one entry in every cycle in which ``in_valid`` is high. The sender may offer an entry only against a
credit. The tile's control words act as in the row streams, except that BUILD, PROBE and NOP are barriers only, because
the tile learns the kind of every tuple from ``in_kind``. A build key and a probe tuple must have a control word between
them, as the top always sends.

A line is sent as two half-lines on consecutive transfers, the first (``line_user[6]`` = 0) and then the second
(``line_user[6]`` = 1). The tile never interleaves the halves of different lines, and the second half follows in the
next cycle that ``line_ready`` allows. A transfer takes place at an edge at which ``line_valid`` and ``line_ready`` are
both high, and a refused half-line or end marker stays on the port unchanged until it is taken. Slot 0 of a line is the
first half's low slot, slot 1 its high slot, slot 2 the second half's low slot and slot 3 its high slot. A partial line
of ``k`` tuples fills slots 0 to ``k - 1``. An empty slot has its valid bit at 0 and its data at 0.

.. list-table::
   :header-rows: 1

   * - ``line_user`` bits
     - Meaning
   * - ``[3:0]``
     - partition
   * - ``[4]``
     - low slot valid
   * - ``[5]``
     - high slot valid
   * - ``[6]``
     - 1 on the second half of a line
   * - ``[7]``
     - 1 on an end marker

The end marker is a single beat that follows the tile's last line of the batch. It has ``line_user`` = ``8'h80``,
``line_data[31:0]`` = the survivors of the batch in this tile, ``line_data[63:32]`` = the probe tuples of the batch taken
by this tile, and the rest of ``line_data`` at 0.

Credits
-------

A credit stands for one free entry of a tile's input queue. The top keeps one counter per tile:

* Every counter is 0 after a core reset.
* A counter counts up on each ``in_credit`` pulse and down on each entry sent to its tile. It never exceeds
  ``QUEUE_DEPTH`` and never goes below 0.
* Each tile, after its reset and the clear that follows, sends ``QUEUE_DEPTH`` pulses on consecutive cycles, which hand
  the top its initial credits.
* ``s_row0_tready`` and ``s_row1_tready`` stay low until every counter has reached ``QUEUE_DEPTH`` once. After that, an
  idle block keeps both high.

A probe tuple needs one credit of the tile it goes to. A build key and a control pair go to all eight tiles in one cycle
and need a credit at each.

Latency
-------

Clock edges are counted from edge 0, at which the tile's input register captures a key (``in_valid`` high at the port
in the cycle before it). For a lone key in an idle tile (queue and window empty, output idle, ``line_ready`` high):

* The key's line-buffer write happens at the latest at edge 9, whether its three probes fall in one, two or three banks.
  This internal limit is checked by an assertion in the tile.
* If the key completes a line, the first half of that line is on the tile's port (``line_valid`` high,
  ``line_user[6]`` = 0) at the latest from edge 12 on, and its second half follows in the next cycle that ``line_ready``
  allows.

Requests that meet
------------------

Same filter word
~~~~~~~~~~~~~~~~

Two build keys whose bits fall in one bank word, sent back to back, both stick. The bank grants the second build at
least two cycles after the first, after the first has written its word back, so a later probe of either key finds its
bit set.

Within a tile a probe and a build never share the window, because a phase change is a control pair and a control entry
waits until the window is empty. A probe therefore sees every build that was ahead of the PROBE pair, and no build that
follows a later BUILD pair. At the ports the outcome of a build and a probe of the same key depends only on their order
relative to the control pairs, on either stream and in any tile. A key built before the PROBE pair always survives a
later probe, unless a CLEAR comes between them.

Same bank
~~~~~~~~~

Probes that want one bank are granted one per cycle, oldest slot first. A build's grant blocks that bank in the next
cycle. Contention changes only the time at which a key completes, never its result.

Same partition
~~~~~~~~~~~~~~

Every partition has two line buffers in each tile. A survivor whose partition has both buffers busy (one being filled,
the other queued or being read) stalls the tile's window until a buffer's second half has been read. No tuple is dropped
or overwritten. The order of tuples within a partition and their grouping into lines are free.

Control against tuples
~~~~~~~~~~~~~~~~~~~~~~

Every tuple accepted ahead of a control pair, on either stream, is handled under the state before the pair, and every
later tuple under the state after it. No key ahead of a CLEAR loses a filter bit, and no key after it sees a bit set
before it. Every survivor of a tuple ahead of a FLUSH is sent in the batch that the FLUSH ends, and every later one in the
next batch.

The two row streams
~~~~~~~~~~~~~~~~~~~

Tuples of the two streams are independent, and the order between them is free. While one stream's control beat waits
for its partner, the other stream keeps taking data beats up to its own control beat. A mismatched pair acts with
stream 0's opcode and sets the mismatch flag.

Order of lines
~~~~~~~~~~~~~~

Within a batch the order of lines is free, across and within partitions. The order of batches is strict, and the status
beat of a batch follows every line of that batch and precedes every line of the next. While ``m_line_tready`` is low
the output holds its beat, the tiles fill and stop returning credits, and the row streams stall. No tuple is lost
however long ``m_line_tready`` stays low.

Control state
-------------

.. list-table::
   :header-rows: 1

   * - State
     - Width
     - Kept in
     - After core reset
     - Changed by
     - Seen in
   * - phase
     - 1
     - top
     - PROBE
     - BUILD and PROBE pairs (not by FLUSH)
     - status word 5 bit 0
   * - start phase
     - 1
     - top
     - PROBE
     - every FLUSH, which loads the phase then in force
     - status word 5 bit 2 of the batch's status beat
   * - batch number
     - 32
     - top
     - 0
     - 1 more after every FLUSH
     - status word 0
   * - probe tuple count
     - 32
     - top
     - 0
     - every probe tuple accepted, 0 after a FLUSH
     - status word 1
   * - line count
     - 32
     - top
     - 0
     - every line sent, 0 after a FLUSH
     - status word 3
   * - build key count
     - 32
     - top
     - 0
     - every build key accepted, 0 after a FLUSH
     - status word 4
   * - mismatch flag
     - 1
     - top
     - 0
     - a mismatched pair, 0 after a FLUSH
     - status word 5 bit 1
   * - survivor count
     - 32
     - each tile
     - 0
     - every survivor, 0 after the end marker
     - end marker ``[31:0]``, status word 2 (sum)
   * - probes taken
     - 32
     - each tile
     - 0
     - every probe tuple the tile takes, 0 after the end marker
     - end marker ``[63:32]``
   * - filter
     - 128 Kbit
     - each tile
     - empty, after the clear
     - build keys, CLEAR
     - survivors
   * - credit counters
     - 4 each
     - top
     - 0, then ``QUEUE_DEPTH``
     - see Credits
     - ``s_row*_tready``

Resets
------

Each reset acts on its own domain only. The core reset resets the row inputs, the dispatcher, the tiles, the merge, the
output assembler and every counter, and discards every beat, tuple and line that is in the block. The fabric domain
keeps running through it. The fabric reset clears the feedthrough's two stages, and the core domain keeps running
through it, with no effect on its traffic. No data crosses between the domains, so neither reset has to wait for the
other. Either clock may stop, or start later than the other, with no effect on the other domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles low
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles low
   * - ``rst_n`` of a tile
     - 3 ``core_clk`` cycles low

Four cycles give the synchronizer at least three clean samples even when the first one is uncertain. Every register
behind it is reset synchronously and needs one edge, and the top holds the tile's ``rst_n`` low for at least three
cycles.

In the sequences below, edge 0 is the first edge of the domain's clock at which the synchronizer samples the new level
of the raw reset. If the raw reset changes close to an edge, the synchronizer may take one edge more and every later
edge moves by one.

Core reset asserted
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Seen at the ports
   * - 0, 1
     - the synchronizer passes the low level, and the ports still work
   * - 2
     - a transfer can still take place at this edge, and from it on ``s_row0_tready``, ``s_row1_tready`` and
       ``m_line_tvalid`` are low, that is from the third ``core_clk`` edge after ``core_rst_n`` falls
   * - 3 until release
     - the top's logic is in reset (the tiles from edge 4), and no transfer takes place on any core port

A beat accepted at edge 2 or earlier is discarded with the rest of the block's state. Because the handshake outputs
drop one edge before the logic is reset, no port accepts a transfer while the logic behind it is in reset.
``ft_out_data`` keeps following ``ft_in_data`` throughout.

Core reset released
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Seen at the ports
   * - 0 to 3
     - the port reset ends after edge 1 and the top's logic leaves reset after edge 2, ``tready`` and ``tvalid`` stay
       low
   * - 4
     - the tiles leave reset and start their clear, 256 cycles
   * - 273
     - ``s_row0_tready`` and ``s_row1_tready`` rise, 272 cycles after the port reset has ended, once every tile has
       cleared its filter and returned its ``QUEUE_DEPTH`` credits

A beat held on ``s_row*_tvalid`` through the reset transfers at the first edge at which ``tready`` is high and is handled
like any other. The filter is empty, so a probe in that first accepted beat finds no survivors. ``m_line_tvalid`` stays
low until the first line or status beat of the new batch, whose batch number is 0.

Fabric reset
~~~~~~~~~~~~

When ``fabric_rst_n`` is asserted, ``ft_out_data`` is 0 at the latest after edge 3 and stays 0 while the reset is held.
When it is released, both stages capture again at the latest from edge 3. From then on ``ft_out_data`` follows
``ft_in_data`` by exactly two edges, and before that it is 0. The core ports keep working throughout.

Tile reset
~~~~~~~~~~

A tile is reset at every edge at which ``rst_n`` is low. After the first such edge ``in_credit`` and ``line_valid`` are
low, and the sender must keep ``in_valid`` low. After release the tile clears its filter (256 cycles) with ``in_credit``
and ``line_valid`` low, then sends exactly ``QUEUE_DEPTH`` credit pulses on consecutive cycles. The first pulse comes at
the latest 270 cycles after the first edge at which ``rst_n`` is high. An entry sent in the first cycle after the last
pulse is taken normally, and a probe finds the filter empty.
