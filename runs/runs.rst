Runs
====

One row per run that decided something. Slack in ps at SS for setup and at the worst of SS and FF
for hold, both modes, on extracted wires where the stage is routed.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - First synthesis and the window depth
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,935.9 (cells and macros, depth 14)
   * - Trial placement at SS
     - detailed placement
     - +55.9 (fclk)
     - 0
     - not timed
     - n/a
     - n/a
     - 6,231 cells with scan flops (depth 12)
   * - First routed layouts, last of the series
     - GDS
     - +18.4 (sclk)
     - 0
     - +1.4 (fclk, FF)
     - 0
     - 0 router markers
     - 7,675.5 cells
   * - First whole sign-off
     - sign-off
     - +46.3
     - 0
     - -11.8 (sclk, FF, SRAM wen)
     - 0
     - 99 deck markers in 2 rules
     - 7,710.2 cells, die 17,848
   * - Hold closure on the routed layout (last run)
     - GDS, sign-off timing groups
     - +64.5
     - 0
     - +5.7 (FF)
     - 0
     - 0 router markers
     - hold cells 2.91% of cell area
   * - Power grid rebuilt for DRC and static drop
     - GDS, sign-off drc, power, ir
     - not judged
     - not judged
     - not judged
     - 0
     - 0 deck markers judged
     - drop VDD 1.59%, VSS 1.73%
   * - Whole sign-off after the grid and hold fixes
     - sign-off (SIGNOFF OPEN, mutants)
     - +64.5
     - 0
     - +5.7 (FF)
     - 0
     - 0 deck markers judged
     - 7,410.4 cells, die 17,848
   * - Worst paths and the SRAM clock schedule (trial layouts of the old scan stitching)
     - GDS, sign-off slack, clocks, electrical
     - +41.6 (fclk)
     - 0
     - +7.4 (FF)
     - 0
     - not judged
     - hold cells 2.45%, 128 on the staging bus
   * - First release attempt (ebc14b5)
     - sign-off (SIGNOFF FAIL, sdc and constrained on fclk_rst_n in shift mode)
     - +44.8
     - 0
     - +7.5 (FF)
     - 0
     - 0 deck markers judged
     - 7,338.7 cells, die 17,848
   * - Release 1.0, clean checkout (65c9b33)
     - sign-off (SIGNOFF PASS), views, release
     - +44.8
     - 0
     - +7.5 (FF)
     - 0
     - 0 deck markers judged (38 of 187 windows)
     - 7,338.7 cells, die 17,848, hold cells 2.40%
   * - Placement along the data flow, trials p1 to p5 and v1 to v6 (layout stages)
     - placement, tree and routed stage reports
     - +44.0 (p2, sclk)
     - 0
     - +9.0 (FF)
     - 0
     - not judged
     - hold buffers 1,989 at the tree stage (2,679 in 1.0), routed wire 366 mm
   * - Release 1.1, first build, clean checkout (260ae19), not released
     - sign-off (SIGNOFF PASS), views, release; own clock_tree FAIL (sclk insertion 367 ps)
     - +66.0
     - 0
     - +7.4 (FF)
     - 7 gcell edges one track over at global route, 0 after detailed routing
     - 0 deck markers judged (150 of 187 windows with 10 seeds, recounted)
     - 7,326.1 cells, die 17,848, hold cells 1.88%
   * - Test mux placement, trials c1 to c3 (tree stage)
     - tree stage reports
     - +22.4 (c1, sclk)
     - 0
     - not repaired
     - not routed
     - not judged
     - sclk / fclk latest sink 326.8 / 320.6 ps (c1), against 376.6 / 341.9 ps
   * - Release 1.1, clean checkout (bf25ed7)
     - sign-off (SIGNOFF PASS), views, release; every own check PASS (sclk insertion 321 ps)
     - +59.5
     - 0
     - +8.6 (FF)
     - 2 gcell edges one track over at global route, 0 after detailed routing
     - 0 deck markers judged (168 of 187 windows with 20 seeds)
     - 7,322.7 cells, die 17,848, hold cells 1.89%
   * - Power recovery, bank gate trials t1 to t15 (tree stage)
     - tree stage reports
     - +30.4 (t7, sclk)
     - 0
     - not repaired
     - not routed
     - not judged
     - write-data hold misses before repair 0 (t12, t15) to 429 (first try); fclk 225.8 to
       306.5 ps (t15)
   * - Power recovery, first development build (``build/so_p12``)
     - sign-off (SIGNOFF FAIL: electrical, record)
     - +5.6 (fclk)
     - 0
     - +0.1 (shift, FF)
     - not recorded
     - 0 deck markers judged (38 of 187 windows)
     - power 43.22 mW; ``scan_mode`` net 326 ps at SS against 320
   * - Release 1.2, first build, clean checkout (bef8410), not released
     - sign-off (SIGNOFF PASS), views, release (SIGNOFF PASS); 451 pins moved
     - +68.3
     - 0
     - +8.2 (FF)
     - 3 gcell edges one track over at global route, 0 after detailed routing
     - 0 deck markers judged (38 of 187 windows)
     - 7,324.4 cells, hold cells 1.75%, power 43.25 mW
   * - Release 1.2, second build, clean checkout (6fd6363), not released
     - sign-off (SIGNOFF PASS); own clock_slew FAIL (62.5 ps at SS)
     - +59.7
     - 0
     - +7.3 (FF)
     - not recorded
     - 0 deck markers judged (38 of 187 windows)
     - 7,339.2 cells, hold cells 1.99%, power 43.33 mW
   * - Release 1.2, clean checkout (c254f9f)
     - sign-off (SIGNOFF PASS), views, release; every own check PASS
     - +65.3
     - 0
     - +6.6 (FF)
     - 2 gcell edges one track over at global route, 0 after detailed routing
     - 0 deck markers judged (168 of 187 windows with 16 seeds)
     - 7,357.1 cells, die 17,848, hold cells 2.00%, power 43.47 mW
   * - Metal-only change on a trial base (spares, tree of the 1.2 placement run), incremental
       route of the routed database
     - change routed; frozen, equiv, rtl, routing, structure, placement PASS
     - not timed
     - n/a
     - not timed
     - 0 router violations
     - not run
     - 205 nets touched; 13 masks changed (M1 to M7), V7 to M9 held
   * - Metal-only change on the trial base, scratch routing on M2 to M4
     - change routed
     - +1,034.9 on ``apb_prdata[8]`` (flow extraction)
     - n/a
     - +25.6 on ``apb_prdata[8]``
     - 0 router violations
     - not run
     - 204 nets touched; M1 to M4 and V1 to V3 changed with the low copies, V4 to M9 held
   * - Release 1.3, first build, clean checkout (309adef), not released
     - base sign-off (SIGNOFF PASS); changed layout FAIL electrical (port_buffers)
     - +60.7 (base)
     - 0
     - +8.7 (base, FF)
     - 0 router violations
     - 0 deck markers judged (base)
     - base 7,389.6 cells, hold cells 1.92%, power 43.41 mW
   * - Release 1.3, clean checkout (dc90309): base and metal-only change
     - both sign-offs (SIGNOFF PASS), views, release; every own check PASS on both
     - +60.7
     - 0
     - +8.7 (FF)
     - 0 router violations in the change
     - 0 deck markers judged (see run record "Metal-only ECO")
     - 7,389.6 cells with 80.8 of spares, hold cells 1.92%, power 43.41 mW, 205 nets rerouted
   * - DRC seeds 5 to 10 on release 1.3's changed layout (dc90309 build, same ``final.def`` as 1.3.1)
     - drc only
     - not timed
     - n/a
     - not timed
     - n/a
     - 0 deck markers judged in each; the last 6 of the change's 19 windows judged
     - n/a
   * - Release 1.3.1, clean checkout (062f2af): frozen sources, change as patches in eco/
     - both sign-offs (SIGNOFF PASS, goals and faults on the change), views, release; every own
       check PASS on both
     - +60.7
     - 0
     - +8.7 (FF)
     - 0 router violations in the change
     - 0 deck markers judged
     - 7,389.6 cells with 80.8 of spares, both layouts identical to 1.3's, 205 nets rerouted
   * - Fast speed grade, trial at the fast periods with the standard settings
     - routed (flow timing)
     - +16.5 (fclk)
     - 0
     - not signed off
     - 2 tracks on 2 edges after global route, 0 router violations
     - not run
     - 22 hold cells on the staging bus
   * - Fast speed grade, run 5 (4b909f6): spares on the chains, read gates moved, ECO guard
     - sign-off (28 PASS, record without a row), every own check PASS
     - +20.8 (fclk)
     - 0
     - +4.1 (shift, FF)
     - 1 track on 1 edge, 0 router violations
     - 0 deck markers judged
     - 177 hold cells on the staging bus, fclk skew 17 ps
   * - Fast speed grade, run 8 (a6b5e18): staging buffer, port nets kept
     - sign-off (29 PASS, record without a row), every own check PASS
     - +13.0 (fclk)
     - 0
     - +6.6 (shift, FF)
     - 1 track on 1 edge, 0 router violations
     - 0 deck markers judged
     - 47 hold cells on the staging bus, power 48.86 mW, SLVT 5.3%
   * - Release 1.4, clean checkout (5414f4c): the fast speed grade beside the standard grade
     - three sign-offs (ttu-base and ttu-fast PASS in make signoff, ttu-eco PASS once its folder
       was cleared), fast release bars PASS; every own check PASS on each layout
     - +13.0 (fast, fclk); standard +60.7
     - 0
     - +6.6 (fast, shift, FF); standard +8.7
     - 0 router violations
     - 0 deck markers judged; 123 of 187 fast windows
     - fast 7,445.1 cells, hold cells 1.88%, power 48.86 mW; standard identical to 1.3.1
   * - Release 1.4, second clean checkout (5414f4c): make signoff of all three layouts
     - ttu-base, ttu-eco and ttu-fast SIGNOFF PASS in one make signoff, fast release bars PASS;
       every own check PASS on each layout; layouts equal to the first clean run's
     - +13.0 (fast, fclk); standard +60.7
     - 0
     - +6.6 (fast, shift, FF); standard +8.7
     - 0 router violations
     - 0 deck markers judged in the sign-off draws
     - the same as the first clean run's
   * - DRC seeds 1 to 4 and 41 on the fast layout (a6b5e18, the same layout as 1.4's)
     - drc only
     - not timed
     - n/a
     - not timed
     - n/a
     - 0 deck markers judged in each; 123 of 187 windows with the sign-off draw
     - n/a
   * - DRC seeds 5 to 27, 31 to 34, 43 to 46, 51 to 54, 59 to 62 and 67 to 75 on the fast layout
       (a6b5e18, the same shapes as 1.4's)
     - drc only
     - not timed
     - n/a
     - not timed
     - n/a
     - 0 deck markers judged in each; 181 of 187 windows with seeds 1 to 4, 41 and the
       sign-off draws
     - n/a
   * - Compact trials 1 to 5 at global route (regions, widths, density, area recovery)
     - judged at placement and global route only
     - +36.1 to +48.7 (fclk, global route)
     - 0
     - not judged
     - 7, 3, 18, 7 and 5 overflow edges, one track each
     - n/a
     - lanes 0.73 to 0.78, cell area 7,336 to 7,368 at global route
   * - Compact development layout (a6c1b0f), make signoff-compact, twice
     - ttu-compact 28 checks PASS, goals failed on width_um and height_um (no such figure),
       then OPEN with them as 'tool:' rows; every own check PASS
     - +41.7 (fclk)
     - 0
     - +9.1 (FF)
     - 0 router violations
     - 0 deck markers judged
     - 7,376.7 cells, 43.31 mW, 0.96% drop, 351.7 mm wire
   * - Release 1.5, clean checkout (00a1716): make signoff of all four layouts
     - ttu-base, ttu-eco and ttu-fast SIGNOFF PASS, ttu-compact SIGNOFF OPEN ('tool:' rows
       only); every own check PASS on each; released layouts identical to 1.4's
     - +41.7 (compact, fclk); fast +13.0; standard +60.7
     - 0
     - +9.1 (compact, FF)
     - 0 router violations
     - 0 deck markers judged in the sign-off draws
     - compact equal to the development layout
   * - DRC seeds 1 to 17 and 25 on the compact layout (the release layout's shapes)
     - drc only
     - not timed
     - n/a
     - not timed
     - n/a
     - 0 deck markers judged in each; 155 of 176 windows with the sign-off draws
     - n/a
   * - Release 1.6 development: metal-only change of the reset pins on the base (M1 to M7), new
       fast layout, new compact layout
     - ttu-eco 29 checks PASS, failed design (13 bench runs) and record; fast new layout hold
       -1.8 ps (shift, FF, sign-off slack)
     - +60.3 (eco); fast new +7.2
     - 0
     - +8.7 (eco); fast new -1.8
     - 0 router violations
     - 0 deck markers judged
     - 220 nets, 56 spares, 3,536.5 um and 1,511 vias added
   * - Fast layout of 1.5 with the reset term in metal (b1d1135), full sign-off
     - 27 passed; size, equiv and gatesim found no fast netlist (then PASS), record
     - +15.1 (fclk)
     - 0
     - +7.5
     - 0 router violations
     - 0 deck markers judged
     - 25 nets, 8 spares
   * - Clean run 10d234b, make signoff of all four layouts
     - ttu-base, ttu-eco, ttu-fast SIGNOFF PASS; ttu-compact (new layout) FAIL on crossings;
       checks-bad failed on a stale expected message
     - +60.3 (eco); fast +15.1; compact new +49.9
     - 0
     - +8.7 (eco); fast +7.5
     - 0 router violations
     - 0 deck markers judged in the sign-off draws
     - base and fast layouts identical to 1.5's
   * - Compact layout of 1.5 with the reset term in metal (ac84993), full sign-off
     - 29 passed, record failed (excepted endpoints), goals OPEN on the 'tool:' items; every own
       check PASS
     - +43.7
     - 0
     - +9.0
     - 0 router violations
     - 0 deck markers judged
     - 23 nets, 8 spares, 7,376.7 cells, 43.31 mW
   * - DRC seeds 2 to 12 on the changed standard layout, seed 2 on the changed fast and compact
       layouts
     - drc only
     - not timed
     - n/a
     - not timed
     - n/a
     - 0 deck markers judged in each; 61 of the standard change's 71 windows, 23 of the fast
       change's 68 and 22 of the compact change's 57, with the sign-off draws
     - n/a
   * - Clean run ac39342, make signoff of all four layouts, compare-release, views, checks-bad,
       compact release bars
     - ttu-base, ttu-eco, ttu-fast SIGNOFF PASS; ttu-compact OPEN on the two 'tool:' goals
       alone; every own check PASS; release bars fail on goals alone
     - +60.3 (eco); fast +15.1; compact +43.7
     - 0
     - +8.7 (eco); fast +7.5; compact +9.0
     - 0 router violations
     - 0 deck markers judged in the sign-off draws
     - base, fast and compact layouts identical to 1.5's
   * - DRC seeds 3 to 14 on the changed fast and compact layouts
     - drc only
     - not timed
     - n/a
     - not timed
     - n/a
     - 0 deck markers judged in each; 58 of the fast change's 68 windows and 50 of the compact
       change's 57, with seed 2 and the sign-off draws
     - n/a
