Malegaon-IAG plan
=================

Malegaon-IAG packs the segments of up to 64 channels of one MAC cluster into full 512-bit words for one ingress pipe of the switch. It runs on ``core_clk`` at 1.0 GHz, takes at most one segment and issues at most one word a cycle, and has no backpressure. One segment a cycle of at least 65 bytes carries 340 Gb/s of Ethernet line rate, so the block covers the cluster's 300 Gb/s at every frame size. Its registers sit behind AHB-Lite on ``hclk`` at 250 MHz, and it carries the egress pipe's 576-bit bus from east to west through two register stages.

The block is built flat as one level, ``iag``, on ASAP7 with the yield-approved cell list, from SystemVerilog through OpenROAD-flow-scripts with our own Tcl stages. What is seen at the ports and registers is specified in the interface specification. This note covers how the block is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Unit
     - Module
     - Job
   * - calendar
     - ``iag_calendar``
     - Two banks of ``CAL_DEPTH`` entries of 8 bits in flops. Reads one entry of the active bank a cycle, drives ``grant_*`` from flops, swaps banks at the wrap.
   * - slot pipeline
     - ``iag_slot_pipe``
     - Carries each slot's kind and channel along the pipeline and computes, from the calendar alone, whether the slot one, two or three ahead is of the same channel.
   * - residue store
     - ``iag_residue_store``, ``iag_bank``
     - Eight ``fakeregfile_64x64`` banks of 64 channels by 64 bits. Banks 0 to 6 hold lanes 0 to 6 of each channel's residue. A residue never holds lane 7, so bank 7 holds the channel's context.
   * - context tracker
     - ``iag_context``
     - Read register with forwarding, and the 64-bit valid vector that qualifies bank 7 after reset.
   * - packer
     - ``iag_packer``
     - Rotates the segment by the fill, merges it above the residue lanes, decides the word, the new residue and the new context.
   * - lost-segment vector
     - ``iag_lost``
     - 64 flags in flops, set by a segment dropped for its slot, cleared by an accepted SOP.
   * - tagger
     - ``iag_tagger``
     - Builds the two descriptors of each word and drives ``word_*`` from flops.
   * - egress pass-through
     - ``iag_egress``
     - ``egr_in`` to ``egr_out`` in two stages of 576 flops, with no reset and no logic.
   * - register bridge
     - ``iag_ahb_slave``, ``iag_reg_bridge``
     - AHB-Lite slave on ``hclk`` and the core side of one request and acknowledge handshake. Only the bridge crosses clocks.
   * - registers
     - ``iag_regs``
     - ``CONTROL``, the swap request, the counters and the read multiplexer, on ``core_clk``.
   * - wrappers
     - ``iag_clock_gate``, ``iag_sync``, ``iag_reset_sync``
     - One ICG cell, a two-flop synchronizer and the ``core_rst_n`` synchronizer

Pipeline
--------

Cycle numbers count from the cycle ``k`` in which a grant is on the port.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Work
   * - c0
     - ``grant_*`` and the slot register are on. The slot register's channel drives the read address of all eight banks, captured at the end of c0.
   * - c1
     - The MAC drives the segment. Bank read data and the segment are registered at the end of c1. Writes still in flight for the same channel are forwarded into the read register.
   * - c2
     - Merge. The fill selects the rotation of all 512 bits, the residue lanes below the fill are kept, and the word, the new residue and the new context are registered in the merge register. A slot of the same channel one cycle behind takes its whole context and residue from this register.
   * - c3
     - The merge register drives the banks' write pins, captured at the end of c3. The hold register keeps that write one more cycle. The tagger registers the word and its descriptors.
   * - c4
     - ``word_*`` on the port, three cycles after the segment.

Every write whose bank edge is at or after the read edge of a later slot of the same channel is forwarded, the nearest first:

.. list-table::
   :header-rows: 1

   * - Distance
     - Write edge against read edge
     - Source
     - Into
   * - 1
     - after
     - merge register
     - merge (c2)
   * - 2
     - after
     - merge register
     - read register (end of c1)
   * - 3
     - same edge
     - hold register
     - read register (end of c1)
   * - 4
     - before
     - bank
     -

