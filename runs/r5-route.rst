R5: frozen RTL to GDS, ECO and whole sign-off
=============================================

``make signoff`` from a clean clone: the flow of commit ``911ef7d`` (RTL freeze) on 10 threads in 66 minutes, the ECO stage of commit ``25da017`` on 14 threads in 39 minutes, then the project's checks and ``signoff run --record``, whole, in 22 minutes. The flow was not rebuilt for the ECO commits, because they change only the ECO and the flow mode's hold on ``core_rst_n``, which the ECO reads again.

Placement, tree and global route repeat R4 exactly. Detailed route ended with 0 violations after five passes in 30 minutes. Its extracted timing lost what global route had promised on the calendar read:

.. code-block:: text

   u_calendar.column_select_q[0][14]$_DFF_P_/QN   fanout 12, slew 221 ps, 152 ps
   u_calendar.entry_read_q[6]$_DFF_P_/D   -89.820 slack (VIOLATED)
   clock network delay 380.2 ps at launch, 328.2 ps at capture

The select flop drove its twelve loads alone, and it sat 52 ps late on the tree. Sign-off of the routed base also found hold at ``shift/FF`` of -22.6 ps from ``core_rst_n`` to ``u_reset_sync.meta_q``, a path that the flow mode had excepted as func does, and 47 to 50 pins over the 0.32 ns slew limit.

ECO
---

The ECO stage repaired slew, setup and hold on the routed database with extracted parasitics. Its first two attempts routed only the touched nets. The first one also repaired hold to the 8 ps margin of placement and added 64 hold buffers among the west edge's pins. Both stopped in the same way. The router had to remove a scan enable net's wires after DRT-1231 in the calendar, and it then stalled at about 1,700 markers there. The stage now repairs hold at 0 margin, reads the project's SDC (whose flow mode now times ``core_rst_n`` hold as shift does), and routes every signal net again from its global route.

.. code-block:: text

   ECO before: setup SS WNS -89.8 ps TNS -361.1 ps, hold FF WNS -20.2 ps TNS -20.2 ps
   ECO before: 18 setup and 1 hold endpoints failing, 52 slew and 0 capacitance violations
   ECO repaired: setup SS WNS 2.2 ps TNS 0.0 ps, hold FF WNS 2.5 ps TNS 0.0 ps
   ECO: 47 cells added, 21 resized or moved, 0 removed
   [INFO DRT-0199]   Number of violations = 0.
   ECO: scan chains intact, 2 repeaters added on them
   ECO after: setup SS WNS -3.9 ps TNS -3.9 ps, hold FF WNS 3.0 ps TNS 0.0 ps

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R5 base
     - R5 after the ECO
   * - setup at SS (ps)
     - -115.1, 24 endpoints
     - -89.8, 18 endpoints
     - -3.9, 1 endpoint
   * - hold, worst mode and corner (ps)
     - -28.3
     - -22.6
     - +3.0 (func and shift at FF)
   * - pins over the slew limit
     - 20
     - 50
     - 0
   * - power (mW)
     - not run
     - 86.8
     - 86.8
   * - static drop, worse rail
     - not run
     - 2.18%
     - 2.18%
   * - router violations
     - 0
     - 0
     - 0

Every check passed but slack. The remaining miss is in the packer's merge, ``u_packer.merge_context[1]`` to ``g_merge_slice[0].word_slice_q[9]``, by 3.9 ps. The ECO's own figure after routing was the same, so its repair target of 0 ps left no room for the 6 ps that routing every net again costs.

The project's checks passed on the ECO's database: 0 removed cells at every stage and 0.42% SLVT, the scan shift simulation (16 chains, 6,806 flops), the four-state simulation, and the clock report (port registers within 27.3 ps of the mean at SS, clock slew at most 44.9 ps at SS). Sign-off counts each bank at its Liberty power plus the 2.5 mW of the limits (8.06 mW a bank, 64.5 mW for the eight), and the drop still stays under 3%.

R6: an aim of 15 ps
--------------------

The ECO was run again on the same base with setup repaired 15 ps over (commit ``f202b7a``). The repair reached +15.3 ps, and routing every net again left -5.6 ps on two endpoints by the ECO's own extraction, which matched sign-off in R5:

.. code-block:: text

   ECO repaired: setup SS WNS 15.3 ps TNS 0.0 ps, hold FF WNS 2.5 ps TNS 0.0 ps
   ECO: 48 cells added, 27 resized or moved, 0 removed
   ECO after: setup SS WNS -5.6 ps TNS -6.4 ps, hold FF WNS 3.1 ps TNS 0.0 ps

The full route moves the few last paths by more than the margin, in either direction, so the margin was set back to 0 and R5 stands as the best routed database. Sign-off was stopped before it ran on R6.

Not run on this database: the hand-off views (``make views``, tried on R1's database only). DRC ran on 36 of the die's 140 windows, as sign-off draws them.
