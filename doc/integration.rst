Malegaon-IAG integration notes
==============================

The block is handed over as one hard macro, ``iag``, routed flat on ASAP7. Its signals route on M2 to M7, and M8 and M9 carry only its own supply mesh. A top places it from its LEF abstract, times it from its Liberty models or flat from its netlist and parasitics, and merges its GDS. What the ports do is specified in the interface specification, and how the block is built is described in the plan.

Views
-----

``make views`` builds the routed block and its timing ECO (``make eco``), and then writes every view from the timing ECO's database, the signed-off one, into ``build/flow/views/``, or into ``views/`` under ``FLOW_WORK`` where that is set. The folder is emptied first. The target fails if a view is missing or empty, or if the check of the Liberty models below finds a fault. The logs of its OpenROAD sessions are ``views_*.log`` in the flow's log folder. ``make views-only`` writes and checks the views from that database as it stands, without running the flow, and ``make check-models`` repeats only the check.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``iag.odb``
     - The routed OpenROAD database of the timing ECO, from which every other view is written.
   * - ``iag.gds``
     - The flow's final GDS, with the standard cells merged in. The eight ``fakeregfile_64x64`` banks are empty cells, because the kit has no layout for them.
   * - ``iag.lef``
     - Abstract of the routed block from ``write_abstract_lef -bloat_occupied_layers``. It holds the outline, every signal pin, ``VDD`` and ``VSS`` as pins on M9, and an obstruction over the whole outline on M1 to M9.
   * - ``iag.v``
     - Netlist of the routed block without fill, tap and decap cells, the same as the flow's final netlist.
   * - ``iag_power.v``
     - The same netlist with the ``VDD`` and ``VSS`` connections of every cell.
   * - ``iag_slow.lib``, ``iag_typical.lib``, ``iag_fast.lib``
     - Timing models of the block in the ``func`` mode, one for each corner.
   * - ``iag_slow.spef``, ``iag_typical.spef``, ``iag_fast.spef``
     - Parasitics extracted from the routed block with the platform's rules.
   * - ``iag_func.sdc``, ``iag_shift.sdc``
     - The block's constraints in each mode, written by ``write_sdc`` after ``constraints/iag.sdc`` was read.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cell Liberty
     - Conditions
   * - slow
     - SS, LVT, RVT and SLVT
     - 0.63 V, 100 C
   * - typical
     - TT, LVT, RVT and SLVT
     - 0.70 V, 25 C
   * - fast
     - FF, LVT, RVT and SLVT
     - 0.77 V, 0 C

Each model is written in an OpenROAD session of its own, in which only that corner's cell Liberty and the bank view are loaded. With several corners loaded in one session, ``write_timing_model`` gives the fast model the slow corner's clock-to-output, which would hide hold misses at the top. The session extracts the parasitics, reads ``constraints/iag.sdc`` in the ``func`` mode with ``IAG_SDC_VIEWS=1`` and propagated clocks, and calls ``write_timing_model``. The switch leaves out ``set_driving_cell`` and ``set_load``, because ``write_timing_model`` would count the port driver's delay into every arc. The SDC refuses the switch when a sign-off mode is named. The supply ports, which ``write_timing_model`` lists as signal inputs, are removed from the models, as in the kit's own macro views.

Model check
~~~~~~~~~~~

Each model is compared with flat timing of ``iag.v`` and the SPEF of its own corner, in one OpenSTA session for each corner. The model is timed through a wrapper that holds one instance of it, and the netlist under ``constraints/iag.sdc`` in the ``func`` mode with ``IAG_SDC_VIEWS=1``, as the model was written. ``write_timing_model`` leaves derates, port delays and port loads out of the arcs, and clock uncertainty has no part in them, so both sides are timed without these. Both sides then take the sign-off SDC's port driver (``BUFx4_ASAP7_75t_R``) on every input and its 5 fF load on every output, and each compared port a delay of 0 against the clock of its arc. The figure for a rising and for a falling edge at the port is:

- for an output, its arrival after the launching edge at the clock port, which the model gives as its clock-to-output arc
- for an input, its latest arrival before the capturing edge that still meets setup, which the model gives as its setup arc

