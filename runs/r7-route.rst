R7: select copies and repair margins, routed base met
=====================================================

The flow of commit ``8f31622`` (select copies in the packer, routing allowance in the SDC's flow mode, 20 ps setup and 30% slew margin) from a clean clone on 10 threads, in 67 minutes to the final report. The ECO stage of commit ``5c88e40`` then ran on 14 threads.

Cause
-----

R5 met setup at global route (+3.1 ps) and missed it by 89.8 ps after detailed routing. Extracted slack against the estimate at global route, on R5's own cells, showed where the time went:

.. code-block:: text

   u_calendar.entry_read_q[6]$_DFF_P_/D   grt 18.8   extracted -89.8
   u_calendar.fetched_q[6]$_DFF_P_/D      grt 61.4   extracted -50.3
   40 calendar read endpoints: worst -138.5 ps, 16 beyond -40 ps
   20,046 other endpoints: worst -64.5, 1st percentile -39.0, 5th -22.3, median +2.5 ps

Stage by stage, the calendar read path's loads came out 20 to 35% above the estimate (``place8721`` drove 18.9 fF estimated and 22.9 fF extracted), while the total wire capacitance of the block agreed within 1%. The loss is local to the entry array, so the fix is a routing allowance on those registers and a margin for the rest, as the plan's section on repair margins derives. The other large losses were on the packer's merge slices behind the shared rotation select, which the select copies shorten.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R5 base
     - R7 base
   * - cells at synthesis
     - 22,759
     - 22,755 (32 select copies in)
   * - setup at SS after the tree, flow SDC (ps)
     - -22.8
     - -5.5
   * - setup at SS at global route, flow SDC (ps)
     - +3.1
     - +20.3
   * - global route usage, overflow
     - 37.5%, 0
     - 37.0%, 0
   * - router violations after detailed route
     - 0
     - 0
   * - setup at SS, extracted, func (ps)
     - -89.8, 18 endpoints
     - +5.0, 0 endpoints
   * - hold at FF, extracted (ps)
     - -20.2
     - +2.4
   * - pins over the slew limit, extracted
     - 52
     - 36

The extracted figures are the ECO stage's own, read from the base before any repair, with the calendar allowance left out. With the allowance in, the flow's final report reads -90.4 ps on ``u_calendar.entry_read_q[7]``, which is +9.6 ps without it. The routed base meets setup and hold before any ECO. The standard cells take 5,038 um2 with taps (33,541 cells without fill and taps).

The 36 slew pins are inputs of the calendar's bank 0 read multiplexer, on eight select nets that each carry 50 or more loads across the entry array (``place9495``, a BUFx8 with 53 loads). The 30% margin did not cover them, because their wire resistance and load grow with the route through the array, the same effect that the setup allowance covers. The ECO's ``repair_design`` found the eight nets and put 4 buffers on them.

ECO trial on R5's base
----------------------

The ECO with incremental routing (commit ``8f31622``) was tried on R5's base before R7 reached it. Its repair added 12 cells and resized 16, and 76 nets lost their wires. The router then stopped on DRT-1231 at ``u_calendar.g_bank[1].g_entry[27].entry_q[3]/SE``, the same pin as in R5, although the new cells were padded by a site on each side. With that scan enable net's wires removed as well, its first pass ended with 2,610 violations:

.. code-block:: text

   [ERROR DRT-1231] Pin u_calendar.g_bank\[1\].g_entry\[27\].entry_q\[3\]$_DFF_P_/SE does not have access point
   ECO: wires of net9359 removed for ..., route attempt 2
   [INFO DRT-0199]   Number of violations = 2610.

``drt::check_drc`` on R5's routed database, reloaded in a new session, reports 341 markers (201 end-of-line keep-out, 59 corner spacing, 41 metal spacing, 9 minimum width on slivers of 18 x 15 nm) where the router had closed with 0. The incremental route starts from these, so every round of the ECO now routes every signal net again unless ``ECO_INCREMENTAL_ROUTE`` is set. The trial was stopped after that pass. Where the markers come from was not settled.

ECO rounds
----------

The first round's ``repair_design`` found 8 slew violations and put 4 buffers on them. Every signal net was then routed again (30 minutes on 14 threads, 0 router violations), and the extraction read:

.. code-block:: text

   ECO before: setup SS WNS 5.0 ps TNS 0.0 ps, hold FF WNS 2.4 ps TNS 0.0 ps
   ECO before: 0 setup and 0 hold endpoints failing, 36 slew and 0 capacitance violations
   ECO: round 1, 4 cells added, 0 resized or moved, 0 removed
   ECO round 1 routed: setup SS WNS 2.3 ps TNS 0.0 ps, hold FF WNS 0.8 ps TNS 0.0 ps
   ECO round 1 routed: 0 setup and 0 hold endpoints failing, 41 slew and 0 capacitance violations
   [INFO RSZ-0034] Found 4 slew violations.
   [INFO RSZ-0038] Inserted 1 buffers in 4 nets.

Setup and hold stayed met through the full reroute, but the slew misses grew from 36 to 41 pins. ``repair_design`` counts far fewer violations on the extracted select nets than the timer does, so it buffers them too little. The second round added one buffer and was routing again when the session's time ran out. The slew misses are therefore a class of their own. They should be closed in the base flow, where the select buffers' fanout can be limited before placement, rather than by the ECO.

Not run
-------

The whole sign-off, the views and the release were not run on R7, and the ECO's second round did not finish.
