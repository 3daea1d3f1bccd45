R10: release 1.0
================

A clean clone of commit ``db12a18`` with an empty build folder ran ``make signoff`` on the default 7 threads, in 106 minutes. While the flow ran, the checkout was moved on to commit ``b1e1afb``, ahead of ``make views``. The commits between them change only documents, run records and the views target (the routed database joins the views), so every file that the flow and sign-off read is the same in both. ``make views`` (6 minutes) and ``signoff run signoff/iag.toml --release`` then ran from ``b1e1afb``, which is release 1.0.

The flow repeated run R8 exactly: the final netlist and DEF equal R8's, and the ECO found nothing to repair.

.. code-block:: text

   ECO before: setup SS WNS 11.4 ps TNS 0.0 ps, hold FF WNS 1.3 ps TNS 0.0 ps
   ECO before: 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations
   ECO: round 1 has nothing to repair

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``: removed cells, SLVT share, utilization
     - pass, 0 removed at every stage, 0.36% SLVT
   * - ``make signoff``: scan shift and four-state simulations
     - pass, 16 chains shift 500 bits; every control output known after both resets
   * - ``make signoff``: clock report
     - fail at slow, port registers 30.5 ps from the mean against the project's 30 ps; pass at typical and fast
   * - ``make signoff``: pin order
     - pass
   * - ``make signoff``: ``signoff run``
     - SIGNOFF PASS, 30 passed; not applicable: frozen, antenna, levels, faults
   * - ``make views``
     - every view written; models within 6.4, 8.0 and 7.1 ps of flat timing at slow, typical and fast; pin order equal to ``doc/pins``
   * - ``signoff run --release``
     - SIGNOFF PASS, 30 passed with the record and the rebuilt pin order; not applicable: frozen, antenna, levels, faults

``make signoff`` exits with an error because of the clock report, although sign-off itself passes. The miss and its cause are in the record of run R8.

.. code-block:: text

   port registers at slow: 2274, worst -30.5 ps from the mean at u_egress.east_q[125]$_DFF_P_ (egr_in[125])
   FAIL clock report: limits missed at slow
   SIGNOFF PASS iag: 30 passed; not applicable: frozen, antenna, levels, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup at SS, hold at FF (sign-off)
     - +19.9 ps, +1.3 ps
   * - worst slew, worst capacitance
     - 298.8 ps, 11.6 fF
   * - cells, cell area
     - 22,747 at synthesis, 33,634 placed, 4,920 um2
   * - utilization, die
     - 56.2% routed with the banks, 94.608 x 139.860 um
   * - wire length
     - 329,770 um
   * - power on the workload, static drop
     - 86.7 mW, 2.19% on VSS
   * - ``core_clk`` mean register arrival, SS / TT / FF
     - 342.9 / 251.5 / 201.3 ps
   * - ``hclk`` mean register arrival, SS / TT / FF
     - 200.7 / 148.2 / 120.2 ps

R11: a later tap for the egress bus's east stage
------------------------------------------------

R11 (commit ``0d2f0b4``, not on the release) put a BUFx2 ahead of each leaf buffer that clocks only ``u_egress.east_q``, 35 of its 37 leaves. On its routed base the clock report read:

.. code-block:: text

   port registers at slow: 2274, worst -29.7 ps from the mean at u_egress.east_q[2]$_DFF_P_ (egr_in[2])
   clock slew at typical: worst 65.1 ps at u_datapath.u_packer.g_merge_slice[0].word_slice_q[0]$_DFF_P_/CLK
   FAIL clock report: limits missed at typical

The skew came within the limit by 0.3 ps only, because the two leaves that also clock other registers kept their early arrival, and the clock slew went over 60 ps on the packer's merge slices. The routed base also missed hold at FF by 0.4 ps. The run was stopped in its ECO round, and the change was not taken.
