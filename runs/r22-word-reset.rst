R22 to R25: the word register's reset, scan-enable timing into hclk, spares and a clock leaf
=============================================================================================

Runs R22 to R25 build release 2.0 with three changes (commit ``f1db119``): the word register's clock gates stay shut in reset, so that ``word_data`` keeps the last issued word through a core reset (interface specification, section Packing); the flow mode times ``scan_en`` and ``test_mode`` into the ``hclk`` flops and clock gates with an input delay on ``hclk`` and a multicycle pair of 2 and 1 cycles, in place of a false path; and the sign-off configuration lists only ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]`` as unread inputs. Each ran from a clean clone of its commit on 7 threads, with an empty build folder, unless said otherwise. The release run that followed is R27 (``r27-release.rst``).

R22: spares short around the register bridge
---------------------------------------------

R22 (commit ``f1db119``) was stopped in clock tree synthesis, once a local CI run on the same commit, whose placement is the same, had failed the floorplan and scan check:

.. code-block:: text

   FAIL spares_mix: 1 faults: 52 control clusters, not 49
   ok   spares_reach: 0 of 27438 function cells farther than 15.0 um from a cluster (farthest 10.8 um, place10686); 0 of 277 in the bank channels farther than 22.0 um (farthest 21.1 um)
   FAIL spares_field: 39 of 255 register flops lack spares within 25.0 um: u_bridge.access_addr[0]$_DFF_P_ (56 gates, 6 flops), u_bridge.access_addr[1]$_DFF_P_ (56 gates, 6 flops), u_bridge.access_addr[2]$_DFF_P_ (56 gates, 6 flops), u_bridge.access_addr[7]$_DFF_P_ (56 gates, 6 flops), u_bridge.access_addr[8]$_DFF_P_ (56 gates, 6 flops), and 34 more

Synthesis of the changed RTL gives 23,334 cells against 22,895 (R21): ABC maps the whole netlist differently after the word register's enables change (22,903 cells for the RTL of ``bee81ab`` in the same flow; 5,128 against 5,113 um2). Global placement moved with it. The grid gives a point a control cluster where half of the flops within 10 um are control flops, so the clusters near the register bridge followed the placement: 39 of its flops had two control clusters within 25 um (6 spare flops) and four gate clusters (56 gates). Nothing in the insertion held the register field's 8 flops.

Fix (commit ``9d3bbb2``): a field pass after the grid. For each register flop of ``u_regs`` and ``u_bridge`` it counts the clusters whose point lies within 20 um (the 25 um of the goal less 5 um for the spread of a cluster's cells and the flop's move in legalization); a flop with fewer than three control clusters turns the nearest covering gate cluster into a control cluster, or gets one of its own. Run on R22's global placement with its spares removed, it turned 2 gate clusters into control clusters; the floorplan check's figures below are R23's, which has that placement.

R23: one clock leaf over the slew limit
---------------------------------------

R23 (commit ``9d3bbb2``) ran ``make signoff``, ``make views`` and ``signoff run --release`` from 12:07 to 14:06 UTC, beside R24 and a local CI run for part of it.

.. code-block:: text

   Spares: field pass made 2 gate clusters control clusters and added 0 control clusters
   Spares: 72 clusters (18 gate, 54 control), 22 grid points moved out of a keep-out, 20 dropped as in one or near another
   ok   spares_mix: 1422 spare cells in 18 gate and 54 control clusters, tied, open, locked
   ok   spares_reach: 0 of 27438 function cells farther than 15.0 um from a cluster (farthest 10.8 um, place10686); 0 of 277 in the bank channels farther than 22.0 um (farthest 21.1 um)
   ok   spares_field: each of 255 register flops has at least 56 spare gates and 9 spare flops within 25.0 um

The clock tree's worst setup slack in the flow's mode was +5.6 ps (hold +7.1 ps), global route +19.7 ps (hold +8.0 ps) with no overflow, and detailed routing took 31 min 53 s with 16,932, 3,698, 3,040, 140, 1 and 0 violations by pass. The timing ECO found setup met and 9 hold misses:

