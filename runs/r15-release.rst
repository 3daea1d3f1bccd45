R15: release 1.2
================

Release 1.2 makes the five event counters writable and the three error counters saturating (interface specification, section Registers). The change was made as a functional ECO on the signed-off 1.1 database (plan, section Functional ECO).

A clean clone of commit ``1932350`` with an empty build folder ran ``make eco`` on the default 7 threads, which rebuilt release 1.1 through its timing ECO. Its final netlist, DEF and chain list equal run R14's byte for byte, with the same ECO lines (+18.5 ps setup, +0.3 ps hold). The checkout was then moved to commit ``cb8dbf2``, which adds the functional ECO and changes no file that the 1.1 flow reads, and ``make signoff`` ran from there. The checkout was moved on to commit ``546aac3`` before the functional ECO that stands began, after two earlier starts of it that are described below.

Run E1 ran the functional ECO of commit ``cb8dbf2`` on R14's database, which equals R15's start, in a build of its own.  Its first patch, with 365 cells, took the reset from the end of its five-buffer tree and passed it through the whole write decode, and hung all 48 new flops on one scan enable net. Once routed (0 router violations), it missed setup by 337.9 ps at SS and had 126 slew violations, so the run was stopped in its first repair round. Run R15's first start of the same stage, with the reset and selects rebuilt, stopped in its first repair round too: repair could not buffer in front of a start flop held by ``dont_touch`` (RSZ-3006) on a long scan hop. Commits ``9ad048a`` and ``546aac3`` hold the two fixes, and R15's ECO ran again from the start.

The change at gate level
------------------------

The patch is written in ``eco/patch.tcl`` from the RTL change and is proved against the resynthesised RTL by sign-off's equivalence check. It keeps the 1.1 next state of every counter bit as the last choice of a new ``AO22`` (``SEG_COUNT``, ``WORD_COUNT``) or ``AO221`` (the error counters), adds the write decode from the bridge's address, write and valid registers, an all-ones term for each error counter, and a new enable term in front of each counter's clock gate. A write to a counter no longer turns the bridge's error answer on. The write data path grows from 10 to 32 bits.

The functional ECO added 453 cells and moved, resized or removed no start cell. 426 of the cells are the patch, and the first repair round added 27 hold buffers (``HB4xp67``) on the new port registers of the AHB slave, whose inputs come straight from the pins. The 48 new flops went into the chains so that the 15 core chains hold 453 or 454 flops (451 or 452 before) and the hclk chain 90 (66 before), and the chains trace intact from ``scan_in`` to ``scan_out``.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``SDFHx1`` (LVT)
     - 48
     - held and captured write data, bits 6, 7 and 10 to 31
   * - ``BUFx2`` (LVT)
     - 24
     - input buffers of ``ahb_hwdata`` bits 6, 7 and 10 to 31
   * - ``INVx1``, ``INVx2``, ``INVx3``
     - 25, 41, 20
     - held data to the bridge, write data of true polarity, address bits, resets and write selects
   * - ``AO22x1``, ``AO222x2``
     - 64, 96
     - next state of ``SEG_COUNT`` and ``WORD_COUNT``, and of the three error counters
   * - ``AND2x2``, ``AND2x4``, ``AND3x2``, ``AND4x1``, ``AND4x2``, ``NOR2x1``, ``NAND3x1``, ``OR2x2``
     - 3, 20, 14, 12, 5, 1, 1, 6
     - write decode, keep terms, clock-gate enables and the error answer
   * - ``NOR4xp25``
     - 24
     - all-ones terms of the error counters
   * - ``BUFx4`` (RVT)
     - 22
     - the reset taken from the synchronizer's first buffer, and 21 buffers on scan hops of more than 20 um
   * - ``HB4xp67``
     - 27
     - hold buffers from the first repair round

Routing and the router markers
------------------------------

The timing ECO of 1.1 routes every signal net again because a routed database reloaded in a new session showed 341 markers where the router had closed at 0 (run R7). This was settled before the functional ECO was routed, on R14's build:

