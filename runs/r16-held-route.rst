R16: functional ECO with every other net's wires held
=====================================================

Run R15 routed 1,104 nets again against the functional ECO's goal of 1,000: the patch and its repair changed the pins of 797 nets, and the detailed router moved the wires of about 300 of their neighbours. The router moves the wires of any net in a region that it routes, whatever their wire type, so run R16 tried to hold them: each route ran in a scratch copy of the block in which every net that was not to be routed kept its wires as special wiring, which the router takes as fixed shapes, and the new wires were then copied back into the database. The scripts are in commit ``eab73fa`` (``eco/hold.tcl``, ``eco/route.tcl``, ``eco/splice.tcl``); commit ``0a8409e`` takes them out again, because the layout that they gave fails routing, DRC and LVS. Release 1.2 is therefore still built as in run R15.

Method as run
-------------

- ``hold.tcl`` read the patched database, turned the wires of every other signal net into special wiring with the shapes of the database's path iterator, wrote the copy as DEF, and wrote the database's own global routes of the nets to route as a guide file.
- ``route.tcl`` read the kit's LEFs and that DEF, set the base's routing layers and layer adjustments, read the guides, and ran the detailed router with the base's arguments for six passes an attempt. Violations left at the end of an attempt released the held nets that the markers named, and the next attempt went on from the wires routed so far.
- ``splice.tcl`` copied each routed net's wire into the database opcode by opcode and compared the copy with the route, again opcode by opcode. Its comparison was seen to fail on a bad input: with the copy of patch rectangles left out, it stopped on the first net (``FLW-0986 _00008_: the copied wire differs from the routed one``).

Runs
----

A clean clone of commit ``62e061f`` with an empty build folder ran ``make eco`` on the default 7 threads. Release 1.1 came out equal to run R15's: ``6_final.odb``, ``6_final.def``, ``6_final.v`` and the chain list are the same byte for byte (the GDS differs only in its time stamp). The checkout was moved to commit ``eab73fa``, which changes no file that the 1.1 flow reads, and ran ``make signoff``.

Trial E2 ran the same route on run R15's patched database in a build of its own before that. Its first version let the global router route the scratch copy: the first pass ended at 5,806 violations and the seventh still at 1,029. With the database's own guides the first attempt went from 2,263 to 396, and R16 repeated E2's figures exactly.

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed
     - Router violations by pass
     - Held nets released
     - Time (7 threads)
   * - patch, attempt 1
     - 769
     - 2,263, 1,107, 948, 634, 545, 418, 396
     - 111
     - 931 s
   * - patch, attempt 2
     - 880
     - 462, 461, 461, 264, 99, 69, 47
     - 8
     - 905 s
   * - patch, attempt 3
     - 888
     - 35, 35, 35, 22, 19, 19, 1 after the end pass
     - 1
     - 952 s
   * - patch, attempt 4
     - 889
     - ends at 0
     -
     - 457 s
   * - repair round 1 (27 hold buffers)
     - 54
     - 51, 4, 2, 1, 1, 0
     -
     - 88 s

Pin access covered only the pins of the nets routed, so a small route took about a minute and a half. No session stopped on DRT-1231. The whole stage, patch to fill, took 3,890 s of stage time.

.. code-block:: text

   ECO summary: 453 cells added, 0 start cells moved, 0 resized, 0 removed, 916 nets routed again
   ECO after: setup SS WNS 16.4 ps TNS 0.0 ps, hold FF WNS 1.1 ps TNS 0.0 ps
   FAIL  lvs          6 of 7 items passed, 268 s
           fail shorts: 21 shorts: _00479_ to net12275, counters_held_n_17 to counters_input_18_y to u_datapath.u_residue_store.g_lane[4].u_bank.read_data[63], ...
   SIGNOFF FAIL iag_counters (not signed off): 27 passed; failed: routing, drc, lvs, goals; not applicable: antenna, levels, faults

Results
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, release 1.1: own checks
     - pass, with run R15's figures
   * - ``make signoff``, release 1.1: ``signoff run signoff/iag.toml``
     - SIGNOFF PASS, 30 passed
   * - ``make counters``
     - 453 cells added, 0 start cells moved, resized or removed; setup +16.4 ps, hold +1.1 ps at sign-off
   * - ``make counters-own``
     - pass (removed cells, SLVT share, scan shift of 16 chains, four-state, clock report, pin order)
   * - ``signoff run signoff/iag_counters.toml``
     - SIGNOFF FAIL, 27 passed. ``nets_rerouted`` 912 (the goal of 1,000 met, and the pending row reported as no longer needed); failed: routing (216 rule markers, 20 shorts), DRC (25 on M2.S.6, 38 on M3.S.6, 2 on M5.S.2) and LVS (21 shorts)

All 216 routing markers lie within 23 um of the west edge (x from 4.2 to 22.3 um), where the patch's cells are. 160 are between a routed wire and a held one, 54 between a held wire and a new cell, one between two held nets and one between two routed ones. ``make views`` and the release run were not run on this database.

Findings
--------

- A held wire across a new cell is a conflict between two fixed objects, which the router neither reports nor mends. The patch puts 426 cells into free sites, and 436 held nets have M2 or V1 shapes over them. In run R15 the router moved such wires itself; holding them leaves the conflicts in the layout.
- The held copy lacked the held nets' router patches: the path iterator that ``hold.tcl`` took the shapes from skips the patch rectangles of a wire, so the router did not see them. That explains some of the 160 markers between routed and held wires, but not all: the short between ``_00479_`` and ``net12275`` at (11.844, 127.935) um lies on a held M2 segment that the copy had (``NEW M2 18 ( 10836 127935 ) ( 12546 127935 )``). Why the router closed at 0 over it was not settled.
- Releasing every held net with M2 or V1 over a new cell before the route would give about 769 + 436 nets, more than the router's own incremental route moves. With the patch's cells where they are, the goal of 1,000 nets is not met by holding wires; it needs the new cells placed under free M2, or a goal set from this finding before another run.

Not run
-------

- ``make views`` and ``signoff run --release`` on this database, which fails routing, DRC and LVS.
- A held route with the held nets' patch rectangles copied and the nets over new cells released.
- A placement of the patch's cells that prefers sites under free M2 tracks.