A same-address read and write of a bank at one edge is never relied on. Our bank model returns X for it, and an assertion in the context tracker fails if a read that met a write at its edge is not replaced by forwarding. Seven cycles are allowed from segment to word, so stages may be added where placement needs them, and the same rule then sets the forwarding.

Every non-empty slot writes all eight banks for its channel, also a slot without a segment, because the idle count lives in the context. The valid bit of a channel is set at its first write and cleared by core reset. A read of a channel whose valid bit is clear returns a zero context (fill 0, closed).

The one-cycle loop holds the fill and the packet-open flag (4 bits), because whether a segment is taken depends on open. It uses no adder cells: the new fill is a 3-bit table of the old fill and the lane count. The loop's cost is its fan-out to the 512 x 3 rotator selects, so the selects come from flops and buffers, never from the merge logic of the same cycle. Each of the eight merge slices keeps its own copy of the fill and open-empty flops and rotates its own byte of every lane, so one select flop drives one slice's 64 x 3 multiplexers and no more.

Context
-------

Bank 7 holds the context of each channel. The 52 unused bits are written as zeros.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [2:0]
     - fill, lanes held in banks 0 to 6
   * - [3]
     - packet open
   * - [4]
     - packet error so far, or the tail's error when closed
   * - [7:5]
     - end byte of the tail
   * - [11:8]
     - idle count

Calendar
--------

An entry is 8 bits: channel in [5:0] and kind in [7:6] (0 empty, 1 grant, 2 flush, 3 empty). Both banks are flops, 2 x ``CAL_DEPTH`` x 8. Each entry has its own clock gate, opened by its register write and by core reset, which clears its kind. Each bank has one AND-OR read multiplexer, selected by a one-hot row and column held in flops for that bank. The active bank's selects are loaded with the next pointer position, and the inactive bank's with the register index, so entry ``i`` of the active bank reaches the grant register through the multiplexer alone and the register bridge reads the inactive bank. Because the index selects are registered, a register read of an entry takes one core cycle more than the other registers, and the bridge waits two cycles between taking an access and answering it. The swap request flips the active bank when the pointer wraps.

``CAL_DEPTH`` is the main area lever. A slot carries 512 Gb/s over a lap, so 128 entries give rate steps of 4 Gb/s and 64 entries steps of 8 Gb/s, at the same throughput.

Clocks, resets and crossings
----------------------------

``core_clk`` feeds all logic but the AHB slave, and the clock pins of the eight banks. ``hclk`` feeds only the AHB slave and its side of the handshake.

Resets act synchronously, because no ASAP7 scan flop has an asynchronous reset. ``core_rst_n`` passes through two flops into ``core_clk``, and the second flop's output is the core reset. ``hresetn`` is released on an ``hclk`` edge by the fabric, so the ``hclk`` domain uses it directly and takes an access in the first cycle after it. It is timed as an AHB input.

The register bridge has one request toggle on ``hclk`` and one acknowledge toggle on ``core_clk``.

- The ``hclk`` side holds the address, write data and write flag in flops without reset, then flips the request toggle. The core side holds the read data and the error flag in flops, then flips the acknowledge toggle. Each side reads the held bits only after it sees the toggle change, so these bits are qualified by the toggles.
- Each toggle crosses through a two-flop synchronizer followed by two more flops of the receiving clock. A change is acted on only at the end of that chain.
- Each side also receives the other side's reset status through its own two-flop synchronizer. The core side receives ``hresetn`` from an ``hclk`` flop, which is set at the same edge that clears the request toggle, and the ``hclk`` side receives the core reset.
- The handshake flops of both sides, including the synchronizer and delay flops of the toggles, are cleared while their own reset or the other side's reset status is active.

