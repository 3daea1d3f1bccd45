Malegaon-IAG interface
======================

The block takes one segment a cycle from the MAC cluster on its west edge, packs the segments of each channel into 512-bit words and issues at most one word a cycle to the ingress pipe on its east edge. A calendar decides which channel may send in each cycle. Registers and counters are reached over AHB-Lite on ``hclk``. The egress bus passes through from east to west in two register stages.

All times below are in cycles of ``core_clk`` unless ``hclk`` is named. Cycle ``k`` is the cycle in which a grant is on the port. Outputs change just after a rising edge and inputs are sampled at a rising edge.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz. Either clock may run slower than rated, if ``core_clk`` stays at least four times as fast as ``hclk``.
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 250 MHz, asynchronous to ``core_clk``. Slower rates: see ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released on an ``hclk`` edge
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - Holds every clock gate open
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs
   * - ``seg_valid``
     - in
     - 1
     - core
     - A segment is on the bus
   * - ``seg_chan``
     - in
     - 6
     - core
     - Channel of the segment
   * - ``seg_sop``
     - in
     - 1
     - core
     - First segment of a packet
   * - ``seg_eop``
     - in
     - 1
     - core
     - Last segment of a packet
   * - ``seg_bytes``
     - in
     - 7
     - core
     - Byte count, 1 to 64
   * - ``seg_err``
     - in
     - 1
     - core
     - The MAC marks the packet bad
   * - ``seg_data``
     - in
     - 512
     - core
     - Eight lanes of 8 bytes
   * - ``grant_valid``
     - out
     - 1
     - core
     - The calendar grants a slot
   * - ``grant_chan``
     - out
     - 6
     - core
     - Granted channel, 0 when ``grant_valid`` is low
   * - ``word_valid``
     - out
     - 1
     - core
     - A packed word is on the bus
   * - ``word_data``
     - out
     - 512
     - core
     - Eight lanes of 8 bytes
   * - ``word_d0_start``, ``word_d1_start``
     - out
     - 8 each
     - core
     - Start lane mask
   * - ``word_d0_end``, ``word_d1_end``
     - out
     - 8 each
     - core
     - End lane mask
   * - ``word_d0_byte``, ``word_d1_byte``
     - out
     - 3 each
     - core
     - Last valid byte in the end lane
   * - ``word_d0_chan``, ``word_d1_chan``
     - out
     - 6 each
     - core
     - Channel
   * - ``word_d0_err``, ``word_d1_err``
     - out
     - 1 each
     - core
     - The packet that ends here is bad
   * - ``egr_in``
     - in
     - 576
     - core
     - Egress bus from the east neighbour
   * - ``egr_out``
     - out
     - 576
     - core
     - Egress bus to the MAC cluster
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 59
     - hclk
     - AHB-Lite slave inputs: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hburst[2:0]``, ``hprot[3:0]``, ``hwdata[31:0]``, ``hready``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 34
     - hclk
     - AHB-Lite slave outputs

``ahb_hburst`` and ``ahb_hprot`` are not used. Every beat of a burst is served as a single transfer.

Lanes and bytes
---------------

Lane ``l`` of ``seg_data`` and ``word_data`` is bits ``64*l+63`` down to ``64*l``. Byte ``j`` of a lane is bits ``8*j+7`` down to ``8*j`` of that lane. Byte 0 of lane 0 is the first byte on the wire.

A segment occupies ``n`` lanes from lane 0:

.. list-table::
   :header-rows: 1

   * - ``seg_eop``
     - ``seg_bytes``
     - Lanes ``n``
     - End byte
     - Marks the packet bad
   * - 1
     - 1 to 64
     - ceil(bytes / 8)
     - (bytes - 1) mod 8
     - no
   * - 1
     - 0 or 65 to 127
     - 8
     - 7
     - yes
   * - 0
     - 64
     - 8
     -
     - no
   * - 0
     - any other
     - 8
     -
     - yes

Bytes of the last lane beyond the end byte are passed on unchanged. A padding lane is all zeros.

Calendar and grants
-------------------

The calendar has two banks of ``CAL_DEPTH`` entries (128 in this build). One bank is active. Each cycle out of reset the pointer reads one entry of the active bank and then advances, wrapping from ``CAL_DEPTH - 1`` to 0. An entry is read in cycle ``k - 1`` and acts in cycle ``k``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Code
     - In cycle ``k``
   * - empty
     - 0 or 3
     - nothing
   * - grant
     - 1
     - ``grant_valid`` = 1 and ``grant_chan`` = channel
   * - flush
     - 2
     - no grant, the channel is flushed (see below)

