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

Own checks on the same layout, with the sign-off's extracted parasitics (``make checks``):

.. code-block:: text

   CHECK clock_tree PASS insertion/skew ps sclk/ss 345/33, sclk/ff 204/27, fclk/ss 299/27,
         fclk/ff 180/23, tclk/ss 146/1, tclk/ff 87/1, pclk/ss 224/4, pclk/ff 132/4
   CHECK clock_slew PASS no clock-path slew limit in either mode; worst sclk/ss 94 ps
   CHECK hold_table PASS 2.91 % of standard-cell area (3201 instances, 215.9 of 7410.4 um2)
   CHECK gray_skew  PASS spread ps ts_gray/ss 125, wr_ptr/ss 147, rd_ptr/ss 149
   CHECK slvt_share PASS 1.4 % SLVT (548 of 40315)
   CHECK outline    PASS utilization 54.12 %, aspect 1.500, die 163.620 x 109.080 um = 17847.7 um2
   CHECK scan_shift PASS 8 chains of 987 to 1795 flops shift 256 bits intact
   CHECK xprop      PASS 0 unknown control outputs in 9021 samples over 4000 ns

Hold-fix instances from the routed database, per mode and domain, against 8% of the
standard-cell area (7,410.4 um2):

.. list-table::
   :header-rows: 1

   * - Mode
     - Domain
     - Instances
     - Area (um2)
     - Share
   * - func
     - fclk
     - 22
     - 1.46
     - 0.02%
   * - func
     - pclk
     - 280
     - 17.39
     - 0.23%
   * - func
     - sclk
     - 1,101
     - 88.31
     - 1.19%
   * - func
     - tclk
     - 96
     - 8.40
     - 0.11%
   * - func
     - unclocked
     - 4
     - 0.31
     - 0.00%
   * - shift
     - fclk
     - 89
     - 5.19
     - 0.07%
   * - shift
     - sclk
     - 1,609
     - 94.84
     - 1.28%
   * - all
     - all
     - 3,201
     - 215.90
     - 2.91%
