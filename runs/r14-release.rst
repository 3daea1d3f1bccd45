R14: release 1.1
================

A clean clone of commit ``5f23118`` with an empty build folder ran ``make signoff`` on the default 7 threads. It took 151 minutes, longer than usual, because runs R12 and R13 and a CI run shared the machine. Before the sign-off step began, the checkout was moved to commit ``6075914``, which adds only ``runs/signoff.csv``, recorded by ``signoff run --record`` from run R13's ECO database. Every file that the flow reads is the same in both commits. ``make views`` (5 minutes), ``make routed-picture`` and ``signoff run signoff/iag.toml --release`` then ran from commit ``dc7834b``, which changes only documents and run records.

The flow repeated run R13 from the clock tree on, and its final netlist and DEF equal R13's: global route at +25.0 ps setup and +8.0 ps hold (flow SDC), the same ECO lines, and the same sign-off figures.

.. code-block:: text

   ECO before: setup SS WNS 15.1 ps TNS 0.0 ps, hold FF WNS -1.7 ps TNS -4.5 ps
   ECO round 1 repaired: setup SS WNS 15.1 ps TNS 0.0 ps, hold FF WNS 1.4 ps TNS 0.0 ps
   ECO round 1 routed: setup SS WNS 18.5 ps TNS 0.0 ps, hold FF WNS 0.3 ps TNS 0.0 ps
   ECO: round 2 has nothing to repair

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``: removed cells, SLVT share, utilization
     - pass, 0 removed at every stage, 0.38% SLVT
   * - ``make signoff``: scan shift and four-state simulations
     - pass, 16 chains shift 500 bits; every control output known after both resets
   * - ``make signoff``: clock report
     - pass at slow, typical and fast
   * - ``make signoff``: pin order
     - pass
   * - ``make signoff``: ``signoff run``
     - SIGNOFF PASS, 30 passed, the record among them; not applicable: frozen, antenna, levels, faults
   * - ``make views``
     - every view written; models within 6.7, 8.6 and 7.9 ps of flat timing at slow, typical and fast; pin order equal to ``doc/pins``
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed with the record and the rebuilt pin order; not applicable: frozen, antenna, levels, faults

``make signoff`` exited without an error.

.. code-block:: text

   port registers at slow: 2274, worst +24.7 ps from the mean at u_calendar.g_bank[1].g_entry[53].entry_q[2]$_DFF_P_ (scan_out[2])
   port registers at typical: 2274, worst -19.7 ps from the mean at u_egress.east_q[173]$_DFF_P_ (egr_in[173])
   port registers at fast: 2274, worst -18.3 ps from the mean at u_egress.east_q[173]$_DFF_P_ (egr_in[173])
   clock slew at typical: worst 54.9 ps at u_datapath.u_context.g_hold_slice[0].slice_q[24]$_DFF_P_/CLK
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iag: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R10 (release 1.0)
     - R14 (release 1.1)
   * - setup at SS, hold at FF (sign-off)
     - +19.9 ps, +1.3 ps
     - +18.5 ps, +0.3 ps
   * - worst slew, worst capacitance
     - 298.8 ps, 11.6 fF
     - 287.1 ps, 17.7 fF
   * - port registers from the mean, SS / TT / FF
     - 30.5 / 23.2 / 19.3 ps
     - 24.7 / 19.7 / 18.3 ps
   * - clock slew at TT
     - 53.9 ps
     - 54.9 ps
   * - cells, cell area
     - 33,634 placed, 4,920 um2
     - 33,705 placed, 4,916 um2
   * - utilization, wire length
     - 56.2%, 329,770 um
     - 56.1%, 328,887 um
   * - power on the workload, static drop
     - 86.7 mW, 2.19% on VSS
     - 86.4 mW, 2.19% on VSS
   * - ``core_clk`` mean register arrival, SS / TT / FF
     - 342.9 / 251.5 / 201.3 ps
     - 347.9 / 255.3 / 204.7 ps
   * - ``hclk`` mean register arrival, SS / TT / FF
     - 200.7 / 148.2 / 120.2 ps
     - 203.6 / 150.4 / 122.2 ps

Hold at FF has 0.3 ps of room after the ECO, and the model check's worst figure, 8.6 ps at the typical corner, leaves 1.4 ps of its 10 ps tolerance. Neither was worked on in this run.