.. list-table::
   :header-rows: 1

   * - Edge
     - Clock-to-output
     - Setup
   * - west
     - ``grant_valid``, ``grant_chan[0]`` to ``grant_chan[5]``, ``egr_out[0]``, ``egr_out[575]``
     - ``seg_valid``, ``seg_data[0]``, ``seg_data[511]``
   * - east
     - ``word_valid``, ``word_data[0]``, ``word_data[511]``, ``word_d1_err``
     - ``egr_in[0]``, ``egr_in[575]``
   * - north
     - ``ahb_hreadyout``, ``ahb_hrdata[0]``, ``ahb_hresp``
     - ``ahb_hsel``, ``ahb_hwdata[0]``, ``ahb_hwdata[9]``
   * - south
     - ``scan_out[0]``
     - none in the ``func`` mode

The check fails at a corner when a figure of the model and the flat figure differ by more than 10 ps, when a compared port has no arc of its kind in the model or an output has no clock-to-output arc at all, when a model, the netlist, the SPEF, the SDC or a cell Liberty file is missing or empty, or when more than 5% of the nets have no parasitics after the SPEF is read. Tie cells and unloaded outputs leave about 1% of the nets without parasitics on the release database. Each FAIL line names the corner, the port, the arc and the edge, with both figures. The logs are ``checks/views_slow.log``, ``checks/views_typical.log`` and ``checks/views_fast.log`` under ``FLOW_WORK``, with one line for each figure.

The tolerance follows from what a model cannot hold. Without the driver and the load, the model and flat timing agree within 0.001 ps on all 50 figures at every corner, so the model's load table adds no error of its own. The driver and the load then show three simplifications of the model. It was written for a clock edge and an input edge of zero slew at the ports, and its load table continues the driving cell's own table without the wire of the port net inside the block. On the database of release 1.2 (runs R17 and R18) these differences reach 7.5 ps at the slow corner and 9.1 ps at the typical corner, on the setup arc of ``ahb_hwdata[0]``, where the model is early, and 7.9 ps at the fast corner, on that arc and on the clock-to-output arc of ``egr_out[575]``, where the model is late. On earlier databases they reached 8.8 ps (run R15, the first 1.2 database), 8.6 ps (run R14), 8.0 ps (run R10) and 7.7 ps (run R5). We allow 10 ps, which is 1% of the ``core_clk`` period. Because the model can be early or late by that much, a top that meets a port of the block with less than 10 ps of slack on the models should time that port flat.

The bad cases of the check are a model with one clock-to-output arc 50 ps late, a model without a setup arc, a missing model and a SPEF with one net of six, all on a block of four cells. ``make check-scripts`` runs them.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Feeds
   * - ``core_clk``
     - 1.0 GHz
     - All logic but the AHB slave, and the clock pins of the eight banks
   * - ``hclk``
     - 250 MHz
     - The AHB slave and its side of the register bridge

The two clocks are asynchronous. The register bridge is the only crossing inside the block, and every path across it is bounded to 1.0 ns by ``set_max_delay -ignore_clock_latency``, with hold false. Either clock may run slower than rated, if ``core_clk`` stays at least four times as fast as ``hclk``. Both clocks must run during a reset; ``hclk`` may stop while no transfer is in flight, outside a reset. The resets may come in any order and overlap. The minimum reset lengths, from the interface specification, section Resets:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
   * - ``core_rst_n``
     - 24 ``core_clk`` cycles and 6 ``hclk`` cycles
   * - ``hresetn``
     - 2 ``hclk`` cycles (8 ``core_clk`` cycles)

The models give each clock's insertion delay inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock pin, and every clock-to-output and setup arc includes it. A top that balances its own registers against the block's takes the insertion delay from these arcs. On the database of release 2.0 (run R27, ``func`` mode, extracted wires) they are:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean register arrival (ps)
     - Model's clock tree path, min to max (ps)
   * - ``core_clk``
     - slow
     - 364.8
     - 215.8 to 351.1
   * - ``core_clk``
     - typical
     - 266.6
     - 168.3 to 265.9
   * - ``core_clk``
     - fast
     - 212.8
     - 140.3 to 218.6
   * - ``hclk``
     - slow
     - 192.0
     - 130.2 to 162.2
   * - ``hclk``
     - typical
     - 141.6
     - 103.8 to 127.1
   * - ``hclk``
     - fast
     - 114.5
     - 88.0 to 106.6

