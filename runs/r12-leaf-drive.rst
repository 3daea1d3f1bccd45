R12 and R13: leaf drive for early port registers
================================================

Both runs restart from run R10's placed database (``3_place.odb``, the same as R8's) and run the flow from the clock tree on, on 7 threads. R12 is commit ``cd1331d`` and R13 is commit ``5f23118``.

Cause
-----

R10's clock report put the egress bus's east stage (``u_egress.east_q``) 30.5 ps ahead of the mean ``core_clk`` arrival at SS, against our own limit of 30 ps. Its 576 flops sit in a column at the east edge, 16 to a leaf, and every one of those 35 leaves clocks nothing else. The tree step's estimate already had them about 18 ps ahead at SS, and routing moved them about 8 ps further, because the other leaves gain wire delay once routed and these short leaves gain almost none:

.. code-block:: text

   R10, core_clk at SS          after the tree (estimate)   routed (extracted)
   mean arrival                 334.3 ps                    342.9 ps
   east_q, mean offset          -18.1 ps                    -26.3 ps
   east_q, earliest             -22.5 ps                    -30.5 ps
   shift, every register        1st percentile -9.6 ps, median -0.6 ps, 99th percentile +11.1 ps
   shift, east_q                -10.1 to -3.4 ps, median -8.2 ps

The same holds for the second stage's column at the west edge (``u_egress.egr_out``, 23.4 ps early at SS). The tree step's own port-register move (``taps::fix_sinks``) does not act below 12 ps at FF, and it found no later leaf within reach.

A slower leaf buffer is the smallest change. On R10's tree, every east-stage leaf was tried with each buffer (mean offset of the 35 leaves in FF ps, averaged over FF and SS scaled to FF, and the worst clock slew at SS):

.. code-block:: text

   BUFx8_ASAP7_75t_L  -10.8 ps  25.2 ps      BUFx8_ASAP7_75t_R  -6.0 ps  30.0 ps
   BUFx5_ASAP7_75t_L  -11.4 ps  32.5 ps      BUFx4_ASAP7_75t_R  -3.1 ps  47.5 ps
   BUFx4_ASAP7_75t_L   -8.7 ps  39.0 ps      BUFx3_ASAP7_75t_R  -6.8 ps  56.2 ps
   BUFx3_ASAP7_75t_L  -12.0 ps  45.9 ps      BUFx2_ASAP7_75t_R  -2.1 ps  80.9 ps
   BUFx2_ASAP7_75t_L   -8.1 ps  65.8 ps

The smaller LVT buffers gain little because their input stage is faster. ``BUFx4_ASAP7_75t_R`` gains about 8 ps within the slew limit, so ``LEAF_BUFFERS`` holds ``BUFx8`` and ``BUFx4`` in LVT and RVT.

R12
---

``taps::tune_leaves`` changed only leaves whose every sink is a port register and which were more than 6 ps early, and aimed them at the mean. 37 of 40 such leaves took ``BUFx4_ASAP7_75t_R``. Setup after the tree was +29.2 ps (R10: +29.5 ps), and the tree step added 4,641 hold buffers (R10: 4,561). Global route had 0 overflow at +16.8 ps setup. The routed base missed hold by 1.2 ps on two endpoints, which the ECO repaired with one buffer. The run was stopped while the ECO routed again, because the clock report on the routed base was worse than R10's:

.. code-block:: text

   port registers at slow: 2274, worst -34.0 ps from the mean at u_egress.east_q[2]$_DFF_P_ (egr_in[2])
   port registers at typical: 2274, worst -25.5 ps from the mean at u_egress.east_q[2]$_DFF_P_ (egr_in[2])
   port registers at fast: 2274, worst -20.9 ps from the mean at u_egress.east_q[2]$_DFF_P_ (egr_in[2])
   clock slew at typical: worst 53.4 ps at u_datapath.u_context.g_read_slice[0].slice_q[24]$_DFF_P_/CLK

The tuned leaves were at most 20 ps early at SS. Three were not tuned. Leaf 90 clocks 8 east-stage flops and one other register, so it was left out, and it came 4 ps earlier once its siblings' smaller input load sped up the net above it. Leaves 48 and 50 were within 6 ps after the tree but routed to 30 ps early. On every tuned leaf, routing again moved the port registers about 6 ps (at FF) ahead of the estimate after the tree, from 3 to 7.7 ps.

R13
---

The step now judges every leaf by its port registers, whatever else it clocks, and aims them 3 ps after the mean (``LEAF_TARGET``) to meet the routing shift half way. It runs twice, so that the second pass sees the load changes of the first. Pass 1 changed 122 of 123 leaves, pass 2 changed 24 of 95, and the earliest leaf went from -11.6 ps to -5.8 ps (FF). Setup after the tree was +22.8 ps and hold +7.1 ps, with 4,635 hold buffers. Global route had 0 overflow (36.06%) at +25.0 ps setup and +8.0 ps hold.

The routed base had 0 router violations. Its extracted timing was +15.1 ps setup at SS and -1.7 ps hold at FF on 7 endpoints. The ECO added 7 hold buffers in one round, routed every signal net again and ended at +18.5 ps setup and +0.3 ps hold; round 2 had nothing to repair. The clock report on the ECO's database passes at every corner:

.. code-block:: text

   port registers at slow: 2274, worst +24.7 ps from the mean at u_calendar.g_bank[1].g_entry[53].entry_q[2]$_DFF_P_ (scan_out[2])
   port registers at typical: 2274, worst -19.7 ps from the mean at u_egress.east_q[173]$_DFF_P_ (egr_in[173])
   port registers at fast: 2274, worst -18.3 ps from the mean at u_egress.east_q[173]$_DFF_P_ (egr_in[173])
   clock slew at typical: worst 54.9 ps at u_datapath.u_context.g_hold_slice[0].slice_q[24]$_DFF_P_/CLK

The earliest register at SS is now in the east stage at about 20 ps, and the worst one at SS is a late calendar entry on a scan output, which the leaf step does not touch.

``signoff run --record`` on R13's ECO database wrote ``runs/signoff.csv`` and passed every check but ``rebuilt``, which had no pin order files because ``make pin-order`` was not run on this build. Run R14 is the clean build of the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - R10
     - R12 (routed base)
     - R13
   * - port registers from the mean, SS / TT / FF (ps)
     - -30.5 / -23.2 / -19.3
     - -34.0 / -25.5 / -20.9
     - +24.7 / -19.7 / -18.3
   * - clock slew at TT (ps)
     - 53.9
     - 53.4
     - 54.9
   * - ``core_clk`` mean arrival at SS (ps)
     - 342.9
     - 344.1
     - 347.9
   * - hold buffers after the tree
     - 4,561
     - 4,641
     - 4,635
   * - setup / hold at global route, flow SDC (ps)
     - +21.5 / +8.0
     - +16.8 / +8.0
     - +25.0 / +8.0
   * - routed base, extracted: setup SS / hold FF (ps)
     - +11.4 / +1.3
     - +22.4 / -1.2
     - +15.1 / -1.7
   * - sign-off: setup SS / hold FF (ps)
     - +19.9 / +1.3
     - not run
     - +18.5 / +0.3
   * - cell area (um2), placed cells
     - 4,920, 33,634
     - not recorded
     - 4,916, 33,705
