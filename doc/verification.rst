Malegaon-IAG verification
=========================

The testbench ``tb/iag_tb.sv`` drives the block as the MAC cluster and as an AHB-Lite master, and compares every port against the reference model ``tb/iag_model.sv`` in every cycle: grants, ``word_valid``, the word and both descriptors (also while they hold between words), the pass-through, and every AHB response and read value. Both were written from the interface specification and the plan, apart from the RTL. The first mismatch prints ``BENCH FAIL`` and the run stops after four.

The model keeps the calendar phase from the core reset release. Where the specification leaves an order free, the model accepts each allowed outcome and checks that the design took one of them:

- A swap is taken at one of the wraps that the ``SWAP`` access spans, found from the grants.
- A counter read lies between the model's counts at the start and the end of the access.
- An access near a core reset ends with ERROR and changes nothing, or with OKAY and is performed.

Runs
----

Each run ends in ``BENCH PASS``. All twelve take about 11 s of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - ``workload``
     - Every calendar entry a grant, frame-size phases of 64, 65, 127, 128, 129, 1518 and 9216 bytes and a mix. Prints ``FIGURE line_rate_gbps`` (lowest phase, frame bytes plus 20 a frame) and ``FIGURE word_latency_cycles``, and gives the activity for power.
   * - ``forwarding``
     - One channel in every slot, and channels at distances 1 to 4, mixed 1/3 and 2/3, with 65-, 129- and 1518-byte frames. The drop counters stay at zero.
   * - ``swap``
     - Swaps in mid-traffic and near the wrap, ``CAL_ENTRY`` writes while a swap is pending, polling of ``SWAP_PENDING``
   * - ``removal``
     - A channel removed right after its EOP at every fill from 1 to 7, with a flush entry for one lap, and flush entries on open packets at every fill including 0
   * - ``errors``
     - Both drop kinds inside open packets, lost flags and the error at the packet end, SOP on an open packet at every fill, bad byte counts, ``seg_err``, and 4,200 drops in a row, so that the drop counter carries into its upper nibbles
   * - ``short``
     - Packets of 1 to 7 lanes and 1 to 64 bytes at every fill, each followed by an idle slot or a new packet
   * - ``idle``
     - Idle flush with ``FLUSH_IDLE`` at 0, 1, 2 and 15, and phases with many idle slots
   * - ``ahb``
     - Every register read and written, every ERROR case, back-to-back transfers, IDLE and BUSY, wrong size and alignment
   * - ``reset_first``
     - An access in each of the first three ``hclk`` cycles after each reset, at the minimum reset lengths
   * - ``reset_cross``
     - Each reset alone and both together, asserted in every ``hclk`` cycle of a register write and of a read, in mid-traffic, at the minimum length. It includes both toggles at 1 after a ``SWAP`` write followed by ``hresetn`` alone, after which the calendar must not swap again.
   * - ``reset_words`` (run ``reset_cross``)
     - Eight core resets of about 30 cycles with a word issued in most cycles (every entry grants one of channels 0 to 3, every grant answered with a 64-byte packet, also after ``core_rst_n`` falls until the reset stops the grants), each at another phase of the calendar
   * - ``random``, ``random2``
     - Random start state, both resets at their minimum length from time 0, then random traffic and register accesses

Besides the model, the bench holds ``word_data`` in every cycle, core resets included, to the last word issued: while ``word_valid`` is low it must not change (interface specification, section Packing). The model itself leaves the data of the last word unchecked from a core reset to the next word, because it does not predict the words issued between ``core_rst_n`` falling and the reset acting.

The bank model returns X for a read of an address written at the same edge. Because Verilator has two states, an assertion in the context tracker (``bank_read_replaced``) fails when such a read is not replaced by forwarding before the merge. Removing distance-3 forwarding makes it fire.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``signoff`` bench, 12 runs
     - pass, ``bench_line_rate_gbps`` 340, ``bench_word_latency_cycles`` 3
     - ``--only lock,design,bench,mutants,coverage`` at commit ``911ef7d`` (RTL freeze), and again with the same figures at ``fc65873`` (select copies)
   * - ``signoff`` coverage
     - lines 99.5%, branches 99.4%
     - same run
   * - ``signoff`` mutants
     - 49 of 50 caught (29 of 30 data, 20 of 20 control)
     - same run

