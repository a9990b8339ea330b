Closure to SIGNOFF PASS from a clean checkout
=============================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit 65c9b33, with an empty
``build/`` and an empty ``HOME``, at the default 8 threads. Synthesis, the layout from the
floorplan to the ECO, the GDS, the pictures, the whole sign-off in both modes and the own checks
took 1,461 s together. The verdict is SIGNOFF PASS with 28 checks passed and none pending, and
every own check passes. runs/signoff.csv was recorded by this run. The report's lines are in
runs/excerpts/signoff_release.txt and the own checks' lines in
runs/excerpts/own_checks_release.txt.

.. list-table::
   :header-rows: 1

   * - Figure
     - Last whole sign-off before (b7cf753)
     - This run (65c9b33)
   * - verdict
     - SIGNOFF OPEN (mutants)
     - SIGNOFF PASS
   * - setup slack, worst of both modes
     - +64.5 ps
     - +44.8 ps (func, SS)
   * - hold slack, worst of both modes
     - +5.7 ps (FF)
     - +7.5 ps (FF)
   * - mutants caught, all and control
     - 25 of 30, 17 of 20
     - 27 of 30, 18 of 20
   * - coverage, lines and branches
     - 100%, 99.6%
     - 100%, 99.8%
   * - sclk and fclk insertion at SS (own check)
     - 345 and 299 ps
     - 339 and 308 ps
   * - skew, own check and sign-off
     - 33 and 25.6 ps
     - 67 and 39.7 ps
   * - hold cells (own table)
     - 2.91%
     - 2.40%, 50 on the staging bus
   * - scan chains
     - 987 to 1,795 flops
     - 1,595 to 1,596 flops
   * - exceptions and excepted endpoints (sign-off)
     - 26 and 1,426
     - 24 and 1,420
   * - static drop, worst rail
     - 1.73%
     - 1.70%
   * - synthesized cells
     - 32,117
     - 31,950

Two release attempts went before it. The first, at commit ebc14b5, ended SIGNOFF FAIL on
``fclk_rst_n`` in shift mode: once the AXI valids were gated by that pin, its path to them was
timed for setup with hold cut (``constrained``), and the port read as a timed data input
(``sdc``). A bound past the 4 ns output delay would have broken the 0.909 ns limit on maximum
delays, so the shift constraints now hold the reset pins at 1, which the tester does while the
chains shift. The early sign-off passed on that change before the second attempt. A trial before
that found the same path failing output setup in shift mode by 3.17 ns under the first form of
the constraint.

Items of the closure
--------------------

1. Mutants: three new bench cases (scan capture on ``scan_clk``, ENABLE held behind pending
   buffer settings across an sclk reset, a SIMD 3 loss beside a re-anchor) took the count from 25
   to 27 of 30. Bit 20 of DRAIN_BEATS needs 2^20 beats, over 43 s of simulation, and stays a
   survivor. The four other survivors change no output that the bench could find.
2. Outline: the die and core are fixed figures of the floorplan settings, the plan's Outline
   section derives them, and the floorplan check fails on any other outline (bad inputs
   ``outline_square`` and ``outline_first_estimate``).
3. Clean rebuild: the default thread count is 8, the pictures are drawn with the layout viewer's
   Python module, and every tool command line is in tools/. The own timing checks run on the
   layout tool. This run is the clean rebuild.
4. Constraints: each scan output is gated by ``scan_mode`` where the chains are stitched, so its
   false path, output delay and crossing entry are gone. The equivalence and the scan shift pass.
   The plan's section Timing exceptions lists every exception and case analysis with its
   endpoints, reason and scheme.
5. Clock tree: the SRAM write clocks are taken two levels above the sclk leaves, so that they lead
   the staging registers, and the hold margins are 10 and 8 ps. The staging bus kept 50 hold cells
   (587 before). The worst paths and their causes are in run record "Timing paths and
   margins on the routed layout".
6. Scan chains: eight chains of 1,595 to 1,596 flops in the domain order tclk, sclk, pclk, fclk,
   with three lockup latches. The floorplan check prints the lengths and fails outside 10% of the
   mean (bad input ``scan_unbalanced``).
7. Review: the third review found five faults (F1 to F5), all fixed, each with a bench run. The
   bench then found one boundary where the RTL and the specification differed, and the
   specification was corrected.
8. Records: the pending list is empty and removed, the plan's Sizes section explains the cell
   ceiling, and the placed picture is coloured by unit.

Not checked: DRC outside the 38 of 187 windows that the sign-off drew, and every SRAM figure rests
on its typical-only view.
