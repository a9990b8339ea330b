Whole sign-off after the grid and hold fixes
============================================

Run: ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` at commit b7cf753. The layout stages
reran from the power grid onward (the grid and the timing scripts had changed), then the whole
sign-off ran in both modes (17 minutes) and wrote runs/signoff.csv, and the project's own checks
followed.

Verdict: SIGNOFF OPEN, 27 checks passed, mutants open (25 of 30 caught against a bar of 26, 17 of
20 in control logic). The lines of the report are kept in the excerpt file beside this record
(runs/excerpts/signoff_final.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - First whole sign-off
     - This run
   * - setup slack (worst, both modes)
     - +46.3 ps
     - +64.5 ps
   * - hold slack (worst, both modes, FF)
     - -11.8 ps
     - +5.7 ps
   * - slew pins over the limit
     - 6
     - 0
   * - DRC markers judged
     - 99
     - 0 (38 of 187 windows drawn)
   * - static drop, worst rail
     - 3.86%
     - 1.73% (12.1 mV)
   * - clock skew (sign-off)
     - 34.8 ps
     - 25.6 ps
   * - clock-pin slew at TT
     - 30.4 ps
     - 25.9 ps
   * - port skew
     - 16.4 ps
     - 16.7 ps
   * - cell area
     - 7,710.2 um2
     - 7,410.4 um2
   * - utilization after routing
     - not read
     - 59.2%
   * - power (workload, TT)
     - 86.1 mW
     - 86.1 mW

Not checked: the DRC windows that the sign-off did not draw, and every figure that rests on the
register file's typical-only view (SRAM paths and the hold at its pins) is an estimate.
