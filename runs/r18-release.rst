R18: release 1.2
================

Run R18 is the release run of release 1.2 with the functional ECO of run R17 (``r17-clear-sites.rst``). A clean clone of commit ``0e32652`` with an empty build folder ran ``make signoff`` on the default 7 threads. Before its functional ECO began, the checkout was moved to commit ``74c791a``, which changes only ``eco/`` and the plan, and then to ``4eaadd3``, which changes only records, the README, the integration notes and ``signoff/pending`` (the row of the ``nets_rerouted`` goal removed). No file that the 1.1 flow reads changed.

Release 1.1
-----------

The rebuilt release 1.1 equals run R16's: ``6_final.odb`` and ``6_final.def`` of the timing ECO are the same byte for byte, and the stages on the way have the same database hashes. Its own checks passed, and ``signoff run signoff/iag.toml`` ended in:

.. code-block:: text

   SIGNOFF PASS iag: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.2
-----------

The functional ECO of R18 repeated run R17 exactly: the same 31 cells met held wires and the same 25 moved, the route attempts had the same violations by pass and released the same held nets, and ``6_final.odb``, ``6_final.def`` and ``6_final.v`` of release 1.2 equal R17's byte for byte. R17's record gives the change at gate level, the route, and the causes that it fixed.

.. code-block:: text

   ECO summary: 453 cells added, 0 start cells moved, 0 resized, 0 removed, 939 nets routed again
   ECO after: setup SS WNS 14.7 ps TNS 0.0 ps, hold FF WNS 1.2 ps TNS 0.0 ps

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``, release 1.1: removed cells, SLVT share, scan shift, four-state, clock report, pin order
     - pass
   * - ``make signoff``, release 1.1: ``signoff run signoff/iag.toml``
     - SIGNOFF PASS, 30 passed
   * - ``make signoff``, release 1.2: the same own checks (``make counters-own``)
     - pass: 0 removed cells in 73,778 instances, SLVT share 0.38%, 16 chains shift 502 bits, four-state, clock report (port registers 24.3 ps from the mean at SS, 18.6 ps at FF), pin order
   * - ``make signoff``, release 1.2: ``signoff run signoff/iag_counters.toml``
     - SIGNOFF PASS, 31 passed
   * - ``make views``
     - views written; models within 7.5 / 9.1 / 7.9 ps of flat timing at slow / typical / fast; rebuilt pin order equal to ``doc/pins/``
   * - ``signoff run signoff/iag_counters.toml --release``
     - SIGNOFF PASS, 31 passed, the record and the goals among them

``make views`` started once ``make signoff`` had finished the functional ECO, while its own checks and sign-off of 1.2 ran, and the release run started when the views were written; both sign-off runs of 1.2 ran side by side, on 8 and 7 threads.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 231 s
   PASS  lvs          7 of 7 items passed, 368 s
   PASS  routing      6 of 6 items passed, 857 s
   PASS  drc          3 of 3 items passed, 1035 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS iag_counters: 31 passed; not applicable: antenna, levels, faults

The release run's figures equal R17's but for the bench's simulation time: ``cells_added`` 453 (at most 490), ``cells_moved`` 0, ``nets_rerouted`` 913 (at most 1,000), router violations 0, DRC 0, setup +14.7 ps at SS, hold +1.2 ps at FF, clock slew 54.9 ps at TT, port-register skew 24.3 ps at SS, static drop 2.19% on VSS, 86.5 mW.

Not run
-------

- The CI steps (``make ci``) are not part of this run.
- ``make routed-picture``: the picture in ``runs/`` was drawn from R17's database, which equals R18's byte for byte.