While the core is in reset the pointer is 0 and nothing is granted. Let edge ``E`` be the first ``core_clk`` edge that samples ``core_rst_n`` high. Registers first leave their reset values at edge ``E + 2``. Entry 0 is read in the cycle before that edge, so its grant is on the port right after it. The pointer then advances every cycle, so the calendar phase follows from the reset release alone. Core reset clears every entry of both banks to 0 and makes bank 0 active.

Software writes entries into the inactive bank and then requests a swap. The swap takes effect at the first wrap after the core performs the request: the entry read after entry ``CAL_DEPTH - 1`` of the old bank is entry 0 of the new one. Until then ``SWAP_PENDING`` reads 1.

Segments
--------

The MAC answers a grant in cycle ``k`` with at most one segment for that channel in cycle ``k + 1``. A segment is accepted when ``seg_valid`` is 1 in cycle ``k + 1``, the entry acting in cycle ``k`` is a grant and ``seg_chan`` equals its channel. Every other segment is dropped (see Errors). While the core is in reset, ``seg_*`` is ignored and nothing is counted.

Packing
-------

Each channel keeps a partial word, called the residue, of ``fill`` lanes (0 to 7), with a packet-open flag and the descriptor state of the lanes that it holds. Slots of a channel are handled one after another in calendar order, so back-to-back slots of one channel behave exactly as slots far apart.

In normal traffic the lanes of a channel's packets follow each other without gaps. The segment is placed at lane ``fill`` of the current word, above the residue lanes. When the word reaches lane 7 it is issued, and the segment's remaining lanes become the new residue. A packet therefore starts on the lane after the previous packet of its channel ends, the tail of one packet and the head of the next share a word, and a word holds pieces of at most two packets. A packet's tail waits in the residue until the channel's next packet arrives.

Two rules keep a third packet out of every word:

- A packet that starts and ends in one word is padded to lane 7, and the word is issued at once. The channel's next packet starts at lane 0 of a new word.
- Because a segment without EOP always carries eight lanes, ``fill`` changes only at a packet end, at a flush, and when a packet is closed in error.

The idle flush and the flush entry (step 5) are the exceptions to the packing rule. When ``FLUSH_IDLE`` is not 0, a channel that holds a finished tail (packet closed, ``fill`` above 0) and sees ``FLUSH_IDLE`` granted slots in a row without a segment issues the tail as a short word in the last of those slots. The count is kept per channel, saturates at 15 and restarts at every segment in a slot of the channel, also one dropped under step 1. A segment dropped for its slot leaves the idle count of ``seg_chan`` as it is. The tail is issued in the first granted slot without a segment whose count reaches or passes ``FLUSH_IDLE``, so lowering ``FLUSH_IDLE`` below a count already reached issues the tail at the channel's next such slot. Its next packet starts at lane 0.

Each slot of channel ``c`` with state ``fill`` = ``f``, open = ``o``, residue lanes ``R``, tail end byte ``b`` and tail error ``e`` is handled as follows. A word, where one is issued, is on the port in cycle ``k + 4``.

1. A segment without SOP on a closed channel (``o`` = 0) is dropped and counted in ``DROP_NOPKT_COUNT``. Only the idle count changes: it restarts.
2. A segment with SOP on an open packet (``o`` = 1) first closes that packet in error (``ABORT_COUNT`` counts it). Its last residue lane ``f - 1`` becomes its end with end byte 7. At ``f`` = 0 a padding lane is inserted at lane 0 as its end, and ``f`` becomes 1. The segment then starts a new packet as in step 3.
3. A segment that is accepted (with SOP on a closed channel, or without SOP on an open one) is counted in ``SEG_COUNT`` and placed at lane ``f``. Let ``t`` = ``f + n``.

   - The word is issued when ``t`` >= 8, or when the segment has both SOP and EOP. Word lane ``i`` is ``R[i]`` for ``i`` < ``f``, segment lane ``i - f`` for ``f`` <= ``i`` < ``min(t, 8)``, and padding above.
   - The new ``fill`` is ``t - 8`` when ``t`` > 8, 0 when a word was issued at ``t`` <= 8, and ``t`` when no word was issued. The new residue lane ``j`` is segment lane ``j + 8 - f``.
   - The packet is open after the slot unless the segment has EOP.

4. A granted slot without a segment of its channel advances the idle count (above) and may issue the tail. Anything else leaves the state unchanged.
5. A flush entry issues the residue as a short word and empties the channel. With a closed packet this is the tail and its descriptor (nothing is issued at ``f`` = 0). With an open packet, the packet is closed in error (``ABORT_COUNT`` counts it): its end is lane ``f - 1``, or a padding lane 0 at ``f`` = 0, with end byte 7. Afterwards ``fill`` is 0 and the channel is closed, so later segments without SOP are dropped.