The one survivor is ``u_regs.g_counter[2].count_q[9]`` stuck at 1 in the carry into the top nibble of ``DROP_SLOT_COUNT``. It changes the count only when the low 28 bits are all ones but bit 9, so it needs over 2^28 drops, which no run of the bench can reach. The ``errors`` run drives the counter through its lower carries instead.

No mutant of the sign-off's set falls on the merge slices' select copies. With one copy's fill bit 1 forced to 0 in a local build, the forwarding and random runs failed on ``word_data``, and the workload run still passed.

Layout checks
-------------

The project's own checks of the routed block, with their results in the release run R14:

.. list-table::
   :header-rows: 1

   * - Check
     - Result in R14
     - Bad input that it was seen to reject
   * - Scan shift simulation of the final netlist (``make scan-sim``)
     - pass, 16 chains shift 500 bits
     - ``tests/cases/scan_cut_hop.v``, a chain cut between two flops
   * - Four-state simulation in Icarus (``make four-state``)
     - pass, every control output known after both resets
     - ``tests/cases/four_state_unreset.sv``, an output from a flop without reset
   * - Removed cells, SLVT share, utilization (``make checks``)
     - 0 removed at every stage, 0.38% SLVT
     - the cases of ``make check-scripts``
   * - Clock report (``make clock-report``)
     - pass, port registers within 24.7, 19.7 and 18.3 ps of the mean at slow, typical and fast; clock slew 54.9 ps at typical. Release 1.0 (R10) failed at slow with 30.5 ps
     - ``tests/cases/clock_skewed.def``, two port registers 66 ps apart (``make check-scripts``)
   * - ECO scan chain trace and router marker count (``flow/eco/checks.tcl``)
     - chains intact, 0 markers
     - ``tests/cases/eco_*``, a cut chain, an unparsed chain line and a router report with markers (``make check-scripts``)
   * - Liberty model check of ``make views`` (``flow/views/check_models.tcl``)
     - pass, within 6.7, 8.6 and 7.9 ps at slow, typical and fast
     - ``tests/cases/views_*``, a late arc, a missing setup arc, a missing model and a partial SPEF (``make check-scripts``)
   * - Pin order (``scripts/pin_order.tcl``)
     - pass, equal to ``doc/pins``
     - ``tests/cases/pin_order_*``, a pin on the wrong edge and a port without a pin (``make check-scripts``)

Until commit ``db12a18`` the clock report extracted the routed block without reading the extraction back, so its figures for R5 and R8 (27.3 and 21.0 ps at slow) were taken without wire parasitics. Its bad case is an unrouted DEF, which the estimate branch times, so the case did not show the fault.

Weaknesses
----------

- Simulation has no metastability, so removing the two delay flops after a toggle synchronizer is not caught by the bench. The order of a toggle and a reset status is held by the 1.0 ns crossing bound and reasoned in the plan, section Clocks, resets and crossings.
- The random runs start from random register values, but the first reset covers them, so no run checks behaviour before a reset.

Release 1.2
-----------

Release 1.2 makes the five counters writable, and ``DROP_SLOT_COUNT``, ``DROP_NOPKT_COUNT`` and ``ABORT_COUNT`` stop at 0xFFFFFFFF. The writes to the counters in the ``ahb`` run, which ended with ERROR in 1.1, now end OKAY and load their value.

The model keeps every value that a counter may hold. In each cycle of an open counter write it adds the written value after that cycle's events, so the event of the write's own cycle is lost on that value and later events are counted on top of it. When the write ends, the counter may hold any of those values, and the next read keeps only the ones that it could have returned. A counter write cut off by ``hresetn`` stays open for 12 core cycles after the reset falls, and the old value is kept as well.

The bench has twelve runs, the most that sign-off takes, so three runs chain a new test behind their own (``+test=ahb,counters``):

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Test
     - What it checks
   * - ``counters`` (run ``ahb``)
     - Write and read back of every counter with all ones, all zeros, alternating bits and random values, and a read right behind a write of the same counter. Then 63 presets of all five counters, all ones below bit ``b`` and all ones but bit ``b``, each followed by one event of every counter, so that every carry of the increment is taken and refused. The error counters are written to 0xFFFFFFFE and given four events each (0xFFFFFFFF expected), and ``SEG_COUNT`` and ``WORD_COUNT`` are written to 0xFFFFFFFF and given one segment and one word (0 expected). Writes to ``STATUS``, ``LOST_LO`` and ``LOST_HI`` must end with ERROR.
   * - ``counters_busy`` (run ``short``)
     - Each counter is written to 0 and then to 0xFFFFFFF0 while it takes an event in every cycle, so the write meets an event in whichever cycle it is performed. The events are accepted segments and words of four channels in every slot, a stray segment in every cycle, a segment without SOP in every slot, and an SOP on an open packet in every slot. The error counters must then read 0xFFFFFFFF.
   * - ``counters_reset`` (run ``reset_first``)
     - Writes and reads of every counter while the core is held in reset, which must end with ERROR and leave the counters at 0. A write of each counter in each of the first four ``hclk`` cycles after the core reset ends, with and without traffic, whose read back must agree with its response. ``hresetn`` in each ``hclk`` cycle of a counter write under traffic.
   * - ``random``, ``random2``
     - Writes of 0 and of values near all ones to random counters among the other accesses

