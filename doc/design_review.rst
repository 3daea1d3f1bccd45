Malegaon-IAG design review
==========================

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and were asked to break it with concrete cases. A second reading of the plan against the requirements added the last three rows. Each row names the testbench run (``+test=NAME``) or flow run that shows the case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Calendar A B C A B C with 65-byte frames. Slot 0 of A writes its banks at the edge where slot 3 of A reads them, and the merge register already holds slot 1, so slot 3 rotates by an unknown fill.
     - serious
     - A hold register keeps each write one more cycle and forwards at distance 3. Every write whose bank edge is at or after a later read edge of the same channel is forwarded, nearest first.
     - ``forwarding``, with the bank model's X on a same-edge read and write and the assertion in the context tracker
   * - 2
     - One channel in consecutive slots. The EOP slot reads packet open as 0 because only fill and residue were forwarded, so every packet loses its tail.
     - serious
     - Distance 1 forwards the whole context and residue. The one-cycle loop is fill plus open.
     - ``forwarding`` (one channel in every slot at 65, 129 and 1518 bytes, drop counters at zero)
   * - 3
     - ``core_rst_n`` asserts after a swap request toggled but before the core acted. After the reset the core still sees the request and swaps, and its late acknowledge completes the next access with wrong data.
     - serious
     - The handshake flops of both sides clear while either reset is active. A waiting access ends with ERROR and changes nothing. The minimum reset lengths cover the round trip.
     - ``reset_cross``
   * - 4
     - With ``hresetn`` through a synchronizer, a write in the first cycle after release meets a slave still in reset and is dropped with OKAY.
     - serious
     - ``hresetn`` is used directly on ``hclk`` and timed as an AHB input. The core learns of it through a synchronizer.
     - ``reset_first``
   * - 5
     - Channel 12 ends a 1518-byte frame with six lanes in residue and leaves the calendar. No slot of channel 12 comes again and the tail stays.
     - serious
     - A calendar entry can flush its channel without a grant. Software keeps such an entry for one lap when it removes a channel.
     - ``removal`` (every fill from 1 to 7)
   * - 6
     - Channel 9 is granted while channel 5's middle segment arrives. It is dropped, and channel 5's packet ends 64 bytes short with error 0.
     - serious
     - A lost-segment flag per channel puts error on that channel's next packet end and clears at its next SOP.
     - ``errors``
   * - 7
     - Static drop over 3% with point feeds at the bumps and the banks in edge rows, fed through their M4 pins.
     - serious
     - Feed each rail at the points on the M9 straps under each pad, give every bank a full M5 to M7 macro grid, and widen M8 and M9 over the bank rows.
     - ``analyze_power_grid`` at placement with 2.5 mW a bank (run G1, 2.22%), then sign-off ``ir`` on the routed database (run R5, 2.18% with each bank at its Liberty power plus 2.5 mW)
   * - 8
     - With a flush at every idle slot, three 100G ports of 1518-byte frames would end most packets on a short word.
     - minor
     - A tail is flushed only after ``FLUSH_IDLE`` granted slots in a row without a segment. This is the one exception to the packing rule.
     - ``idle``, ``workload``
   * - 9
     - A 16-byte packet at fill 3 padded to eight lanes leaves three padding lanes in residue, which a later flush ships as the middle of a packet.
     - minor
     - A packet that starts and ends in one word pads only to the end of that word.
     - ``short`` (1 to 7 lanes at every fill)
   * - 10
     - The early bank clock was sized at SS. Buffer delay at FF is about 0.6 of SS, so the offset is only 30 ps at FF against 50 ps of bank hold.
     - minor
     - Size the offset at FF (about 50 ps there).
     - Clock tree run: hold at FF and setup at SS on every bank input pin
   * - 11
     - Toggles both at 1 after a swap write. ``hresetn`` clears the request toggle, and the core sees the toggle change before the reset status, so it repeats the swap.
     - serious
     - Two more flops of the receiving clock follow each toggle synchronizer and are cleared by the other side's reset status, which arrives first. The held address and data are never reset.
     - ``reset_cross`` (an odd number of accesses, last a swap, then ``hresetn`` alone)
   * - 12
     - A calendar flush removes channel 5 while its packet is open at fill 3. The flush ships three lanes, the packet later continues and ends without error, with 40 bytes of padding inside it.
     - serious
     - A flush entry closes an open packet in error, on its last residue lane or on a padding lane at fill 0, and closes the channel, so later segments without SOP are dropped.
     - ``removal`` (flush on an open packet at several fills including 0)
   * - 13
     - Software fills the inactive bank, requests a swap and starts the next calendar before the wrap. The first entries overwrite the bank that is about to go live.
     - serious
     - Calendar writes end with ERROR while a swap is pending, and ``STATUS`` shows ``SWAP_PENDING``.
     - ``swap``

The review found these sound: pin counts on each edge against the M4 and M6 tracks, the outline at 46% utilization, the west-east and vertical tracks, the bank read in c1, the fill loop and rotator at SS in LVT without adder or SLVT sequential cells, the port budgets with zero minimum delay, throughput and latency, bank 7 as context, scan chains by domain, and the survival of SDFH, ICG, HB and XOR cells under the yield list.