A toggle changes at most one receiving-clock cycle after the other side's reset began, and both paths are bounded to 1.0 ns. The reset status therefore reaches the receiver at least two receiving cycles before the toggle change leaves the delay flops, and clears them first. So a reset of one side never shows up as a new request or a false acknowledge on the other. A waiting access that sees the core reset status ends with ERROR, and the held address and data are never reset.

The minimum reset lengths follow from that round trip. ``core_rst_n`` must stay low until the ``hclk`` side has seen the core reset and cleared its request toggle: two ``core_clk`` cycles into the core, up to 1.0 ns and three ``hclk`` cycles to the ``hclk`` side, and one more ``hclk`` cycle to clear the toggle, about 19 ns. We ask for 24 ``core_clk`` cycles and 6 ``hclk`` cycles. ``hresetn`` must stay low until the core has cleared its acknowledge toggle, about 4 ns, and we ask for 2 ``hclk`` cycles.

Every crossing is bounded by ``set_max_delay`` of 1.0 ns with ``set_false_path -hold``. These are the crossings:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - request toggle (``hclk``)
     - core
     - synchronizer and two delay flops
   * - acknowledge toggle (core)
     - ``hclk``
     - synchronizer and two delay flops
   * - address, write data, write flag (``hclk``)
     - core
     - qualified by the request
   * - read data, error flag (core)
     - ``hclk``
     - qualified by the acknowledge
   * - ``hresetn``, registered on ``hclk``
     - core
     - synchronizer
   * - core reset
     - ``hclk``
     - synchronizer
   * - ``core_rst_n`` port
     - core
     - reset synchronizer

The pass-through has no reset and keeps running through a core reset.

Clock gating uses ``ICGx1_ASAP7_75t_L`` cells through ``iag_clock_gate`` on every register group with an enable: calendar entries, the segment and read registers, the merge and hold registers, the tagger's word register, the held bridge data and the registers. ``test_mode`` holds every gate open in scan shift.

Scan and cells
--------------

Every flop is scanned, in 16 chains. Chains do not mix clock domains, so 15 chains hold ``core_clk`` flops, balanced, and one holds the ``hclk`` flops. No chain ends on a synchronizer's first stage. Synthesis maps to ``DFFHQN`` cells. Our own odb script swaps each for the ``SDFH`` cell of the same drive and threshold after floorplan, and another stitches the chains by location after global placement. ``SDFH`` has only an inverted output, so a chain inverts at every flop. The scan ports stand in the RTL with ``scan_out`` tied low until stitching.

The yield-approved list removes every xp33 cell, AOI and OAI cells with a three-input leg, FA, HA and MAJ cells, and every SLVT sequential and clock-gating cell. A set-up script derives the list from the installed kit at build time. Every stage reports the count of removed cells, which must be zero. ``SDFH``, ``ICG``, the HB delay cells and XOR cells survive the list. We start from LVT and let repair use SLVT, which stays under 28% of the standard-cell instances (fill, tap and decap aside).

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Budget in ``func``
     - Inside the block
   * - west
     - ``seg_*`` in
     - 450 ps
     - 550 ps to the input register
   * - west
     - ``grant_*`` out
     - 450 ps
     - 550 ps from the grant register
   * - west
     - ``egr_out`` out
     - 400 ps
     - 600 ps from the second stage
   * - east
     - ``word_*`` out
     - 500 ps
     - 500 ps from the tagger register
   * - east
     - ``egr_in`` in
     - 550 ps
     - 450 ps to the first stage
   * - north
     - ``ahb_*``
     - in 1.6 ns, out 2.0 ns
     - 2.4 ns and 2.0 ns on ``hclk``
   * - south
     - ``hresetn`` in
     - 1.6 ns
     - 2.4 ns on ``hclk``

Minimum delays are 0 ps. Every port is driven by ``BUFx4_ASAP7_75t_R`` and every output loads 5 fF. Budgets count from the mean clock arrival at the registers. The scan mode ``shift`` runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1, and its ports take 40% of the period.