The mean arrivals are sign-off's and the clock report's (``make clock-report``), over 6,796 ``core_clk`` and 90 ``hclk`` registers. The port registers of ``core_clk`` lie within 9.9 ps of its mean at the slow corner, 9.5 ps at the typical and 9.2 ps at the fast corner, and the port budgets count from that mean. The banks' clock pins are tapped ahead of the mean on purpose, so the model's minimum lies well below it.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clocks
     - ``scan_en``, ``test_mode``
     - Handed over
   * - ``func``
     - ``core_clk`` at 1000 ps, ``hclk`` at 4000 ps
     - 0, by case analysis
     - ``iag_func.sdc`` and the three models
   * - ``shift``
     - both at 10000 ps, ports take 40% of the period
     - 1, by case analysis
     - ``iag_shift.sdc``
   * - ``flow``
     - as ``func``
     - free, each with 40% of the period in on both clocks and a setup multicycle of 10 ``core_clk`` or 2 ``hclk`` cycles
     - no, the flow's own mode

The mode is chosen by ``SIGNOFF_MODE`` or else ``IAG_SDC_MODE``, and is ``func`` when neither is set.

The port budgets are those of the plan, section Timing budgets, and the top must meet them on its side of every port. They count from the mean clock arrival at the block's registers, so the SDC files give each port delay a ``-reference_pin`` on the clock pin of one register near that mean. The SDC files therefore name pins inside the block, and they apply only where the block is timed flat from ``iag.v`` and a SPEF. Their times are in ps and loads in fF, as in the kit's Liberty, and they carry no ``set_units``.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Ports
   * - west
     - 1,112
     - 556 on M4, 556 on M6
     - ``seg_*``, ``grant_*``, ``egr_out``
   * - east
     - 1,141
     - 571 on M4, 570 on M6
     - ``word_*``, ``egr_in``
   * - north
     - 93
     - M5
     - ``ahb_*``
   * - south, west half
     - 38 on the whole edge
     - M5
     - ``core_clk``, ``hclk``, ``core_rst_n``, ``hresetn``, ``scan_en``, ``test_mode``, ``scan_in``
   * - south, east half
     -
     - M5
     - ``scan_out``
   * - inside the outline
     -
     - M9
     - ``VDD``, ``VSS``

The counts are those of the pin order files.

The ``seg_data`` pins on the west edge and the ``word_data`` pins on the east edge follow the datapath's slice order from south to north, and each slice also carries nine bits of the egress bus.

Pin order files
~~~~~~~~~~~~~~~

The position of every signal pin is listed in ``doc/pins/``, one file for each edge: ``iag_west.txt`` for the MAC cluster, ``iag_east.txt`` for the ingress pipe and the egress bus, ``iag_north.txt`` for the AHB fabric and ``iag_south.txt`` for the clocks, resets, scan and test ports. ``make pin-order`` writes them from the ECO database into ``build/flow/pins/``, or into ``pins/`` under ``FLOW_WORK`` where that is set, and ``make views`` writes them as well. The committed copies are taken from there with ``cp``, and the sign-off check of rebuilt views fails when they differ from the files written from the signed-off layout.

The first line of a file says that it is generated, and the next two give the edge, the pin count and the columns. Every further line is one pin:

.. list-table::
   :header-rows: 1

   * - Column
     - Contents
   * - port
     - Port name without the bit index
   * - bit
     - Bit index, or ``-`` for a single-bit port
   * - layer
     - Metal layer of the pin
   * - offset
     - Position of the pin's centre along the edge in um, from the die's south-west corner
   * - width
     - Pin width along the edge in um

West and east pins are listed from south to north, and north and south pins from west to east. The script decides each pin's edge from its shape, and fails when a pin lies on an edge other than the one its port group belongs to, touches no edge or two edges, or when a port has no pin.

Power
-----

