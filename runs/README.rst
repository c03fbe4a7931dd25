Runs
====

One row per run that decided something. Slack is at the slow corner for
setup and the fast corner for hold, from the flow's own reports unless the
record says otherwise. Cells are placed standard cells without fill, decap or
tap. From run 11 on, this column also leaves out the 268 tie cells that
sign-off's ``placed_cells`` counts (95,901 for the base in run 14).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
     - cells
     - record
   * - 1
     - detailed placement
     - -294.4 ps
     - -2,516 ns
     - -11.2 ps (ideal clocks)
     - not run
     - not run
     - 15,768 um2
     - 111,409
     - r01_trial_place.rst
   * - 2
     - detailed placement
     - -7.9 ps
     - -7.9 ps
     - -16.9 ps (ideal clocks)
     - not run
     - not run
     - 13,499 um2
     - 88,557
     - r02_place.rst
   * - 3
     - global route (hold repair stopped)
     - -21.4 ps
     - not read
     - -288 ps after the tree, -170.7 ps when stopped
     - 0
     - not run
     - not read
     - not read
     - r03_cts_grt.rst
   * - 4
     - clock tree (own work folder)
     - -0.3 ps
     - -0.3 ps
     - +6.8 ps
     - not run
     - not run
     - not read
     - not read
     - r04_cts_balance.rst
   * - 5
     - detailed route, stopped in its first iteration
     - +0.6 ps at global route
     - 0
     - +10.0 ps at global route
     - 0
     - not run
     - not read
     - not read
     - r05_first_route.rst
   * - 6
     - GDS and the whole sign-off (routing, ir and slack fail)
     - +24.4 ps (sign-off, SS)
     - 0
     - -21.3 ps (sign-off, SS), -17.5 ps (FF)
     - 0
     - 1 (M4 spacing, routing check); drc check passes
     - 15,113 um2
     - 104,466
     - r06_route.rst
   * - 7
     - GDS and the whole sign-off (routing, drc, lvs, slack and electrical fail)
     - +6.6 ps (sign-off, SS)
     - 0
     - -11.3 ps (sign-off, FF), -2.4 ps (TT)
     - 0
     - 0 after detailed route; routing, drc and lvs checks fail on patch wires lost to the trim's extraction
     - 15,098 um2
     - 104,269
     - r07_closure.rst
   * - 8
     - GDS and the whole sign-off (slack fails on hold alone)
     - +5.2 ps (sign-off, SS)
     - 0
     - -9.0 ps (sign-off, FF, 3 endpoints), -6.3 ps (TT)
     - 0
     - 0 after detailed route; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,632
     - r08_closure.rst
   * - 8b
     - run 8's routing-stage end again with chain 15 on ``cfg_clk``, GDS and the whole sign-off (SIGNOFF PASS)
     - +5.2 ps (sign-off, SS)
     - 0
     - +1.3 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,632
     - r08_closure.rst
   * - 9
     - detailed route (machine stopped before fill and sign-off)
     - not read
     - not read
     - not read
     - 0
     - 0 after detailed route
     - not read
     - not read
     - r10_rebuild.rst
   * - 10
     - GDS and the whole sign-off from a clean checkout (fails on slew alone)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,632
     - r10_rebuild.rst
   * - 11
     - GDS and the whole sign-off from a clean checkout, with the slew split (SIGNOFF PASS, the frozen base)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,633
     - r11_rebuild.rst
   * - 11, ECO 1
     - ECO 1 on run 11's final database, GDS and the whole sign-off (SIGNOFF PASS)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.6 ps (sign-off, FF)
     - not run (incremental route)
     - 0; sign-off's routing, drc and lvs pass
     - 14,488 um2
     - 95,683
     - r11_eco.rst
   * - 11, ECO 1 plus 2
     - ECO 2 on ECO 1's final database, GDS and the whole sign-off (SIGNOFF PASS)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.6 ps (sign-off, FF)
     - not run (incremental route)
     - 0; sign-off's routing, drc and lvs pass
     - 14,497 um2
     - 95,760
     - r11_eco.rst
   * - 12
     - ``make signoff`` from a clean checkout of 6288d96, stopped by a machine restart during ECO 1's sign-off; its base final database equals run 11's bit for bit and its base sign-off passes (27 checks)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,633
     - r13_release.rst
   * - 13
     - ``make signoff`` of all three revisions from a clean checkout of 9519b16 (release 1.0); the base equals run 11's bit for bit and passes sign-off, also with ``--release``
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,633
     - r13_release.rst
   * - 13, ECO 1
     - ECO 1 on the base's final database in the same ``make signoff``; its sign-off there was killed out of memory beside a second sign-off, and ``make signoff-eco1`` on the same database then gave SIGNOFF PASS
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.6 ps (sign-off, FF)
     - not run (incremental route)
     - 0; sign-off's routing, drc and lvs pass
     - 14,488 um2
     - 95,683
     - r13_release.rst
   * - 13, ECO 1 plus 2
     - ECO 2 on ECO 1's final database in the same ``make signoff`` (SIGNOFF PASS)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.6 ps (sign-off, FF)
     - not run (incremental route)
     - 0; sign-off's routing, drc and lvs pass
     - 14,497 um2
     - 95,760
     - r13_release.rst
   * - 14
     - ``make signoff`` of all three revisions from a clean checkout of cb6d2e2, nothing beside it: exit status 0 in 3 h 35 min, 38.3 GB; the base equals run 11's bit for bit and passes sign-off (27 checks)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,633
     - r14_release.rst
   * - 14, ECO 1
     - ECO 1 on the base's final database in the same ``make signoff``, equal to run 13's bit for bit (SIGNOFF PASS, 28 checks)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.6 ps (sign-off, FF)
     - not run (incremental route)
     - 0; sign-off's routing, drc and lvs pass
     - 14,488 um2
     - 95,683
     - r14_release.rst
   * - 14, ECO 1 plus 2
     - ECO 2 on ECO 1's final database in the same ``make signoff``, equal to run 13's bit for bit (SIGNOFF PASS, 28 checks)
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.6 ps (sign-off, FF)
     - not run (incremental route)
     - 0; sign-off's routing, drc and lvs pass
     - 14,497 um2
     - 95,760
     - r14_release.rst
   * - 15
     - release 1.0's base, ``make signoff-base`` from a clean checkout of 2d8eca0 beside the locked files: exit status 0 in 2 h 22 min, 38.9 GB; SIGNOFF PASS (29 checks, the lock judged, every figure equal to ``runs/signoff.csv``); final database ``e8622b44…`` against ``8780f0f0…`` in runs 11 to 14; then timed with the speed grade's constraints (readout -12.0 ps at SS)
     - +16.4 ps (sign-off, SS); -12.0 ps at the grade's clocks
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,633
     - r15_grade_reading.rst
   * - 15, grade
     - speed grade pse_8800 to global route, release 1.0's settings against SLVT tree buffers with a 10 ps setup margin (the latter taken to run 16)
     - +0.1 ps and +7.5 ps (global route, flow)
     - 0
     - hold repaired to +10 ps margin
     - 0 (13.74%, 13.73%)
     - not run
     -
     - 88,680 placed before the tree
     - r15_grade_reading.rst
   * - 16
     - speed grade pse_8800, first routed base from a clean checkout of 6fec7a8 (SLVT tree buffers, 10 ps setup margin): ``make GRADE=8800 signoff-base`` 1 h 45 min, 38.5 GB, exit status 2; SIGNOFF FAIL on hold at FF (one SRAM's inputs behind a 240 um clock feed), two slews (that feed, a 294 um scan link) and the missing record row
     - +23.6 ps (sign-off, SS)
     - 0
     - -17.3 ps (sign-off, FF, 230 endpoints)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,470 um2
     - 95,512
     - r16_grade_first.rst
   * - 17
     - speed grade with release 1.0's LVT tree and the 10 ps margin, from run r16's placement (working checkout, ``g2`` variant): global route +11.3 ps; extracted setup +35.7 ps, hold at FF -4.2 ps after 161 swaps, one clock feed at 312 ps; the routing stage stopped on unrouted nets after a split that changed nothing
     - +35.7 ps (extracted, trim session)
     - 0
     - -4.2 ps (extracted, FF)
     - 0
     - stopped before the detailed route's check passed
     -
     -
     - r17_grade_lvt_tree.rst
   * - 18
     - speed grade pse_8800 from a clean clone of 5dbca73 with a flow-only hold margin of 20 ps at the SRAM clock pins: ``make signoff GRADE=8800 SIGNOFF_FLAGS=--record``; the base's SIGNOFF FAIL rests on one hold path (scan port ``scan_in[2]`` to its chain's first flop, -12.8 ps at FF) and on two pending rows with nothing left to hold open; every project check passes
     - +27.4 ps (sign-off, SS)
     - 0
     - -12.8 ps (sign-off, FF, 1 endpoint)
     - 0 (13.86%)
     - 0; sign-off's routing, drc and lvs pass
     - 14,619 um2
     - 97,447 (97,715 with tie cells)
     - r18_grade_sram_hold.rst
   * - 19
     - speed grade pse_8800 (release 1.1) from a clean clone of acbb7ef beside the locked files, with the routing stage's hold delay cells (24 on 20 endpoints): ``make signoff GRADE=8800 SIGNOFF_FLAGS=--record``; SIGNOFF PASS on the base (28 checks, lock judged) and on ECO 1 (29), every project check passing on both; ECO 1 plus 2 fails on one setup path (-12.2 ps at SS, the core reset's tree to a heap read clock gate); base and ECO 1 in 4 h 06 min, 39.2 GB
     - +27.4 ps (sign-off, SS)
     - 0
     - +3.8 ps (sign-off, FF)
     - 0 (13.86%)
     - 0; sign-off's routing, drc and lvs pass
     - 14,621 um2
     - 97,739
     - r19_grade_release.rst
   * - 20
     - speed grade's ECO 1 plus 2 again on run r19's ECO 1, with the grade's ECO stage timing every driver of the start that gains loads (two more isolation buffers on the core reset's tree), in run r19's clone updated to 0feb189: ``make signoff-eco2 GRADE=8800 SIGNOFF_FLAGS=--record``; SIGNOFF PASS pse_8800-eco2 (29 checks), every project check passing; 1 h 10 min, 37.4 GB
     - +27.4 ps (sign-off, SS)
     - 0
     - +0.4 ps (sign-off, FF)
     - incremental route
     - 0; sign-off's routing, drc and lvs pass
     - 14,635 um2
     - 97,870
     - r20_grade_eco2.rst
   * - 21
     - release 1.0 rebuilt from a clean clone of fbefedf beside the locked files: ``make signoff``, then ``make signoff-eco2`` after the first ECO 1 plus 2 route was killed for memory; SIGNOFF PASS pse (29), pse-eco1 (30), pse-eco2 (30), record check equal to ``runs/signoff.csv`` on each, every project check passing; final databases e8622b44, a7eabea9 and 70726300, as the other machine's clean run
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,901
     - r21_release_rebuild.rst
   * - 22
     - release 1.0 from a clean clone of 336d11f, whose shift mode leaves ``scan_en`` free: ``make signoff SIGNOFF_FLAGS=--record``; SIGNOFF PASS pse (28), pse-eco1 (29), pse-eco2 (29), every project check passing; final databases e8622b44, a7eabea9 and 70726300, as run r21; ``scan_en`` timed at 20,757 SE pins (20,763 in ECO 1 plus 2), none before the mend
     - +16.4 ps (sign-off, SS)
     - 0
     - +1.4 ps (sign-off, FF)
     - 0
     - 0; sign-off's routing, drc and lvs pass
     - 14,483 um2
     - 95,901
     - r22_scan_enable.rst
