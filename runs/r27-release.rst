R26 and R27: release 2.0
========================

Run R27 is the release run of release 2.0. A clean clone of commit ``dc19521`` with an empty build folder ran ``make signoff`` on the default 7 threads; once the timing ECO's database was written, ``make views`` ran beside the sign-off, and then ``signoff run signoff/iag.toml --release``. The checkout stayed at ``dc19521`` from start to end, with no file changed (the driver's last line). It started at 14:49 UTC; the timing ECO's database was written at 16:12, ``make signoff`` ended at 16:28 and the release run at 16:40.

Run R26 came before it, beside it for most of its time, as a fallback. It built from a clean clone of ``e633f6e`` up to the timing ECO, and before ``make signoff`` its checkout moved to ``dc19521``, whose only change is the sign-off record (``runs/signoff.csv``); the flow's inputs are the same at both commits. It ran from 14:07 to 16:01 UTC and passed every step:

.. list-table::
   :header-rows: 1

   * - Step
     - R26
   * - ``make signoff``: own checks (removed cells and SLVT share at every stage, the floorplan and scan check, scan shift, four-state, clock report, pin order, spares against their listing)
     - pass: 0 removed cells at every stage, SLVT share 0.37%, floorplan and scan check (1,422 spares in 18 gate and 54 control clusters, reach 10.8 um, at least 56 gates and 9 flops within 25 um of every register flop), 16 chains shift 502 bits, four-state, clock report (port registers within 9.9 / 9.5 / 9.2 ps of the mean at slow / typical / fast, clock slew 52.7 / 45.9 / 44.2 ps), pin order, 1,422 spares in place
   * - ``make signoff``: ``signoff run signoff/iag.toml``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``make views``
     - views written; models within 4.6 / 7.3 / 7.5 ps of flat timing at slow / typical / fast; rebuilt pin order equal to ``doc/pins/``
   * - ``signoff run signoff/iag.toml --release``
     - SIGNOFF PASS, 30 passed

Its netlist and DEF after the timing ECO equal run R25's byte for byte; the ``.odb`` files differ in a few hundred bytes, from global routing on (``5_1_grt.odb``), with the same slack at global route and the same router violations by pass. Its sign-off figures equal R25's: cell area 5,156.1 um2, wire length 325,878 um, power 86.07 mW, setup +28.3 ps at SS, hold +0.1 ps at FF, 36,115 cells placed.

.. code-block:: text

   ECO before: 1 clock leaves over 60 ps of slew at SS
   ECO before: setup SS WNS 28.3 ps TNS 0.0 ps, hold FF WNS -2.9 ps TNS -10.0 ps
   ECO: round 1, clock leaf clknet_2_1_0_u_datapath.u_context.g_read_slice\[0\].gated_clk split, 8 of 16 sinks to eco_clock_split_1_38843
   ECO: 25 nets routed again (13 with changed wires, 12 new) of 36205 routed nets
   ECO after: 0 clock leaves over 60 ps of slew at SS
   ECO after: setup SS WNS 28.3 ps TNS 0.0 ps, hold FF WNS 0.1 ps TNS 0.0 ps
   PASS  clocks       16 of 16 items passed
   PASS  structure    7 of 7 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iag: 30 passed; not applicable: frozen, antenna, levels, faults

R27
---

.. list-table::
   :header-rows: 1

   * - Step
     - R27
   * - ``make signoff``: own checks
     - pass, with the figures of R26: 0 removed cells at every stage, SLVT share 0.37%, floorplan and scan check, 16 chains shift 502 bits, four-state, clock report (the same lines as R26's), pin order, 1,422 spares in place
   * - ``make signoff``: ``signoff run signoff/iag.toml``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``make views``
     - views written; models within 4.6 / 7.3 / 7.5 ps of flat timing at slow / typical / fast, the three Liberty models equal to R26's byte for byte; rebuilt pin order equal to ``doc/pins/`` and to R26's
   * - ``signoff run signoff/iag.toml --release``
     - SIGNOFF PASS, 30 passed

Its databases equal R26's byte for byte up to the clock tree (``3_5_place_dp.odb``, ``4_1_cts.odb``); from global routing on the ``.odb`` files differ in a few hundred bytes, and the timing ECO's DEF and netlist (``6_final.def``, ``6_final.v``) equal R26's and R25's. The ECO's lines and the sign-off figures equal R26's: the same leaf split, 12 cells added, 25 nets routed again, setup +28.3 ps at SS and hold +0.1 ps at FF, cell area 5,156.1 um2, wire length 325,878 um, power 86.07 mW, static drop 2.18%.

Not run
-------

- The CI steps (``make ci``) are not part of these runs; a clean clone of ``dc19521`` passed ``make function`` (bench, coverage and mutants), and a local CI run of ``9d3bbb2``, whose flow up to placement is the same, passed all seven steps.
- No fix was made on this database; the test fix of the plan, section Spare cells, ran on run R19's.