Setup is met at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and 10% on the banks, whose view is typical only. Slack figures on bank pins are estimates for that reason. Uncertainty is 30 ps for setup on ``core_clk``, 120 ps on ``hclk`` and 10 ps for hold.

Floorplan
---------

The outline is a rectangle with height about 1.5 times width, with west and east as the long edges. The first estimate was 6,300 um2 of cells and 1,870 um2 of banks, which at 46% utilization gives a core of about 108 x 162 um. The outline is fixed at RTL freeze from the netlist with scan flops.

The netlist came out smaller than the estimate. With ``CAL_DEPTH`` at 128, the largest accepted value and the one nearest the planned 48,000 cells, synthesis maps 22,759 cells at RTL freeze, so the planned size of the block is about 22,800 cells at synthesis (about 29,500 instances once placed, with taps and port buffers). The outline follows from the frozen netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - standard cells at synthesis
     - 3,245
   * - growth from the scan flop swap
     - 496
   * - eight banks
     - 1,873
   * - core at 46%
     - 12,238 (90.288 x 135.540 um, 45.9%)
   * - die, with a 2.16 um margin
     - 13,232 (94.608 x 139.860 um)

The pins fit with room to spare: 4.9 M4 tracks a pin and 3.7 M6 tracks a pin on the west and east edges, and 3.1 M5 tracks a pin for the 93 AHB pins on the north edge.

The datapath is bit-sliced. Slice ``b`` holds bit ``b`` of all eight lanes, so the lane rotation stays inside a slice. Slices run west to east and are stacked from south to north. The ``seg_data`` pins on the west edge and the ``word_data`` pins on the east edge follow slice order, and each slice also carries 9 of the 576 pass-through bits, so every pin column has the same mix. The control pins sit at mid-height beside the calendar and slot pipeline. West and east pins are on M4 and M6, north and south pins on M5. Signals route on M2 to M7, and M8 and M9 carry only power.

The input registers and the pass-through's second stage form a column at the west edge. The output registers and the pass-through's first stage form a column at the east edge. This keeps the pass-through flops out of the centre, where the packer sits.

The eight banks stand in two rows of four along the north and south edges, each pair facing a shared pin channel. Their pins are on one edge and need hold room, so the channels are wide enough for about five buffers per input pin. The bank clock pins are tapped early from the tree, by about 50 ps at FF (about 85 ps at SS), so that hold at FF needs few buffers. The write and read-address paths have over 700 ps to spare at SS.

Clock tree
----------

Each clock gets one tree from the flow's tree builder, timed with M5 wires (19 ohm/um, against the platform's default of 51). Leaves take clusters of at most 16 sinks within 30 um, the root is a ``BUFx12`` and the tree uses LVT ``BUFx4``, ``BUFx8`` and ``BUFx12``. Port budgets count from the mean clock arrival of all registers of a clock, so the tree is judged against that mean. Our own stage after the tree then works on the placed tree, measuring at SS and FF together:

- The bank clock pins leave the net before the tree is built and are hung from it afterwards. One ``BUFx12`` beside each bank drives its ``rclk`` and ``wclk`` from the tree point that puts them about 50 ps ahead of the mean at FF.
- The tree builder balances a clock gate's clock pin, not the registers behind it, which then come late by the gate and its own buffers. Each gate moves up the tree until its registers sit at the mean.
- A port register more than 12 ps from the mean (at FF) moves to another leaf net of the same gate or of the free tree within 30 um, if that brings it nearer.
- Every leaf whose port registers arrive ahead of the mean (at FF) takes the leaf buffer of ``BUFx8`` and ``BUFx4`` in LVT and RVT that brings them nearest to 3 ps after the mean, within 50 ps of clock slew at SS. A second pass follows the load that the first one changed on the nets above the leaves.

The last step is there because of the pass-through's flop columns at the east and west edges. Their leaves clock 16 flops each with very little wire. Detailed routing adds wire delay to the other leaves, and it left these columns about 6 ps (at FF) further ahead of the mean than the estimate after the tree (runs R10 and R12), so that the east stage ended 30.5 ps ahead at SS (run R10). Into 16 flops, the smaller LVT buffers add at most 3 ps at FF and the RVT ``BUFx4`` about 8 ps.

