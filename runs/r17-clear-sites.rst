R17: functional ECO with held wires and clear sites
===================================================

Run R16 routed the functional ECO with every other net's wires held as special wiring and kept the count of nets routed again at 912, but its layout failed routing, DRC and LVS around the patch (``r16-held-route.rst``). Run R17 found the causes, fixed them in commit ``74c791a`` (``eco/common.tcl``, ``eco/hold.tcl``, ``eco/patch.tcl``, ``eco/repair.tcl``, with the held route of ``eab73fa`` back in ``eco/counters.tcl``, ``eco/route.tcl`` and ``eco/splice.tcl``), and ran the ECO and the whole sign-off on the result.

R17 is a build of its own: a copy of run R16's build folder, whose release 1.1 is a clean rebuild equal to run R15's byte for byte, in a checkout of ``eab73fa`` with the ECO scripts of ``74c791a`` (``eco/common.tcl`` differs from the commit only in where one procedure is defined). ``make counters`` then ran the functional ECO from the start on the default 7 threads.

Causes of run R16's failures
----------------------------

- The scan flops that the patch adds (``SDFHx1``) have their D, SE and SI pins and obstructions on M2 and V1, not on M1 alone. A held M2 wire across one of them is a conflict between two fixed objects, which the router does not judge. R16's unexplained short between ``_00479_`` and ``net12275`` is of this kind: ``net12275`` is the scan enable of the new flop ``u_bridge.access_write_data[12]``, the held M2 wire of ``_00479_`` crosses that flop's SE pin, and the router's ``VIA23`` lands on the pin. Routed again alone in a scratch copy of R16's database, ``net12275`` got the same via and the router ended at ``Number of violations = 0``, both with the held wires as special wiring and with them as routing obstructions; an overlap count of the copy's shapes found the two boxes.
- The held copy had no router patches: the path iterator that R16's ``hold.tcl`` took the shapes from skips the patch rectangles of a wire.
- Each held segment was also 9 nm longer at both ends in the router's view than in the database, since the router extends the ends of special wiring of shape type ``NONE`` by half a width, on top of the extension that the path iterator's box already had.

What changed
------------

- ``hold.tcl`` decodes each held wire itself (``wire_parts`` in ``eco/common.tcl``), patch rectangles included, and writes every box as a core wire, whose ends the router does not extend. A round trip through DEF gave back every box of two sample nets exactly.
- Before each route, every new cell is tested against the wires that stay: a held shape on M1, V1 or M2 within 17 nm across the layer's direction or 36 nm along it of the cell's own shapes on that layer, or held M2 within 45 nm of the centre of an M1 pin on every track across the pin. A cell that meets one moves to the nearest free site within 10 um (at most 2,000 sites tried) where it meets none, with its site of padding on each side; one that finds none takes the site with the fewest, and the held nets that it still meets lose their wires with the changed nets. Scan flops go first.
- The repair rounds run the same test on their buffers.

Trial E3, a probe script on run R15's routed database that is not kept in the repository, asked whether the router's own incremental route could stand and give the moved neighbours their start wires back. Of the 315 untouched nets whose wires it had moved, the largest set that could take their start wires back together held 1 net when no new shape may come within 0.1 um of them, 3 within 30 nm, and 62 when new shapes may only not overlap them. The router's new wires take the neighbours' old tracks, so that way was dropped.

The route
---------

The patch added 405 cells, 48 of them flops, and 21 buffers on scan hops, as in run R15. Of the 426, 31 met held wires at the sites that the legalizer gave them. 25 moved, by up to 16.5 um. 7 scan flops found no clear site among the 2,000 nearest (one of them moved to a site where it meets fewer), so the 7 held nets that they meet were routed again.

.. list-table::
   :header-rows: 1

   * - Route
     - Nets routed
     - Router violations by pass
     - Held nets released
     - Time (7 threads)
   * - patch, attempt 1
     - 776
     - 2,288, 1,005, 1,021, 651, 488, 467, 422
     - 99
     - 946 s
   * - patch, attempt 2
     - 875
     - 422, 422, 422, 198, 75, 42, 25
     - 5
     - 735 s
   * - patch, attempt 3
     - 880
     - 25, 25, 25, 19, 16, 16, 2
     - 1
     - 958 s
   * - patch, attempt 4
     - 881
     - 2, 2, 2, 1, 1, 1
     - 31
     - 647 s
   * - patch, attempt 5
     - 912
     - 1, 1, 1, 1, 0
     -
     - 640 s
   * - repair round 1 (27 hold buffers)
     - 54
     - 51, 6, 7, 0
     -
     - 90 s

The last marker of attempt 4 was an M3 spacing between the routed net ``counters_3_ones_2_y`` and the supply, which names no held net, so the held nets within 0.5 um of it were released. In repair round 1, 3 of the 27 hold buffers met held wires and moved; round 2 found nothing to repair. The whole stage took 4,879 s of stage time, 4,016 s of it in the router.

.. code-block:: text

   ECO start: setup SS WNS 18.5 ps TNS 0.0 ps, hold FF WNS 0.3 ps TNS 0.0 ps
   ECO summary: 453 cells added, 0 start cells moved, 0 resized, 0 removed, 939 nets routed again
   ECO after: setup SS WNS 14.7 ps TNS 0.0 ps, hold FF WNS 1.2 ps TNS 0.0 ps
   ECO after: 0 setup and 0 hold endpoints failing, 0 slew and 0 capacitance violations

The ECO's own list counts every net that it routed; sign-off counts the nets whose wires differ from the start's, 913.

Sign-off
--------

``signoff run signoff/iag_counters.toml`` on R17's database, with the pending row of run R15 still in place:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 225 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  routing      6 of 6 items passed, 736 s
   PASS  drc          3 of 3 items passed, 1004 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row iag_counters:goals:nets_rerouted: remove the row
   SIGNOFF FAIL iag_counters (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, faults

Every check passed, the goals ``cells_added`` 453 (at most 490), ``cells_moved`` 0 and ``nets_rerouted`` 913 (at most 1,000) among them, and the only failure is the pending row, which is no longer needed and was removed. Routing has 0 violations and 0 shorts, DRC 0 violations, LVS 0 shorts and 0 opens. Setup slack is +14.7 ps at SS, hold +1.2 ps at FF, clock slew 54.9 ps at TT, port-register skew 24.3 ps at SS, worst static drop 2.19% (VSS), 86.5 mW.

Own checks and views
--------------------

``make counters-own`` passed on R17's database: no removed cell from synthesis to the routed database (73,778 instances), SLVT share 0.38% of 34,158 cells, scan shift through all 16 chains (502 shifts), four-state simulation, the clock report at every corner (port registers 24.3 ps from the mean at SS, 20.0 ps at TT and 18.6 ps at FF; clock slew 64.6 ps at SS in the project's own report, 54.9 ps at TT) and the pin order. ``make views-only`` wrote the views, and the models are within 7.5, 9.1 and 7.9 ps of flat timing at slow, typical and fast, on the setup arc of ``ahb_hwdata[0]`` (at fast also on the clock-to-output arc of ``egr_out[575]``). Against release 1.1 as sign-off measured it in run R16, the mean ``core_clk`` arrival moved by 0.25 to 0.46 ps and the mean ``hclk`` arrival 6.3 to 9.7 ps later (FF to SS), since the 24 new ``hclk`` flops load the leaves of the data clock gate.

Not run
-------

- The release run: R17's build is a copy, not a clean checkout. Run R18 makes release 1.2 from a clean clone.