``VDD`` and ``VSS`` are reached only on M9. Each is a set of straps running from south to north over nearly the whole height of the block, 1.6 um wide at a pitch of 5.4 um, and 2.0 um wide at a pitch of 6.0 um in the middle, where they cross the bank rows. The LEF gives these straps as the supply pins. The top connects to them from above M9, since the LEF obstructs every layer up to M9 over the whole outline.

The drop analysis of the block assumes the bump array of the plan, section Power grid, with each rail fed at the points of its M9 straps under its own pads: 48 points for ``VDD`` and 36 for ``VSS``, listed in the sign-off configuration. Each bank is taken at its Liberty power plus 2.5 mW. On the database of release 1.2 (run R17) the static drop is 2.19% on ``VSS`` (15.3 mV), worst at a bank, against 3% per rail, at 86.5 mW for the block on the bench's workload. Release 1.1 dropped 1.30% on ``VDD``. A top that feeds the block in another way must repeat the drop analysis with its own sources, and its own drop adds to the block's.

Placement
---------

The outline is 94.608 x 139.860 um with its origin at the lower left, and west and east are the long edges. The block is drawn for orientation R0, with the MAC cluster to the west, the ingress pipe and the east neighbour of the egress bus to the east, and the AHB fabric to the north. The LEF gives no ``SYMMETRY``. A mirrored or rotated placement moves the pins to other edges and the M9 straps against the bump array, and has not been checked.

Nothing of the top may route across the block, because the abstract obstructs M1 to M9 over the whole outline. The west edge has 1,112 pins and the east edge 1,141, so the top's channels along them must be planned for that many nets on M4 and M6.

Known limits
------------

- The views are written from whatever final database the flow holds, and carry its misses, which the README lists with the open items. Hold inside the block has 0.1 ps of room at the fast corner in release 2.0 (run R27).
- The banks have a typical view only. All three models time them by that view, and without the 10% derate of the SDC, because ``write_timing_model`` leaves every derate out. A top that wants that margin must derate the block model itself.
- The models cover the ``func`` mode only. ``scan_en`` and ``test_mode`` have no arcs in them, and shift timing at the top must be done flat with ``iag_shift.sdc``.
- Inputs that no register reads have no arcs: ``ahb_hburst``, ``ahb_hprot`` and ``ahb_htrans[0]``.
- The models hold no power or leakage data and no supply pins. Their cell area is the area of the block's cells, not of its outline.
- ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction and differ only in their date line.
- The block has not yet been placed in a top, and flat timing across a top and the block has not been run.

Release 1.2
-----------

Release 1.2 changes nothing at the pins, in the outline or in the supply mesh, so a top that places release 1.1 takes release 1.2 as it stands. The counters become writable (interface specification, section Registers). ``ahb_hwdata`` bits 6, 7 and 10 to 31 are now read by registers of the AHB slave, so the models give them setup and hold arcs like the other write data bits, within the same AHB input budget. The views of release 1.2 are written from the functional ECO's database; on the database of run R17 the mean ``core_clk`` arrival is within 0.5 ps of release 1.1's and the mean ``hclk`` arrival 6.3 to 9.7 ps later, because the 24 new ``hclk`` flops load the leaves of the data clock gate (run R17's record).

Release 2.0
-----------

Release 2.0 is closed again from synthesis with release 1.2's function in its RTL. Pins, their order, the outline and the supply mesh are those of releases 1.1 and 1.2, so a top that places either takes 2.0 as it stands; the committed pin order in ``doc/pins/`` equals the one written from the 2.0 database. The figures in the sections above name the release and run that they come from; where they name 1.1 or 1.2, 2.0's own are in the README and in the record of its release run. Against release 1.2, ``word_data`` keeps the last issued word through a core reset (interface specification, section Packing), which changes no pin or timing arc.

The block now carries 1,422 spare cells in 72 clusters (plan, section Spare cells), named ``spare_NN_*``. They stand in the netlist and the GDS, and count in the cell area that the models give, with their inputs tied low by tie cells of their own and their outputs open. A top needs nothing for them: they have no path to a port, their clock pins are tied, and they stay out of the scan chains, so the chain lengths and the scan ports are as in 1.2. A later metal-only fix of the block changes their wiring only, so such a fix leaves the LEF and the pins as they are and changes the block's GDS and netlist.