The targets are our own, checked on the routed block at every corner: port registers within 30 ps of the mean, so that a register's clock offset takes no more than the setup uncertainty out of any port budget, and clock slew at most 60 ps at TT.

The leaves are tuned on estimated wires, and a routed leaf can still come out over the slew limit: one gated leaf of 16 flops, its buffer at a corner of their 20 x 20 um box, routed to 65.7 ps at TT (run R23). After extraction the timing ECO splits each leaf whose register clock pins see more than 60 ps at SS, about 56 ps at TT: a copy of the leaf buffer on the same input net takes the sinks of the half of the leaf's box away from the buffer, and the round legalizes, routes and extracts it with its other changes.

Power grid
----------

The grid runs M1 and M2 rails, M5 to M7 straps and a mesh on M8 and M9. Each bank has a full M5 to M7 macro grid with multi-cut vias, laid before signal routing. The M8 and M9 straps are widest over the bank rows, where each row draws about 10 mW.

The chip's bump array over the block has each rail on a 50 um square grid, with the VDD and VSS grids offset by 25 um in both directions, and 16 um square pads. The arrays are centred on the block, with the VDD grid below and left of the centre. Each rail is fed at the points on its M9 straps under each of its pads. Drop analysis counts each bank at 2.5 mW, and the limit is 3% of the supply on each rail.

RTL freeze
----------

The RTL is frozen. Every later change to it needs a reason from a report, a review or a failing test, named in its commit.

The last change before freeze came from the first routed run, which missed setup at SS by 115 ps from the active bank flag through the calendar's read multiplexers (run R1). Splitting each bank's multiplexer into a pointer and an index tree closed the path after the clock tree, but doubled the calendar's wiring where it is densest, and global route overflowed (run R2). The fix that stands keeps one tree per bank and moves the bank choice in front of flops: each bank's row and column selects are registered one cycle ahead, and the register bridge waits one more cycle for a calendar read. It adds 48 flops and 459 cells, and the same placement and route settings then give +3.1 ps of setup at SS and 0 overflow at global route (run R4).

The outline is fixed from the frozen netlist with scan flops at 46% starting utilization (45.9% as sized): a core of 90.288 x 135.540 um inside a die of 94.608 x 139.860 um, 1.50:1 with west and east as the long edges.

One change came after freeze. The routed block's worst setup path ran from the merge register's fill bit 1 through the whole rotator, 23 and then 63 loads (run R5), so each merge slice now holds its own copy of the rotation selects (32 flops).

Release 2.0 takes release 1.2's change into the RTL: writable event counters, saturating error counters and the 32-bit write data path (section Changes on the signed-off database). Its reason is the release itself: the function that ships must be the function of the RTL. The netlist grows by about 0.7% of cell area, which at the sizing rule would widen the core by 0.2 um and break the pin plan and the die limit, so from 2.0 on the outline script keeps the core of 1.1 (``core_size`` in ``flow/floorplan/settings.tcl``) and reports the utilization that the netlist gives it (46.2% as sized, inside the window).

Repair margins
--------------

Repair before detailed routing times wires from the global route's estimate, and extraction of the routed block reads them differently. The shift was measured on run R5 at SS for the 20,086 worst setup endpoints, extracted slack against the estimate at global route on the same cells:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst
     - 1st percentile
     - 5th percentile
     - Median
   * - calendar read registers (40)
     - -138.5 ps
     - -138.5 ps
     - -127.0 ps
     - -0.3 ps
   * - every other endpoint (20,046)
     - -64.5 ps
     - -39.0 ps
     - -22.3 ps
     - +2.5 ps

The calendar's ``entry_read_q`` and ``fetched_q`` registers lost up to 138 ps, 16 of them more than 40 ps. Their paths cross the densest part of the entry array, where the extracted load of a stage came out 20 to 35% above the estimate. Elsewhere the worst losses, 50 to 65 ps, were on the packer's merge slices behind the shared rotation select, which the select copies now shorten. The estimate's total wire capacitance was within 1% of the extraction's over the whole block, so the margin is set by place rather than by a scale on the wire model:

