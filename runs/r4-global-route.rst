R4: registered calendar selects, through global route
======================================================

Commit ``911ef7d`` content, placed and routed globally on 8 threads with the settings of R3, to judge the calendar fix before the whole rebuild.

R1 and R3 missed setup by 115 to 119 ps on one path family: ``u_calendar.active_bank_q`` fanned out through a buffer to 56 loads, a ``NOR2x1`` at 211 ps of slew and an ``AOI22x1`` of fanout 7 before it reached the AND-OR tree, and 24 ``entry_read_q`` and ``fetched_q`` endpoints missed. The bank choice sat in front of every select. R2 removed it by a second tree in each bank, which overflowed global route. Here each bank keeps one tree, and its row and column selects are flops loaded one cycle ahead (48 flops). The register bridge waits one more core cycle, because the index now reaches the selects through a register.

.. code-block:: text

   synthesis:             22759 5.08E+03 cells
   global placement:      worst slack max 69.25
   after the clock tree:  worst slack max -22.8   worst slack min 7.2   tns max -26.0
   Total          1557748        584129           37.50%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 402886 um
   after global route:    worst slack max 3.1   worst slack min 7.4   tns max 0.0
   u_datapath.u_packer.g_merge_slice[3].word_slice_q[8]$_DFF_P_/D  1285.26 1282.15    3.11 (MET)

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
   * - cells at synthesis
     - 22,300
     - 22,759
   * - placed design area (um2)
     - 5,931
     - 5,964
   * - setup at SS after the tree (ps)
     - -118.1
     - -22.8
   * - setup at SS at global route (ps)
     - -118.8
     - +3.1
   * - hold at FF at global route (ps)
     - +4.1
     - +7.4
   * - global route usage, overflow
     - 37.2%, 0
     - 37.5%, 0
   * - wire length at global route (um)
     - 395,873
     - 402,886

The calendar no longer limits. The worst path at global route is in the packer's merge, at +3.1 ps. Wiring grew by 1.8%, against the doubled calendar wiring of R2. Bench, coverage and mutants gave the figures of R1's RTL. Detailed route was not run from this database, because the RTL was then frozen and the whole block rebuilt from the commit (run R5).