With the write rule changed in a local copy of the RTL so that the event wins and the write is lost, the ``counters_busy`` run fails. With the event counted on top of the written value, the three counter runs pass (see the weaknesses below).

Results of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``signoff`` bench, 12 runs
     - pass, ``bench_line_rate_gbps`` 340, ``bench_word_latency_cycles`` 3, 11 s of simulation
     - ``signoff run signoff/iag_counters.toml --only lock,design,bench,mutants,coverage`` at commit ``0530451``; the whole sign-off of run R15 gave the same figures
   * - ``signoff`` coverage
     - lines 100% (429 of 429), branches 100% (173 of 173)
     - same run
   * - ``signoff`` mutants
     - 50 of 50 caught (30 of 30 data, 20 of 20 control)
     - same run

The survivor of release 1.1, ``u_regs.g_counter[2].count_q[9]`` stuck at 1 in the carry into the top nibble of ``DROP_SLOT_COUNT``, is now caught by the ``ahb`` run. The preset 0x7FFFFDFF and one drop read 0x8FFFFE00 with the mutant, against 0x7FFFFE00.

Weaknesses of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- The cycle inside the access is not visible at the ports. A write that counts the event of its own cycle on top of the written value therefore looks the same as a write performed one cycle earlier, and no run can tell them apart. The bench checks that an event never displaces the written value, and the model holds the exact rule.
- Until release 1.2 the model left the don't-care mask of an access unset. From a start of all ones, which the mutant check tries first for every run, that mask is all ones and any read value passes. The 1.1 model has the same fault, so its mutant figures above may count runs in which read values went unchecked. Every field of an access now has a start value.
- The counter tests ran at gate level on the netlist of release 1.2 only as part of sign-off's gate simulation in runs R15, R17 and R18, not in CI.

Release 2.0
-----------

Release 2.0 carries release 1.2's change in the RTL, so the reference model and the bench of 1.2 are now ``tb/iag_model.sv`` and ``tb/iag_tb.sv``, and the design file runs the three chained counter tests (``+test=ahb,counters``, ``+test=short,counters_busy`` and ``+test=reset_first,counters_reset``) in its twelve runs. The tests of 1.2 stay as they were: write and read back, saturation, a write meeting an event, resets and the carry presets.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Run
   * - ``signoff`` bench, 12 runs
     - pass, ``bench_line_rate_gbps`` 340, ``bench_word_latency_cycles`` 3, 10.5 s of simulation
     - ``make function`` (``signoff run signoff/iag.toml --only lock,design,bench,mutants,coverage``) on a clean clone of commit ``dc19521``
   * - ``signoff`` coverage
     - lines 100% (429 of 429), branches 100% (173 of 173)
     - same run
   * - ``signoff`` mutants
     - 30 of 30 caught, 20 of 20 control; 10 set aside by sign-off's rule (a RAM's idle pins, unused reads, order of words, or scan mode)
     - same run

No mutant survived. The ``reset_words`` test and the check of ``word_data`` through core resets came with the word register's reset gate (interface specification, section Packing): on the RTL before it (commit ``bee81ab``) they fail in the runs ``reset_cross,reset_words``, ``reset_first,counters_reset`` and ``random`` with ``word_data changed without a word in a core reset``, and so does ``reset_words`` with ``CAL_DEPTH`` at 64 in a local build. The weaknesses of release 1.2 above hold for 2.0 as they stand. The spare cells are not in the RTL: they are placed at layout, and their checks are those of the plan, section Spare cells. Gate-level simulation of the 2.0 netlist, spare cells included, is part of sign-off's ``gatesim`` check in the release run.