- The markers come from ``drt::check_drc`` alone. A ``detailed_route`` that changes nothing, with the ECO's arguments, on the reloaded ``5_2_route.odb`` ends its first pass with ``[INFO DRT-0199] Number of violations = 0.``, and wire length and vias are unchanged (329,040 um, 383,509 vias). ``check_drc`` reports the same 329 markers in the router's own session right after a route that closed at 0, with no write or reload in between. R5's database gives exactly the 341 of run R7 (201 end-of-line keep-out, 59 corner spacing, 41 metal spacing, 31 end-of-line spacing, 9 minimum width).
- Nothing of the router's set-up is lost. The database carries the routing layers (signals M2 to M7, clock M4 to M7) and the 0.25 layer adjustments, the platform and the project set no via-in-pin or other router option, and all 56,301 router patches are still in ``5_2_route.odb``, ``5_3_fillcell.odb`` and ``6_final.odb``. ``extract_parasitics`` drops every patch from the database that it reads, which is why extraction runs in a session of its own.
- The markers are false. Every one of them lies within 60 nm of a line 3.5 gcells into one of the checker's 7 x 7-gcell tiles, and a gap that it flags is covered by a wire of the same net. One net of five shapes in an empty floorplan gets 4 markers at one height, none 270 nm lower, and none at the same height when the gcell step is 600 nm in place of 570 nm.
- Run R7's trial stood at 2,610 because its route stopped on DRT-1231 during its first pass and ``detailed_route`` was then called again in the same session. The second call started from the aborted pass (``Completing 10% with 928 violations``).

tool: ``drt::check_drc`` reports spacing, end-of-line and minimum-width markers on merged metal of one net, depending only on where it lies in the checker's tiling. The project judges every route by the router's own count, the report of ``-output_drc``, and never by ``check_drc``. The mechanism inside the checker was not traced.

The functional ECO therefore routes only the nets whose pins changed, each route in a new session from a saved database. Its routing is:

.. list-table::
   :header-rows: 1

   * - Stage
     - Nets routed again
     - Router violations by pass
     - Time (7 threads)
   * - patch, attempt 1
     - 769
     - stopped by DRT-1231 on ``u_calendar.g_bank[0].g_entry[21].entry_q[4]$_DFF_P_/D`` in the first pass
     - 736 s
   * - patch, attempt 2, with ``net11212`` of that pin
     - 770
     - 3,033, 841, 703, 160, 16, 4, 4, 0
     - 1,272 s
   * - repair round 1 (27 hold buffers)
     - 54
     - 113, 6, 2, 0
     - 1,084 s
   * - in all
     - 797 of 35,582
     -
     - about 60 minutes for the stage, with the extractions

The whole stage, patch to fill, took 3,616 s of stage time. Pin access is done again for the whole block in every routing session (about 7 minutes here), which is most of the cost of a small route.

Timing, slew and drop
---------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.1 (R15)
     - Release 1.2 (R15)
   * - setup at SS, hold at FF
     - +18.5 ps, +0.3 ps
     - +14.9 ps, +0.9 ps
   * - setup at TT
     - +194.0 ps
     - +194.3 ps
   * - cells placed, cell area
     - 33,705, 4,916 um2
     - 34,158, 4,980 um2
   * - utilization, wire length
     - 56.1%, 328,887 um
     - 56.6%, 338,248 um
   * - power on the workload, static drop
     - 86.4 mW, 2.19% on VSS
     - 86.5 mW, 2.19% on VSS
   * - clock slew at TT, port registers from the mean at SS
     - 54.9 ps, 24.7 ps
     - 54.9 ps, 24.3 ps
   * - ``core_clk`` mean register arrival, SS / TT / FF
     - 347.9 / 255.3 / 204.7 ps
     - 348.3 / 255.6 / 204.9 ps
   * - ``hclk`` mean register arrival, SS / TT / FF
     - 203.6 / 150.4 / 122.2 ps
     - 210.2 / 155.3 / 126.2 ps
   * - model check, worst at slow / typical / fast
     - 6.7 / 8.6 / 7.9 ps (R14)
     - 7.1 / 8.8 / 7.9 ps

