Runs
====

One row per run that decided something. Slack is setup at SS unless noted, hold at FF.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - sizing
     - tile
     - c2c921f
     - synthesis at 7 and 8 rays
     - -75, -84 (estimates)
     -
     -
     -
     -
     - 5,216, 5,465
   * - tile-p1
     - tile
     - c2c921f
     - placement
     - +30.8
     - 0
     -
     -
     -
     - 6,378
   * - top-p1
     - top
     - 8b00fc1
     - placement
     - -956
     - -956
     -
     -
     -
     - 2,533 (synthesis)
   * - mutants-1
     - both
     - 8b00fc1
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - tile-p2
     - tile
     - 6ab3875
     - placement
     - +29.6
     - 0
     -
     -
     -
     - 6,318
   * - top-p2
     - top
     - 6ab3875
     - placement
     - +73.5
     - 0
     -
     -
     -
     - 4,339 without tiles
   * - tile-r1
     - tile
     - 6ab3875
     - detailed route, GDS
     - +21.1
     - 0
     - +10.1
     - 0
     - 0
     - 6,623
   * - mutants-2
     - both
     - 83b8a68
     - mutants
     -
     -
     -
     -
     -
     -
   * - tile-s1
     - tile
     - f072993
     - whole sign-off, FAIL (gatesim, structure, record)
     - +28.4
     - 0
     - +8.3
     - 0
     - 0
     - 6,576
   * - top-r1
     - top
     - 8c961d6
     - detailed route, GDS
     - +9.0
     - 0
     - +10.2
     - 771 at global route
     - 0
     - 92,595 with tiles
   * - top-s1
     - top
     - 8c961d6
     - whole sign-off, stopped in drc (lvs, crossings, slack failed)
     - +91.3
     - 0
     - -306.5 (shift)
     -
     - not finished
     - 92,595 with tiles
   * - mutants-3
     - both
     - 6e22b72
     - mutants, coverage
     -
     -
     -
     -
     -
     -
   * - tile-s2
     - tile
     - cdc6e3c
     - whole sign-off, SIGNOFF PASS
     - +28.4
     - 0
     - +8.3
     - 0
     - 0
     - 6,576
   * - top-r2
     - top
     - 4b55137
     - detailed route, GDS
     - +56.0
     - 0
     - +10.2
     - 
     - 0
     - 
   * - top-s2
     - top
     - 4b55137
     - sign-off without drc, stopped (crossings failed)
     - +91.3
     - 0
     - +7.5
     - 
     - not run
     - 
   * - top-r3
     - top
     - e116a31
     - detailed route, GDS
     - +67.3
     - 0
     - +10.1
     - 
     - 0
     - 
   * - top-s3
     - top
     - e116a31
     - crossings, equiv, rtl, structure, slack (capture failed)
     - -183.8 (capture)
     - -20,060
     - +6.0
     - 
     - not run
     - 
   * - top-r4
     - top
     - 4d4e6fe
     - detailed route, GDS
     - +35.9
     - 0
     - +10.1
     - 
     - 0
     - 
   * - flat-1
     - top and tiles
     - 8c961d6
     - flat timing, clock balance
     - +28.0
     - 0
     - -306.4 (shift)
     - 
     - 
     - 
   * - flat-2
     - top and tiles
     - e116a31
     - flat timing, clock balance
     - -183.6 (capture)
     - -22,532
     - +8.1
     - 
     - 
     - 
   * - ir-1
     - top and tiles
     - 8c961d6
     - IR maps at 1.25 times peak, 1.77% worst
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-s5
     - top
     - 4d4e6fe
     - sign-off without drc, stopped before its last checks (electrical failed at one port)
     - slack passed
     -
     - slack passed
     -
     - not run
     -
   * - top-r5
     - top
     - bb8405f
     - port buffer ECO on top-r4, GDS
     - +35.9
     - 0
     - +10.1
     - 
     - 0
     - 
   * - top-s6
     - top
     - bb8405f
     - whole sign-off, 27 checks passed; drc and electrical failed only on stale pending rows
     - +47.6
     - 0
     - +6.2
     - 
     - 0 (311 windows)
     - 5,422 without tiles
   * - flat-3
     - top and tiles
     - bb8405f
     - flat timing (met in every mode), clock balance (insertion 467.1 ps at SS)
     - +28.0
     - 0
     - +3.7
     - 
     - 
     - 
   * - ir-2
     - top and tiles
     - bb8405f
     - IR maps at 1.25 times peak on the routed top, 1.82% worst
     - 
     - 
     - 
     - 
     - 
     - 
   * - top-s7
     - top
     - 18a28bf
     - whole sign-off, SIGNOFF PASS (30 checks)
     - +47.6
     - 0
     - +6.2
     - 
     - 0 (311 windows)
     - 5,422 without tiles
   * - handoff-1
     - top and tiles
     - 83f0971
     - hand-off views of layout top-r5, views check passed
     - 
     - 
     - 
     - 
     - 
     - 
   * - scan-order-1
     - tile and top
     - 07eb5cd
     - chains ordered along the clock leaves, detailed route, GDS; slack and electrical passed at both levels
     - +21.3 tile, +52.4 top
     - 0
     - +10.1 tile, +10.2 top
     - 0 tile, 186 top over the adjusted capacity
     - 0
     - 6,598 tile, 92,557 top with tiles
   * - clock-1
     - tile and top
     - 3eeca1a
     - designed clock trees, routing, parasitics and slack checks, flat timing (insertion 401.9 ps at SS)
     - +26.8
     - 0
     - +8.9
     - 
     - 0 router violations
     - 

   * - route-2
     - tile and top
     - 7019cb6
     - tile outline at 57.5% routed, top overflow on the wider die, six layouts
     - +16.8 tile, +57.2 top (flow)
     - 0
     - +10.1 tile, +10.2 top
     - 1 tile, 334 top over the adjusted capacity, none over the real one
     - 0 router violations
     - 11,885 tile outline, 165,946 top die
   * - peak-1
     - both
     - 31097c9
     - bench, coverage, mutants; power over the 102-cycle peak window at full rate
     -
     -
     -
     -
     -
     -

   * - tile-s3, tile-s4
     - tile
     - d31fa31, 6ca499c
     - whole sign-off on the outline of run route-2, twice, SIGNOFF PASS (27 checks)
     - +25.3
     - 0
     - +5.6
     - 1 over the adjusted capacity
     - clean on 36 of 135 windows
     - 11,885 outline, 6,544 cells
   * - ir-3
     - top
     - 6b540ff
     - placed top on the tile's placed views, drop estimate at 1.25 times peak with the band's two top rows cut back
     -
     -
     -
     -
     -
     -
   * - route-3
     - top
     - b6cc3bd
     - crosstalk cures off, detailed route, GDS
     - +54.4 (flow)
     - 0
     - +10.1
     - 60 over the adjusted capacity (397 before), none over the real one
     - 0 router violations
     - 165,946 die, 38,867 cells
   * - release-1.0 (tile-s5, top-s8)
     - tile and top
     - feb97a6
     - one make signoff from a clean checkout to GDS, both whole sign-off runs SIGNOFF PASS, own checks (three failed), hand-off views
     - +25.3 tile, +61.8 top
     - 0
     - +5.6 tile, +5.8 top
     - 0 tile, 79 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,885 tile, 165,946 top die; 6,544 and 3,887 cell area
   * - clock-2
     - top
     - fb64d27
     - column balance in the top's tree, routed, slack sign-off check only, flat timing; flat hold at SS -2.7 -> +8.5
     - +48.3 (sign-off slack)
     - 0
     - +4.5 (sign-off slack)
     - 64 over the adjusted capacity, none over the real one
     - not run
     - 38,751 cells
   * - route-4
     - top
     - b7a6809
     - stack probe (one global route without the rails' via stacks) and via arrays of two columns; neither kept
     - +65.8 (flow, two columns)
     - 0
     - +10.1 (flow, two columns)
     - 49 -> 23 at the first global route without the stacks; 50 with two columns
     - not run
     - 39,272 cells (two columns)
   * - mutants-4
     - both
     - 9ad8edd
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - release-1.1 (tile-s6, top-s9)
     - tile and top
     - d76f82a
     - one make signoff from a clean checkout to GDS, both whole sign-off runs SIGNOFF PASS, own checks (two failed: insertion delay, top overflow), hand-off views
     - +25.3 tile, +48.3 top
     - 0
     - +5.6 tile, +4.5 top
     - 0 tile, 64 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,885 tile, 165,946 top die; 6,544 and 3,872 cell area
   * - bench-build-1
     - both
     - 049cdde
     - bench build time; CI on a clean clone 2,203 -> 778 s, same bench lines and mutant results
     -
     -
     -
     -
     -
     -
   * - release-1.2 (tile-s7, top-s10)
     - tile and top
     - 049cdde
     - one make signoff from a clean checkout to GDS, both whole sign-off runs SIGNOFF PASS, own checks (two failed: insertion delay, top overflow), hand-off views; every figure as in release-1.1
     - +25.3 tile, +48.3 top
     - 0
     - +5.6 tile, +4.5 top
     - 0 tile, 64 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,885 tile, 165,946 top die; 6,544 and 3,872 cell area
   * - route-5
     - top
     - 0b4b25d
     - density caps on the top's logic in the band, six variants, routed; 150 to 225 um at 25% kept
     - +59.1 (flow, kept variant)
     - 0
     - +10.0 (flow, kept variant)
     - 64 -> 36 as detailed routing starts (kept), 44 to 65 for the others
     - not run
     - 39,588 cells (kept variant)
   * - release-1.3 (tile-s8, top-s11)
     - tile and top
     - 0b4b25d
     - one make signoff from a clean checkout to GDS, both whole sign-off runs SIGNOFF PASS, own checks (two failed: insertion delay, top overflow), hand-off views
     - +25.3 tile, +69.4 top
     - 0
     - +5.6 tile, +5.4 top
     - 0 tile, 36 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,885 tile, 165,946 top die; 6,544 and 3,918 cell area
   * - power-1
     - tile and top
     - 0b4b25d
     - peak power of runs tile-s8 and top-s11 split by instance, unit, cell group and clock gate; the top's port hold buffers traced by port group
     -
     -
     -
     -
     -
     -
   * - release-1.4 (tile-s9, top-s12)
     - tile and top
     - a39ace1
     - one make signoff from a clean checkout to GDS, both whole sign-off runs SIGNOFF PASS, every own check passed with an empty pending list, flat timing at SS, TT and FF, hand-off views; signoff run --release PASS at both levels; the layouts of release-1.3
     - +25.3 tile, +69.4 top
     - 0
     - +5.6 tile, +5.4 top
     - 0 tile, 36 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,885 tile, 165,946 top die; 6,544 and 3,918 cell area
   * - gating-1
     - tile and top
     - ad69795
     - synthesis, bench, coverage and mutants at both levels
     - -66 (ideal clocks)
     - -2,976 (ideal clocks)
     -
     -
     -
     - 5,425 tile cell area after synthesis (5,465 before)
   * - route-6
     - top
     - dcfc522
     - the route stage's two global routes of release 1.5 again, on its clock tree database, stopped before detailed routing, for the congestion map that the release run's later route overwrote
     -
     -
     -
     - 208 and 221 tracks over the adjusted capacity, none over the real one, as in the release run
     - not run
     - 39,617 cells
   * - release-1.5 (tile-s10, top-s13)
     - tile and top
     - dcfc522, b8feed2
     - one make signoff from a clean checkout of dcfc522 to GDS, both whole sign-off runs SIGNOFF PASS, own checks but the overflow check, which failed on its faulty input by a defect of its script, mended in b8feed2 and then passed on the same build; signoff run --release PASS at both levels; peak power 87.98 mW against 99.43
     - +25.9 tile, +46.7 top
     - 0
     - +5.7 tile, +6.4 top
     - 0 tile, 221 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,948 tile, 166,106 top die; 6,554 and 3,952 cell area
   * - coverage-1
     - both
     - 65b9dd9
     - bench and coverage; the saturation set and the intake proof: tile 98.26% -> 98.84% of lines and 94.50% -> 98.97% of branches, top 98.59% -> 99.37% and 96.11% -> 99.07%
     -
     -
     -
     -
     -
     -
   * - mutants-5
     - both
     - 781ba32, 5e691fc
     - bench and mutants on the release 1.5 RTL; top 27 -> 28 of 30 general, tile 29 -> 30 of 30, control 19 of 20 at both
     -
     -
     -
     -
     -
     -
   * - mutants-6
     - both
     - 0208be7
     - proofs of the older mutant survivors (make mutant-proofs): tile draw 97 proved on the slab's valid, top draw 23 proved at the short stack under a condition on pushes, top draw 27 argued only
     -
     -
     -
     -
     -
     -
   * - route-7
     - top
     - 0045e97
     - the intersection pins in a 40 um window at the foot of the channel between ``u_tile4`` and ``u_tile5``, from the floorplan to GDS; five other windows routed as variants; sign-off slack only
     - +63.5 (sign-off), +53.9 (flow)
     - 0
     - +8.2 (sign-off), +10.1 (flow)
     - 221 -> 45 over the adjusted capacity as detailed routing starts, none in the south strip, none over the real capacity; 38 to 59 for the variants on the same channel
     - not run
     - 38,492 cells
   * - spares-1
     - tile and top
     - 2ae4a7f
     - spare cells at both levels, GDS, sign-off placement, structure, lvs, electrical, slack and rtl; the top's slack failed on hold at FF by 0.014 ps; spare checks, scan flush and tile equivalence passed
     - +25.8 tile, +60.5 top (sign-off)
     - 0
     - +10.3 tile, -0.014 top (sign-off)
     - 0 tile, 184 top over the adjusted capacity, none over the real one
     - 0 router violations
     - 11,948 tile, 166,106 top die; 6,584 and 3,831 cell area
   * - hold-1
     - tile and top
     - 4849ff4, 7046499, 350aece
     - port hold buffers traced by port group on releases 1.4 and 1.5, clock tree trials, delay cells in hold repair, the top's port budgets at the fast corner's reference register; dev build to GDS, top sign-off slack only
     - +21.2 tile (flow), +49.9 top (sign-off)
     - 0
     - +10.5 tile (flow), +9.6 top (sign-off)
     - 0 tile, 40 top over the adjusted capacity
     - not run
     - hold buffers 809 -> 566 tile, 3,592 -> 1,823 top
   * - release-1.6 (tile-s11, top-s14)
     - tile and top
     - eef3bdd, 5d6dbaf
     - one make signoff from a clean checkout of eef3bdd to GDS, both whole sign-off runs SIGNOFF PASS, own checks (the power split failed on the spare flops and passed at 5d6dbaf on the same build), hand-off views, signoff run --release at both levels
     - +27.6 tile, +49.9 top
     - 0
     - +10.1 tile, +9.6 top
     - 0 tile, 41 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,948 tile, 166,106 top die; 6,548 and 3,729 cell area
   * - mends-1
     - top
     - 415b946
     - leaf count and register block resets mended, unit tests run on the old and the mended RTL, dev build to GDS and whole sign-off of both levels (the top's record failed on the new cell count, as expected)
     - +57.7 top (sign-off)
     - 0
     - +6.9 top (sign-off)
     - 28 top over the adjusted capacity, none over the real one
     - clean on 333 of 1,665 windows
     - 18,424 top cells synthesized
   * - release-1.7 (tile-s12, top-s15)
     - tile and top
     - 3c556aa
     - one make signoff from a clean checkout of 3c556aa to GDS, both whole sign-off runs SIGNOFF PASS, every own check passed, hand-off views, signoff run --release at both levels
     - +27.6 tile, +57.7 top
     - 0
     - +10.1 tile, +6.9 top
     - 0 tile, 28 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,948 tile, 166,106 top die; 6,548 and 4,056 cell area
   * - mends-2
     - top
     - 6a767d2, 683b513
     - register side's release and arming after a register reset and the leaf count's width mended, unit tests run on the RTL before each mend and on the mended RTL, dev build of 6a767d2 to GDS with its bench
     - +56.4 top (flow, dev build)
     - 0
     - +10.2 top (flow, dev build)
     - 32 top over the adjusted capacity (dev build), none over the real one
     - not run on the dev build
     - 18,100 top cells synthesized (dev build)
   * - release-1.8 (tile-s13, top-s16)
     - tile and top
     - 841dc9b
     - one make signoff from a clean checkout of 841dc9b to GDS, both whole sign-off runs SIGNOFF PASS, every own check passed, hand-off views, signoff run --release at both levels
     - +27.6 tile, +73.1 top
     - 0
     - +10.1 tile, +3.7 top
     - 0 tile, 28 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,948 tile, 166,106 top die; 6,548 and 4,041 cell area
   * - mends-3
     - top
     - 9f01370
     - register block's held access, arming and port state mended against a register reset in the cycle after a release, csr_skew extended and run on release 1.8's RTL, on bad copies and on the mended RTL, dev build of 9f01370 to GDS
     - +53.4 top (flow, dev build)
     - 0
     - +10.1 top (flow, dev build)
     - 28 top over the adjusted capacity (dev build), none over the real one
     - not run on the dev build
     - 18,174 top cells synthesized (dev build)
   * - release-1.9 (tile-s14, top-s17)
     - tile and top
     - 1935ed1
     - one make signoff from a clean checkout of 1935ed1 to GDS, both whole sign-off runs SIGNOFF PASS, every own check passed, hand-off views, signoff run --release at both levels
     - +27.6 tile, +60.9 top
     - 0
     - +10.1 tile, +7.0 top
     - 0 tile, 28 top over the adjusted capacity, none over the real one
     - clean on 36 of 135 and 333 of 1,665 windows
     - 11,948 tile, 166,106 top die; 6,548 and 4,074 cell area

Pictures: ``rtu_top-route.png`` (release-1.9) and ``rtu_tile-route.png`` (release-1.7, the tile's unchanged since release-1.6), the map of the top's edges over the router's adjusted capacity as detailed routing starts in ``rtu_top-congestion.png`` (release-1.9), and the placed levels in ``rtu_top-place.png`` (run top-p2) and ``rtu_tile-place.png`` (run tile-p2).

``signoff.csv`` is written by ``signoff run ... --record`` (last by runs tile-s14 and top-s17 of release-1.9), and the sign-off's record check compares later runs with it.