- Until extraction, the flow mode of the SDC gives the calendar's read registers 100 ps more setup uncertainty (130 ps in all).
- Repair at placement, after the tree and at global route keeps 20 ps of setup margin for every other endpoint, about the 5th percentile of the shift.
- Repair aims 30% under the slew limit. At 20%, 50 pins ended up to 10% over the limit after routing.
- Until extraction, the flow mode of the SDC limits every net to 24 loads. Run R7 met setup and hold on its routed base with the margins above, but 36 pins were over the slew limit, all on two of the calendar's column-select nets, with 52 and 49 loads spread over about 22 x 37 um of the entry array. Their slew was 97 ps at the driver and 371 ps at the farthest load once extracted, against 128 ps in the global route's estimate. The estimate misses the routed wire's resistance on such wide nets by several times, so no slew margin covers them. A net of at most 24 loads spans about half the distance, and its wire delay falls with the square of it.
- The ECO works on extracted wires, so it leaves the calendar allowance and the fanout limit out, repairs to 0 ps and aims 10% under the slew limit.

Hold moved by at most 9 ps between the two (5th percentile 2.8 ps), inside the 8 ps hold margin of repair but for a few endpoints, which the ECO repairs.

Up to release 1.2 the timing ECO routed every signal net again in each round, because the router's markers in a reloaded routed database were read as real; run R15 showed that they come from ``drt::check_drc`` alone and that the router closes at 0. From release 2.0 each round routes only what it changed: the wires of the nets whose pins changed, or whose cells were added, resized or moved, are removed, and the router's incremental route routes them and whatever it finds in their way. A cell swapped to another threshold keeps its footprint and its pins, so it keeps its place, and a round that leaves every net routed keeps its wires and their extraction (run R19). The stage counts the nets whose wires differ from the routed database's.

Spare cells
-----------

From release 2.0 the block carries spare cells, so that a fix found after tape-out can be made in metal alone. ``flow/spares.tcl`` places them at the end of global placement (``make place``), after the scan chains are stitched, so that no spare joins a chain, and before the port registers of the columns are released, so that none takes their sites. Its settings are in ``flow/floorplan/settings.tcl``, section Spare cells. The fixes that a register block, a decoder or a control path typically needs set the mix of a cluster:

- Two ``INVx1`` and one ``BUFx2``: a missing inversion of an enable or a select, and a repeater or a hold delay on a net.
- Two ``NAND2xp5`` and one ``NOR2xp67``: decode terms of an address or a state, and gating of a strobe.
- ``AND2x2`` and ``OR2x2``: the same terms in their true polarity, with drive for a few loads, where an inverter would add a stage.
- ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5`` and ``OAI22xp5``, with two-input legs only, as the cell list requires: an enable, a set or a clear folded into a next-state term, and one leg of a read multiplexer in one stage.
- ``XOR2xp5`` and ``XNOR2xp5``: compares, parity and a counter bit.
- In control clusters also three ``SDFHx1`` scan flops, for a register or state bit each, and one ``ICGx1`` clock gate, because every register group of the block has its own gate.

These are 14 gates in every cluster, and 18 cells in a control cluster. All are LVT, like the block's flops and most of its gates, so that a spare is as fast as the cell that it stands in for on a 1 GHz path; none is SLVT, and all are on the reduced cell list (no xp33 size and no three-input leg). Each cluster has one ``TIELOx1`` for every 16 inputs.