A word in a slot of channel ``c`` carries the descriptors of at most two packets:

.. list-table::
   :header-rows: 1

   * - Field
     - ``word_d0_*``
     - ``word_d1_*``
   * - Describes
     - the packet in lane 0
     - a second packet, which starts above lane 0
   * - ``start``
     - bit 0 if the packet starts at lane 0, else 0
     - one bit at the start lane
   * - ``end``
     - one bit at the end lane if the packet ends in this word, else 0
     - the same
   * - ``byte``
     - end byte when ``end`` is not 0, else 0
     - the same
   * - ``chan``
     - ``c``
     - ``c``, or 0 when unused
   * - ``err``
     - packet error when ``end`` is not 0, else 0
     - the same

``word_d1_*`` is all zeros when the word holds one packet. A packet's error is set by ``seg_err`` on any of its segments, by a segment that marks it bad (see Lanes and bytes), by the channel's lost-segment flag at its EOP, and by closing it in error. ``word_valid`` is 1 for exactly one cycle a word. Between words, ``word_data`` and the descriptors hold their last values. Core reset clears ``word_valid`` and the descriptors. ``word_data`` is undefined until the first word after power-up.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Segment in a cycle whose slot is empty, a flush, or a grant of another channel
     - Dropped, ``DROP_SLOT_COUNT`` + 1, lost flag of ``seg_chan`` set. The granted channel, if any, sees a slot without a segment.
   * - Segment without SOP on a closed channel
     - Dropped, ``DROP_NOPKT_COUNT`` + 1
   * - Segment with SOP on an open packet
     - Open packet closed in error, ``ABORT_COUNT`` + 1, new packet started
   * - Flush entry on an open packet
     - Packet closed in error, ``ABORT_COUNT`` + 1
   * - Segment without EOP and fewer than 64 bytes, or a byte count of 0 or above 64
     - Packed as eight lanes, packet error
   * - ``seg_err``
     - Packet error at its end

The lost flag of a channel is cleared by the channel's next accepted segment with SOP. While it is set, the EOP of the channel's open packet carries error. ``LOST_LO`` and ``LOST_HI`` show the flags.

Egress pass-through
-------------------

``egr_out`` in cycle ``k + 2`` equals ``egr_in`` in cycle ``k``. The two stages have no reset and keep running through both resets.

AHB-Lite slave
--------------

The slave takes a transfer when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1 at an ``hclk`` edge. IDLE and BUSY transfers get a zero-wait OKAY. Every register is 32 bits wide. A transfer with ``ahb_hsize`` other than 2 or with ``ahb_haddr[1:0]`` other than 0 ends with ERROR at once. Every other transfer is passed to the core, with ``ahb_hreadyout`` low until the core answers, which takes about six ``hclk`` cycles. ``ahb_hwdata`` is sampled in the first cycle of the data phase. ERROR takes the usual two cycles: ``ahb_hreadyout`` low with ``ahb_hresp`` high, then both high. ``ahb_hrdata`` is 0 except in the last cycle of an OKAY read. While ``hresetn`` is low, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0.

Registers
---------

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 62

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``STATUS``
     - RO
     - [0] ``ACTIVE_BANK``, [1] ``SWAP_PENDING``, [15:8] ``CAL_DEPTH``
   * - 0x004
     - ``CONTROL``
     - RW
     - [3:0] ``FLUSH_IDLE``, 0 turns the idle flush off. Reset 0.
   * - 0x008
     - ``SWAP``
     - WO
     - Writing 1 to [0] requests a swap at the next wrap. Reads return 0.
   * - 0x010
     - ``SEG_COUNT``
     - RW
     - Accepted segments. Wraps. Reset 0.
   * - 0x014
     - ``WORD_COUNT``
     - RW
     - Issued words. Wraps. Reset 0.
   * - 0x018
     - ``DROP_SLOT_COUNT``
     - RW
     - Segments dropped for their slot. Stops at 0xFFFFFFFF. Reset 0.
   * - 0x01C
     - ``DROP_NOPKT_COUNT``
     - RW
     - Segments without SOP dropped on a closed channel. Stops at 0xFFFFFFFF. Reset 0.
   * - 0x020
     - ``ABORT_COUNT``
     - RW
     - Packets closed in error by SOP or by a flush entry. Stops at 0xFFFFFFFF. Reset 0.
   * - 0x028
     - ``LOST_LO``
     - RO
     - Lost-segment flags of channels 31 to 0
   * - 0x02C
     - ``LOST_HI``
     - RO
     - Lost-segment flags of channels 63 to 32
   * - 0x400 + 4i
     - ``CAL_ENTRY[i]``
     - RW
     - Entry ``i`` of the inactive bank, ``i`` < ``CAL_DEPTH``: [5:0] channel, [9:8] kind. Other bits read 0.

