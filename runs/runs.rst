Runs
====

Each row is one run of the flow or of the sign-off command. Area is the standard-cell area in um2, except for P1 (core area) and R4 (placed design area, banks included). Slack is at SS (0.63 V, 100 C) unless the column says otherwise, with scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty in. Before the clock tree, clocks are ideal. The records beside this table give the cause and the fix of every run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 10 10 8 10 8 10 10 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Cells
     - Record
   * - S1
     - ``5eeafcc``
     - synthesis
     -
     -
     -
     -
     -
     - 5,020
     - 22,300 at synthesis
     - ``s1-synthesis.rst``
   * - P0
     - ``af3f33b``
     - global placement
     - -731
     - -207,882
     - not run
     - not run
     - not run
     - not recorded
     - not recorded
     - ``p0-placement-sdc.rst``
   * - P1
     - ``5eeafcc``
     - global placement
     - +24
     - 0
     - not run
     - 0
     - not run
     - 12,106
     - not recorded
     - ``p1-placement.rst``
   * - G1
     - ``4d6209a``
     - drop at placement
     -
     -
     -
     -
     -
     -
     -
     - ``g1-power-grid.rst``

   * - R1
     - ``fbb3351``
     - GDS, whole sign-off
     - -115
     - -1,208
     - -28.3
     - 0
     - 0
     - 4,823
     - not recorded
     - ``r1-route.rst``

   * - R2
     - ``db31389``
     - global route, stopped
     - +1.7 at the tree
     - 0 at the tree
     - +7.1 at the tree
     - 297
     - not run
     - not recorded
     - not recorded
     - ``r2-route.rst``

   * - R3
     - ``b7d4acc``
     - global route
     - -118.8
     - -420.8
     - +4.1
     - 0
     - not run
     - not recorded
     - not recorded
     - ``r3-global-route.rst``

   * - R4
     - ``911ef7d``
     - global route
     - +3.1
     - 0
     - +7.4
     - 0
     - not run
     - 5,964
     - 22,759 at synthesis
     - ``r4-global-route.rst``

   * - R5
     - ``911ef7d`` flow, ``25da017`` ECO
     - GDS, ECO, whole sign-off
     - -3.9
     - -3.9
     - +3.0
     - 0
     - 0
     - 4,946
     - 33,619 routed
     - ``r5-route.rst``

   * - R6
     - ``f202b7a``, ECO only
     - ECO on R5's base, stopped before sign-off
     - -5.6 (ECO's own)
     - -6.4
     - +3.1
     - 0
     - not run
     - not recorded
     - not recorded
     - ``r5-route.rst``

   * - R7
     - ``8f31622`` flow, ``5c88e40`` ECO
     - ECO round 1 of 3, stopped
     - +5.0 base, +2.3 after round 1 (extracted)
     - 0
     - +2.4 base, +0.8 after round 1
     - 0
     - 0 router violations
     - 5,038
     - 33,541 routed
     - ``r7-route.rst``

   * - R8
     - ``445dc37``
     - GDS, ECO (nothing to repair), whole sign-off
     - +19.9
     - 0
     - +1.3
     - 0
     - 0
     - 4,920
     - 33,634 placed
     - ``r8-signoff.rst``

   * - R9
     - ``40cc70c``
     - GDS, ECO (nothing to repair), whole sign-off
     - +11.6
     - 0
     - +4.5
     - 0
     - 0
     - 5,024
     - 34,802 placed
     - ``r8-signoff.rst``

   * - R10
     - ``db12a18`` flow, ``b1e1afb`` views and release
     - GDS, ECO (nothing to repair), whole sign-off, views, release
     - +19.9
     - 0
     - +1.3
     - 0
     - 0
     - 4,920
     - 33,634 placed
     - ``r10-release.rst``

   * - R11
     - ``0d2f0b4``
     - routed base, stopped in the ECO round
     - +20.6 (ECO's own)
     - 0
     - -0.4 (ECO's own)
     - 0
     - not run
     - not recorded
     - not recorded
     - ``r10-release.rst``

   * - R12
     - ``cd1331d``
     - from R10's placement: routed base, stopped in the ECO round
     - +22.4 (ECO's own)
     - 0
     - -1.2 (ECO's own)
     - 0
     - 0 router violations
     - not recorded
     - not recorded
     - ``r12-leaf-drive.rst``

   * - R13
     - ``5f23118``
     - from R10's placement: GDS, ECO (7 hold buffers, one round), whole sign-off with ``--record``
     - +18.5
     - 0
     - +0.3
     - 0
     - 0
     - 4,916
     - 33,705 placed
     - ``r12-leaf-drive.rst``

   * - R14
     - ``5f23118`` flow, ``6075914`` sign-off, ``dc7834b`` views and release
     - GDS, ECO (7 hold buffers, one round), whole sign-off, views, release
     - +18.5
     - 0
     - +0.3
     - 0
     - 0
     - 4,916
     - 33,705 placed
     - ``r14-release.rst``

   * - E1
     - ``cb8dbf2``
     - functional ECO of release 1.2 on R14's database: first patch (365 cells), only the changed nets routed (0 router violations), stopped in its first repair round
     - -337.9
     - -33,331.5
     - -23.1
     - 0
     - 0
     - not recorded
     - 365 added
     - ``r15-release.rst``

   * - R15
     - ``1932350`` for 1.1, ``546aac3`` for the functional ECO and sign-off
     - release 1.1 rebuilt, functional ECO of release 1.2 (426 cells and 27 hold buffers, only changed nets routed), own checks and whole sign-off on both databases, views, release run
     - +14.9
     - 0
     - +0.9
     - 0
     - 0
     - 4,980
     - 34,158 placed
     - ``r15-release.rst``
   * - E2
     - the scripts of ``eab73fa``, before that commit
     - functional ECO's route with every other net held as special wiring, on R15's patched database, patch route only (four attempts, 889 nets, router at 0)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - 426 added
     - ``r16-held-route.rst``
   * - R16
     - ``62e061f`` for 1.1, ``eab73fa`` for the functional ECO and sign-off
     - release 1.1 rebuilt (SIGNOFF PASS), functional ECO with held wires (453 cells, 916 nets routed), whole sign-off: fails routing (216), DRC (65) and LVS (21 shorts)
     - +16.4
     - 0
     - +1.1
     - not recorded
     - 65
     - 4,980
     - 34,158 placed
     - ``r16-held-route.rst``
   * - E3
     - probe script on R15's database, not kept
     - whether R15's routed neighbours could take their start wires back: 1 of 315 with no new shape within 0.1 um, 62 with no overlap
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
     - 426 added
     - ``r17-clear-sites.rst``
   * - R17
     - ``eab73fa`` checkout with the ECO scripts of ``74c791a``, in a copy of R16's build
     - functional ECO with held wires and new cells moved clear of them (453 cells, 913 nets routed again by sign-off's count), own checks, whole sign-off: every check passes, only the stale pending row fails
     - +14.7
     - 0
     - +1.2
     - not recorded
     - 0
     - 4,980
     - 34,158 placed
     - ``r17-clear-sites.rst``
   * - R18
     - ``0e32652`` for 1.1, ``74c791a`` for the functional ECO, ``4eaadd3`` for sign-off
     - release run of 1.2 from a clean clone: release 1.1 rebuilt (SIGNOFF PASS), functional ECO equal to R17's byte for byte, own checks, views, SIGNOFF PASS on 1.2 and on its release run
     - +14.7
     - 0
     - +1.2
     - not recorded
     - 0
     - 4,980
     - 34,158 placed
     - ``r18-release.rst``
   * - R19
     - ``8cf8b02`` in the working copy; timing ECO with ``8cf8b02``, ``1390f35`` and ``0cded19``
     - release 2.0 from synthesis with spare cells (69 clusters, 1,349 cells) and the kept outline; the timing ECO's first two attempts failed (RSZ-0074; 16 open nets), the third routed 27 nets again; own checks, whole sign-off: SIGNOFF OPEN, only the locked list of unread inputs open
     - +6.9
     - 0
     - +0.5
     - 0
     - 0
     - 5,098 (152 of it spares)
     - 35,199 placed (1,349 spares)
     - ``r19-spares.rst``
   * - R20
     - ``631edc0``
     - release run of 2.0, stopped during placement once R19's second ECO attempt showed open nets
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - ``r19-spares.rst``
   * - R21
     - ``0cded19``
     - release run of 2.0 from a clean clone: ``make signoff``, ``make views`` and the ``--release`` run at one commit; databases equal R19's; own checks pass, SIGNOFF OPEN (29 passed, structure open on the locked list of unread inputs), release run fails on that item
     - +6.9
     - 0
     - +0.5
     - 0
     - 0
     - 5,098 (152 of it spares)
     - 35,199 placed (1,349 spares)
     - ``r21-release.rst``
   * - R22
     - ``f1db119``
     - release build of 2.0 with the word register's reset gate, stopped in clock tree synthesis: the same placement failed the floorplan check in CI (39 register flops with 6 spare flops within 25 um, 52 control clusters)
     -
     -
     -
     -
     -
     -
     - 23,334 at synthesis
     - ``r22-word-reset.rst``
   * - R23
     - ``9d3bbb2``
     - build with the spares' field pass to sign-off, views and the release run: SIGNOFF FAIL on clock slew (65.7 ps at TT on one leaf) and on the record of the first 2.0 build
     - +28.3
     - 0
     - +0.1
     - 0
     - 0
     - 5,156 (163 of it spares)
     - 36,112 placed (1,422 spares)
     - ``r22-word-reset.rst``
   * - R24
     - ``a2af121``
     - build with the bench's reset test, stopped in the final report once R23 had shown the slew and the record
     -
     -
     -
     - 0
     -
     -
     -
     - ``r22-word-reset.rst``
   * - R25
     - ``e633f6e``
     - the timing ECO with the clock-leaf split on a copy of R23's routed database, then ``make signoff``: one leaf split, own checks pass, 29 checks pass, the record of the first 2.0 build fails
     - +28.3
     - 0
     - +0.1
     - 0
     - 0
     - 5,156 (163 of it spares)
     - 36,115 placed (1,422 spares)
     - ``r22-word-reset.rst``
   * - R26
     - ``e633f6e``, then ``dc19521``
     - release build of 2.0 from a clean clone, its checkout moved before ``make signoff`` to the commit of the new sign-off record: own checks pass, SIGNOFF PASS (30 passed), views pass, release run passes
     - +28.3
     - 0
     - +0.1
     - 0
     - 0
     - 5,156 (163 of it spares)
     - 36,115 placed (1,422 spares)
     - ``r27-release.rst``
   * - R27
     - ``dc19521``
     - release run of 2.0 from a clean clone at one commit: ``make signoff``, ``make views`` and the ``--release`` run; own checks pass, SIGNOFF PASS (30 passed), views pass, release run passes
     - +28.3
     - 0
     - +0.1
     - 0
     - 0
     - 5,156 (163 of it spares)
     - 36,115 placed (1,422 spares)
     - ``r27-release.rst``

``iag_routed.png`` shows R25's database of release 2.0, drawn by ``make routed-picture`` with the spare cells in black. ``iag_placed.png`` is R23's placed database, drawn by ``make picture``. Both are drawn by ``flow/floorplan/picture.tcl``; before release 2.0, ``iag_placed.png`` showed P1's placed database. Banks are grey, flops orange, clock gates magenta, buffers and inverters green, spare cells black and other cells blue.
