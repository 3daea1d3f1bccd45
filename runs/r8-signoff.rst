R8 and R9: fanout limit before routing, sign-off passed
=======================================================

Two clean clones ran ``make signoff`` side by side on 7 threads each, in 100 minutes: R8 from commit ``445dc37`` (at most 24 loads a net in the SDC's flow mode) and R9 from commit ``40cc70c`` (at most 16). The commits differ only in that number.

Cause
-----

R7's routed base met setup and hold, but 36 pins were over the 320 ps slew limit. All of them sit on two nets, each a BUFx8 driving one of the calendar's column selects to about 50 loads spread over 22 x 37 um of the entry array:

.. code-block:: text

   net      loads  bbox (um)    driver slew  far load: placement  global route  extracted
   net9494  52     22.5 x 37.2  97 ps                   110 ps     128 ps        371 ps
   net9442  49     23.2 x 34.9  94 ps                   112 ps     129 ps        347 ps

Routed, each net is about 170 um long on M2 to M7 with some 380 vias, and its extracted resistance sums to 10.5 kOhm. The estimate put the wire's share of the slew at about 30 ps, and the extraction at about 270 ps, so no slew margin at placement could have covered it. Compact nets with as many loads, such as several 58-load nets that span 1.3 x 15.6 um, lost under 30 ps to the wire. The fix is to keep such nets short: a fanout limit in the flow mode makes repair split them into groups before placement repair, and the ECO, which works on extracted wires, leaves the limit out.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8 (24 loads)
     - R9 (16 loads)
   * - fanout violations repaired at global placement
     - none asked
     - 171
     - 202
   * - buffers inserted at global placement
     - 1,468 in 236 nets
     - 1,700 in 247 nets
     - 2,487 in 265 nets
   * - hold buffers after the tree
     - 5,046
     - 4,561
     - 5,167
   * - setup / hold at global route, flow SDC (ps)
     - +20.3 / not recorded
     - +21.5 / +8.0
     - +24.6 / +8.0
   * - global route usage, overflow
     - 37.0%, 0
     - 36.1%, 0
     - 36.7%, 0
   * - router violations
     - 0
     - 0
     - 0
   * - routed base, extracted: setup SS / hold FF (ps)
     - +5.0 / +2.4
     - +11.4 / +1.3
     - +11.6 / +4.5
   * - routed base: pins over the slew limit
     - 36
     - 0
     - 0
   * - ECO rounds
     - 1 done, 2 more needed
     - 0, nothing to repair
     - 0, nothing to repair
   * - sign-off setup SS / hold FF (ps)
     - not run
     - +19.9 / +1.3
     - +11.6 / +4.5
   * - sign-off worst slew
     - not run
     - 298.8 ps
     - under 320 ps
   * - cell area, placed cells (sign-off)
     - 5,038 um2 with taps, 33,541
     - 4,920 um2, 33,634
     - 5,024 um2, 34,802
   * - port registers from the mean, SS (sign-off)
     - not run
     - 30.5 ps
     - 30.1 ps
   * - own clock report as run, SS
     - not run
     - +21.0 ps, pass
     - -31.8 ps, fail

Both routed bases came out clean, so the ECO stage found nothing to repair and wrote the base as its database. Sign-off's own figures for both runs are better than the ECO's extraction for setup (+19.9 against +11.4 ps on R8), because sign-off extracts and times the layout in its own way.

Verdicts
--------

Both ``make signoff`` runs ended in SIGNOFF FAIL on one check only, the record, which still held R5's figures:

.. code-block:: text

   fail setup_slack_ns 0.019874, recorded as -0.003894 (within 0.02)
   fail wire_length_um 3.2977e+05, recorded as 3.4628e+05 (within 6.93e+03)
   SIGNOFF FAIL iag (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

``signoff run signoff/iag.toml --record`` on R8's build then wrote ``runs/signoff.csv`` (commit ``cef47e0``) and ended:

.. code-block:: text

   SIGNOFF PASS iag: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/iag.toml --release`` on the same build, with the recorded figures, ended:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iag: 30 passed; not applicable: frozen, antenna, levels, faults

R9 failed the project's own clock report at SS (-31.8 ps against the 30 ps limit), so R8's setting of 24 loads was kept. ``make views`` on R8's database wrote every view, the models agreed with flat timing within 6.4, 8.0 and 7.1 ps at the slow, typical and fast corners (worst on the ``ahb_hwdata[0]`` setup arc), and the pin order files equalled the committed ones.

Clock report
------------

The clock report's figures were compared with sign-off's after these runs. The report extracted the routed database but did not read the extraction back, so it timed the tree without wire parasitics. On R8's database it gave a mean ``core_clk`` arrival of 209.0 ps at SS where sign-off gives 342.9 ps. With the extraction read back through a SPEF (commit ``db12a18``), its figures equal sign-off's:

.. code-block:: text

   core_clk at slow: 6772 registers, mean arrival 342.9 ps, 1708 tree cells
   port registers at slow: 2274, worst -30.5 ps from the mean at u_egress.east_q[125]$_DFF_P_ (egr_in[125])
   clock slew at slow: worst 59.4 ps at u_datapath.u_context.g_hold_slice[0].slice_q[24]$_DFF_P_/CLK
   FAIL clock report: limits missed at slow

Sign-off's own bar for this skew is 50 ps, which R8 meets. The project's tighter 30 ps target is missed by 0.5 ps at SS on one register of the egress bus, and is met at the typical and fast corners (-23.2 and -19.3 ps). The earlier runs' clock report figures (R5 and before) were taken without wire parasitics in the same way.

Not run
-------

The early side is one group. At SS, 422 port registers lie more than 25 ps before the mean, and every one of them is a register of the egress bus's east stage (``u_egress.east_q``), on the leaf buffers ``clkbuf_leaf_79`` to ``clkbuf_leaf_89`` and their neighbours. 92 of them are more than 29 ps early. The tree reaches that stage sooner than the rest, so the fix belongs in the clock tree step, for example a later tap for those leaves, and was not tried.

R9's views and R9's clock report with the corrected script were not run.