Unused fields read 0. The counters are 32 bits wide and count one event a cycle at most. A write loads all 32 written bits and ends OKAY, so software clears a counter by writing 0. A counter that stops at 0xFFFFFFFF stays there until it is written or the core is reset.

In release 1.1 the counters were read-only, so a write to one of them ended with ERROR, and all five wrapped.

These accesses end with ERROR and change nothing:

- any address not in the table, including ``CAL_ENTRY`` at ``i`` >= ``CAL_DEPTH``
- a write to a read-only register (``STATUS``, ``LOST_LO``, ``LOST_HI``)
- a write to ``CAL_ENTRY`` while ``SWAP_PENDING`` is 1
- any access while the core is in reset, also one that was waiting for the core when the reset came
- any access whose address phase is taken while the core is in reset, also when its data phase ends after the release

Where requests meet
-------------------

The core performs each register access in one ``core_clk`` cycle between the ``hclk`` edge that takes its address phase and the edge that ends its data phase, called the cycle inside the access below. Which cycle that is depends on the phase of the two clocks and is not specified. The core performs one access at a time, in bus order.

A counter takes the event of a slot acting in cycle ``k`` in cycle ``k + 4``, the cycle in which a word issued in that slot is on ``word_*``, three cycles after the slot's segment. A read performed in cycle ``r`` returns the events taken up to cycle ``r - 1``. A write performed in cycle ``w`` replaces the events taken up to cycle ``w``, and the events taken from cycle ``w + 1`` on are counted on top of the written value. A slot acting in cycle ``k`` sets or clears its lost flag in cycle ``k + 2``, and a read of ``LOST_LO`` or ``LOST_HI`` performed in cycle ``r`` shows the changes up to cycle ``r - 1``.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Slots of one channel one, two or three cycles apart
     - Each slot sees the state left by the one before, as if far apart
   * - ``SWAP`` written within a lap of the wrap
     - The swap takes effect at the first wrap after the core performs the write, which is inside the access. Which of two wraps that is, when the access spans one, is free.
   * - ``SWAP`` written while a swap is pending
     - OKAY, no further effect
   * - ``CAL_ENTRY`` written while a swap is pending
     - ERROR, nothing written. Software polls ``SWAP_PENDING`` before it loads the next calendar.
   * - ``CAL_ENTRY`` of the active bank
     - Not addressable. Writes and reads always reach the inactive bank.
   * - ``CONTROL`` written during traffic
     - A ``CONTROL`` write performed in cycle ``w`` applies to the slots acting from cycle ``w`` on. Idle counts are kept.
   * - A counter read while counting
     - The value of one cycle inside the access. Whether an event in that window is included is free.
   * - A counter written while counting
     - The written value is loaded in one cycle inside the access, and later events are counted on top of it. Whether an event in that window is replaced or counted is free.
   * - A counter written in the cycle in which it takes an event
     - The written value stands and the event is not counted. This is the event of the slot acting four cycles earlier, whose segment came three cycles earlier.
   * - A counter read right behind a write of the same counter
     - The read is performed after the write, so it returns the written value and the events taken after the write, wrapped or stopped at 0xFFFFFFFF.
   * - Access while the core is in reset
     - ERROR, no change
   * - Access within four ``hclk`` cycles after ``core_rst_n`` rises
     - ERROR with no change, or OKAY and performed. Which one is free. Later accesses are served.
   * - Segment in the cycle after the first grant following core reset
     - Handled like any other segment
   * - Access in the first cycle after ``hresetn`` rises
     - Served normally
   * - ``hresetn`` falls during an access
     - The access is abandoned. A write whose request had reached the core may have been performed, before ``hresetn`` rises. No write is performed twice, and no register changes otherwise.
   * - ``core_rst_n`` falls during an access
     - ERROR, and the write is not performed after the reset. An access that the core answered before it saw the reset may still end OKAY, up to 20 ``core_clk`` cycles after ``core_rst_n`` falls. The reset then clears what it wrote.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``core_rst_n``
     - 24 ``core_clk`` cycles and 6 ``hclk`` cycles
     - calendar banks, pointer and swap request, contexts, lost flags, counters, ``CONTROL``, pipeline, ``word_valid`` and descriptors, core side of the handshake
   * - ``hresetn``
     - 2 ``hclk`` cycles (8 ``core_clk`` cycles)
     - AHB slave and the ``hclk`` side of the handshake. No core register changes.

Both clocks run during a reset. ``hclk`` may stop while no transfer is in flight, outside a reset. The resets may come in any order and overlap.