.. code-block:: text

   ECO before: setup SS WNS 28.3 ps TNS 0.0 ps, hold FF WNS -2.9 ps TNS -10.0 ps
   ECO round 1 routed: setup SS WNS 28.3 ps TNS 0.0 ps, hold FF WNS 0.1 ps TNS 0.0 ps
   ECO: 18 nets routed again (9 with changed wires, 9 new) of 36205 routed nets

Sign-off failed on two checks, and the own clock report on the same pins:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 729 s
           fail slew/func/TT: 65.657 ps (at most 60), u_datapath.u_context.g_read_slice[0].slice_q[24]$_DFF_P_/CLK; 12 of 6886 pins over
   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.028286, recorded as 0.006428 (within 0.02)
           fail wire_length_um: 3.2585e+05, recorded as 3.4086e+05 (within 6.82e+03)
   SIGNOFF FAIL iag (not signed off): 28 passed; failed: clocks, record; not applicable: frozen, antenna, levels, faults

The unread-input list passed (``structure``, 8 listed inputs unread). The record held the figures of release 2.0's first build; R23's placement gives 4.4% less wire and 22 ps more setup slack. The slew is on one leaf: ``clknet_2_1_0`` of the context's read slice 0 gate, a ``BUFx12`` at one corner of its 16 flops' box of 19.5 x 20 um, 69.6 ps at SS and 65.7 ps at TT once routed. The tree tunes its leaves on estimated wires (the platform's M5 rate), and other leaves that spread further came out under 56 ps, so neither the leaf's span nor its sink count singles it out before routing.

Fix (commits ``65bee8d`` and ``e633f6e``): the timing ECO splits each leaf whose register clock pins see more than 60 ps at SS after extraction. A copy of the leaf buffer, on the same input net, takes the sinks of the half of the leaf's box away from the buffer, and is legalized and routed with the round's other changes. The first attempt (``65bee8d``) stopped at its first state report, which called the new procedure before its definition; ``e633f6e`` defines it first.

R24
---

R24 (commit ``a2af121``, whose changes to R23's are the bench and documents) was stopped in its final report once R23 had shown the clock slew and the record. Its flow inputs are R23's; its results were not compared.

R25: the ECO of ``e633f6e`` on R23's routed database
-----------------------------------------------------

R25 copied R23's build folder into a clone of ``e633f6e``, renewed the copies' dates so that only the stages whose scripts changed ran, and ran ``make eco`` and ``make signoff``:

.. code-block:: text

   ECO before: 1 clock leaves over 60 ps of slew at SS
   ECO before: setup SS WNS 28.3 ps TNS 0.0 ps, hold FF WNS -2.9 ps TNS -10.0 ps
   ECO: round 1, clock leaf clknet_2_1_0_u_datapath.u_context.g_read_slice\[0\].gated_clk split, 8 of 16 sinks to eco_clock_split_1_38843
   ECO: round 1, 12 cells added, 0 resized or moved, 0 removed
   ECO round 1 routed: 0 clock leaves over 60 ps of slew at SS
   ECO round 1 routed: setup SS WNS 28.3 ps TNS 0.0 ps, hold FF WNS 0.1 ps TNS 0.0 ps
   ECO: 25 nets routed again (13 with changed wires, 12 new) of 36205 routed nets

Every own check passed: clock slew 52.7 / 45.9 / 44.2 ps at slow / typical / fast, port registers within 9.9 ps of the mean at SS, scan shift, four-state, pin order and 1,422 spares kept. Sign-off passed every check but the record, which still held the figures of the first build:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 686 s
   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 0.028286, recorded as 0.006428 (within 0.02)
           fail wire_length_um: 3.2588e+05, recorded as 3.4086e+05 (within 6.82e+03)
   SIGNOFF FAIL iag (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Commit ``dc19521`` writes R25's figures into ``runs/signoff.csv``: cell area 5,156.1 um2, wire length 325,878 um, power 86.07 mW, setup +28.3 ps, hold +0.1 ps, 23,334 cells at synthesis. R25 is no release run: its flow stages are R23's, made at ``9d3bbb2``.