Clusters stand on a grid found from the floorplan: the core is divided into 6 columns and 9 rows of at most 15.12 um (56 rows), 15.05 x 15.06 um apart. A point inside a bank with its row halo, or inside a placement blockage (the bank channels and their mouths, which are the banks' pin channels), moves to the nearest point 1 um beside an edge of a keep-out within a pitch, and a point within half a pitch of one already taken is dropped. Where at least half of the scan flops within 10 um of a point belong to the control units (the register block and its counters, the register bridge, the AHB slave, the calendar, the reset synchronizer, and the datapath's control: context tracker, slot pipeline and lost counter; flops keep their unit's instance path), the point takes a control cluster, and the points half a pitch across and up between four grid points take one too. So the control area has a cluster about every 10.6 um, and the egress stages and tagger along the east edge, where the share stays under 30%, one every 15 um with gates only. A field pass then makes sure of a register field's spares around each flop of the register block and the bridge: counting the clusters whose point lies within 20 um of the flop (the 25 um of the goal less 5 um for the spread of a cluster's cells and the flop's move in legalization), a flop with fewer than three control clusters turns the nearest gate cluster among them into a control cluster, or where there is none, gets a control cluster of its own at its place. Each cell goes to the free site nearest its cluster's point within three rows and 6 um, a site away from other spares, off taps, column registers and keep-outs.

In release 2.0 (runs R23 to R27, whose placement is the same) this gave 72 clusters, 18 with gates only and 54 control clusters, 2 of them made control clusters by the field pass: 1,422 cells (1,008 gates, 162 scan flops, 54 clock gates and 198 tie cells), 163 um2. That is 4.9% of the cells placed at global placement and 3.8% of their area, and 1.3% of the core. Every function cell is within 10.8 um of a cluster's centre, and every cell in a bank channel within 21.1 um. Each of the 255 flops of the register block and the bridge has at least 56 spare gates and 9 spare flops within 25 um, so a fix of about 40 gates and 8 flops, the size of one 8-bit register field with its decode and read path, can be built there from spares. The floorplan and scan check holds these figures: the mix of every cluster, the count of each kind of cluster, the reach of 15 um (22 um in the channels), and the 40 gates and 8 flops within 25 um of every register flop (``make check-floorplan``; its bad case removes one spare gate).

Spares are placed ``LOCKED``, so legalization, repair, the clock tree, the hold fix and fill work around them and move none. Gates, tie cells and the tie nets are ``dont_touch``, so that repair neither resizes, buffers nor removes them. Flops and clock gates are not, because the tree builder stops on a ``dont_touch`` flop (ODB-0370). Their clock pins are tied, so they are sinks of no tree, and with tied inputs and open outputs they begin and end no timed path, so repair finds nothing to do with them. Timing, the removed-cell count, the SLVT share, power and drop see them like any cell. ``flow/spares.tcl`` writes the list of spares and their places (``spare_cells.txt`` among the flow's results), and ``make spares-kept`` holds the signed-off database to it: every spare at its place with its master, its inputs on its cluster's tie cells and its outputs open.

A metal-only fix uses the spares through ``eco/start.tcl``:

- A spare input is freed from its tie by cutting the tie net's branch to that pin, and the pin joins the fix's net (``spare_connect``). The tie cell stays with its other loads. The spare keeps its site and its ``dont_touch``.
- A spare flop gets its clock the way the new flops of release 1.2 did: its clock pin leaves the tie and joins the leaf net of a register of the same clock nearby, and becomes one more sink of that leaf buffer (about 1 fF). A spare clock gate takes its clock from a leaf or branch net in the same way, and its gated clock drives the clock pins of the spare flops that it serves. The sign-off of the fix judges the skew that this adds.
- A spare flop takes a scan position by metal too: its SI joins the output of the chain member before it, its output the SI of the member after it, and its SE the scan enable net of a neighbour. The fix edits the chain list in the stage, which traces the chains and writes the list again. A spare flop left out of the chains keeps SI and SE on its tie and stays in no chain.

``tests/cases/fix_spare_buffer.tcl`` is a metal-only fix that leaves the function as it is, kept to exercise these scripts: the spare ``BUFx2`` nearest a register flop of the register block takes over one load of that flop's output. On run R19's database, ``make fix`` took ``spare_22_BUFx2_0``, 4.6 um from the flop, routed 3 nets again with every other net held, added, moved and resized no cell, and kept setup at +6.9 ps and hold at +0.5 ps. ``signoff run --only equiv,lvs,routing,drc,slack,electrical,parasitics`` on a scratch copy of the result passed all seven.

Changes on the signed-off database
----------------------------------

Release 1.2 made the event counters writable (interface specification, section Registers) as a functional ECO on the signed-off database of release 1.1, as a block owner makes one after the netlist has gone to the chip. Release 2.0 carries that change in ``rtl/``, the reference model and ``tb/``, because the function that ships must be the function of the RTL, and is closed again from synthesis. The patches, gate-level patch, stage runner and design file of 1.2 are kept in ``eco/release-1.2/``, outside the build and CI; they run at commit ``3fef33b``, where ``make signoff`` rebuilds release 1.2 (README, section Release). What a later change reuses stays in ``eco/`` as the block's ECO scripts: the stage runner (``eco/run.tcl``), the start stage that applies a fix script (``eco/start.tcl``), the held route (``eco/hold.tcl``, ``eco/route.tcl``), the splice (``eco/splice.tcl``), the site test and the shared procedures (``eco/common.tcl``), the repair rounds (``eco/repair.tcl``) and the finish (``eco/finish.tcl``). ``make fix ECO_FIX=FILE`` runs them on the signed-off database as the flow variant ``fix``. How 1.2 was built on 1.1 is kept here, because the scripts still work that way.

The write data path grew from 10 to 32 bits, so the AHB slave's held data and the bridge's captured data gained 24 flops each. In 1.2 they were ``SDFHx1`` scan flops on the clock leaf and scan enable of a flop of their own register, shared out over the chains so that the core chains' lengths stayed within one flop of each other. The core reset reached the counters' own logic through five buffers, about 500 ps at SS, so the patch took it from the synchronizer's first buffer and let it gate only the write and keep terms. A first patch that took the reset from the end of the tree missed setup by 338 ps (run E1).

Each new cell starts at the centre of what it connects to and is legalized with every start cell locked and a site of padding on each side. Only the nets whose pins changed lose their wires and are routed again. The route takes the base's routing layers, layer adjustments and detailed-route arguments, and the database's own global routes of the nets that it routes, and every route is judged by the router's own count of violations. Each stage runs in an OpenROAD session of its own and hands a database to the next, because a router stopped by DRT-1231 (a pin without an access point) keeps its aborted pass in memory; after DRT-1231 the held nets around the pin are released for the next attempt. Setup, hold and slew are then repaired from an extraction of the patched block in rounds, each routing only the nets that it touched. Repair holds every start cell at its size, so it works with buffers and the fix's own cells alone.

The router moves the wires of nets next to the ones that it routes, whatever their wire type: its own incremental route cost the 1.2 ECO about 300 untouched nets routed again beyond the 797 that the patch changed (run R15). So each route runs in a scratch copy of the block, started from DEF, in which every net that is not routed again holds its wires as special wiring, router patches included, at their exact size (core wires, whose ends the router does not extend). The router takes them as fixed shapes, and the wires that it makes are copied back into the database opcode by opcode and compared. An attempt routes six passes; the held nets that its remaining markers name, or where they name none, the held nets within 0.5 um of them, are released, and the next attempt goes on from its wires. The sixth attempt has the flow's full count of passes.

A held wire across a new cell is a conflict between two fixed objects, which the router neither reports nor mends. The scan flops have pins and obstructions on M2, so a held M2 wire over one shorts to it (run R16). Before each route, a new cell that meets a held wire on M1, V1 or M2 within its spacing, or whose M1 pin has held M2 over every track across it, moves to the nearest free site where it meets none, within 10 um and with its padding. The held nets that a cell still meets are routed again with the changed ones. A metal-only fix adds no cell, so none moves.

``signoff/iag_counters.toml`` is the sign-off configuration of release 1.2. It runs at commit ``3fef33b``; its paths name the 1.2 build, and no target of 2.0 runs it.