Setup lost 3.6 ps at SS on paths that the patch did not touch, through the wires that the router moved around its nets. The ECO's extraction gave the same +14.9 ps after the first route, and no endpoint missed setup. The 24 new hclk flops load the leaves of the data clock gate, so the mean ``hclk`` arrival moved 4 to 7 ps later. The ECO's extraction showed 27 hold misses of up to 24.0 ps after the first route, the worst of them on the new port registers of the AHB slave (``u_ahb.held_write_data[31]``), and its repair round closed them with 27 hold buffers. The model check compares the same 25 ports as in 1.1 and no new ``ahb_hwdata`` bit.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, release 1.1: removed cells, SLVT share, scan shift, four-state, clock report, pin order
     - pass, with R14's figures
   * - ``make signoff``, release 1.1: ``signoff run signoff/iag.toml``
     - SIGNOFF PASS, 30 passed, the record among them
   * - ``make counters``
     - 453 cells added, 0 start cells moved, resized or removed; setup +14.9 ps, hold +0.9 ps, no slew or capacitance violation
   * - ``make counters-own``: removed cells, SLVT share, utilization
     - pass, 0 removed at synthesis and on the routed database, 0.38% SLVT, 56.65% of the core
   * - ``make counters-own``: scan shift, four-state
     - pass, 16 chains shift 502 bits; every control output known after both resets
   * - ``make counters-own``: clock report, pin order
     - pass at slow, typical and fast (port registers within 24.3 ps of the mean at SS); every signal port has one pin on its own edge
   * - ``make signoff``, release 1.2: ``signoff run signoff/iag_counters.toml``
     - SIGNOFF FAIL, 30 passed (equivalence, gate simulation, frozen, routing, DRC, LVS, timing and the record among them), failed: goals (``nets_rerouted`` 1,104, at most 1,000)
   * - ``make views-only``
     - every view written; models within 7.1, 8.8 and 7.9 ps of flat timing at slow, typical and fast
   * - ``signoff run signoff/iag_counters.toml --release``
     - SIGNOFF FAIL, 30 passed with the record and the rebuilt pin order; failed: goals (``nets_rerouted`` 1,104, open in ``signoff/pending``, which the release bars do not allow)

``runs/signoff.csv`` got its ``iag_counters`` rows from ``signoff run --record`` on R15's database in a second checkout of the same commit, while ``make signoff`` was running. That run failed ``rebuilt`` only because it began before ``make counters-own`` had written the pin order, and the rows were in place before the sign-off of ``make signoff`` compared its record.

.. code-block:: text

   ECO summary: 453 cells added, 0 start cells moved, 0 resized, 0 removed, 797 nets routed again
   ECO after: setup SS WNS 14.9 ps TNS 0.0 ps, hold FF WNS 0.9 ps TNS 0.0 ps
   PASS  frozen       7 of 7 items passed, 279 s
   PASS  equiv        6 of 6 items passed, 797 s
   PASS  gatesim      24 of 24 items passed, 932 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 1104 (at most 1000)

Not run
-------

- The cause of DRT-1231 on ``u_calendar.g_bank[0].g_entry[21].entry_q[4]$_DFF_P_/D``, a pin far from the patch, was not settled. It costs each ECO one routing pass of about 12 minutes.
- The mechanism inside ``drt::check_drc`` that produces its false markers was not traced in the tool's source.
- Routing confined to the nets that the router is given: the router moved the wires of about 300 neighbours, and no setting of the router that keeps them was tried.
- ``make views`` was not run as one target in R15. ``make views-only`` and the pin order of ``make counters-own`` ran on the same database, which is what ``make views`` does after ``make counters``.
- The timing models compare the same 25 ports as in release 1.1, which include ``ahb_hwdata[0]`` and ``ahb_hwdata[9]`` but none of the new write data bits.
- The 1.1 timing ECO's own routing of every signal net was left as it is, because the scripts that build 1.1 are frozen.
